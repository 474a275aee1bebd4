# functional ECO eco1 on the routed database of release 1.1
# The frozen RTL and bench are copied into the build and the patches of eco/eco1 are applied to the copy.
# The sign-off configuration of the ECO reads the patched copy at build/eco1/src.
ECO1         = eco/eco1
ECO1_BUILD   = build/eco1
ECO1_SRC     = $(ECO1_BUILD)/src
ECO1_PATCHES = $(ECO1)/rtl.patch $(ECO1)/tb.patch
ECO1_RTL     = $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_TOML    = signoff/$(DESIGN)_eco1.toml

.PHONY: eco1_src eco1_function

$(eval $(call content_stamp,eco1_src,$(RTL) $(wildcard tb/*.sv) $(ECO1_PATCHES),))

# patched copy of the RTL and bench
eco1_src: $(ECO1_SRC)/.applied
$(ECO1_SRC)/.applied: $(STAMPS)/eco1_src.sum
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# function checks of the ECO: lock, design, bench, coverage and mutants on the patched copy
eco1_function: eco1_src
	signoff run $(ECO1_TOML) --only lock,design,bench,coverage,mutants --out build/signoff_eco1_function

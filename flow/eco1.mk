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

# synthesis of the patched RTL, the reference of the ECO's equivalence
ECO1_SYNTH_NET = $(ECO1_BUILD)/synth/$(DESIGN).v
ECO1_PATCH     = $(ECO1_BUILD)/patch/$(DESIGN).tcl
ECO1_DB        = $(ECO1_BUILD)/eco/$(DESIGN).odb
ECO1_LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM

.PHONY: eco1_synth eco1_patch eco1_layout eco1 eco1_checks eco1_check_floorplan eco1_signoff

$(eval $(call content_stamp,eco1_synth,tools/synth.tcl $(SDC_FUNC) constraints/scan_chains.tcl,$(ECO1_SRC)/.applied $(ECO1_RTL)))
$(eval $(call content_stamp,eco1_patch,flow/eco_cones.py,$(SYNTH_NET) $(ECO1_SYNTH_NET) $(BUILD)/final/$(DESIGN).v))
$(eval $(call content_stamp,eco1_layout,$(BACKEND_SETUP) flow/eco1.tcl flow/shift_repair.tcl $(SDC_FUNC) $(SDC_SHIFT) constraints/scan_chains.tcl,$(ECO1_PATCH) $(FINAL_DB)))

eco1_synth: $(ECO1_SYNTH_NET)
$(ECO1_SYNTH_NET): $(STAMPS)/eco1_synth.sum
	@mkdir -p $(@D)
	$(call synth_cmd,$(DESIGN),$(@D),$(SDC_FUNC),$(ECO1_RTL)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

# the patch: changed cones of the patched synthesis against the frozen one, for the routed layout
eco1_patch: $(ECO1_PATCH)
$(ECO1_PATCH): $(STAMPS)/eco1_patch.sum
	@mkdir -p $(@D)
	python3 flow/eco_cones.py $(ECO1_LIB_DIR) $(SYNTH_NET) $(ECO1_SYNTH_NET) $(BUILD)/final/$(DESIGN).v \
	  $@ $(@D)/report.txt > $(@D)/eco_cones.log 2>&1 || (tail -20 $(@D)/eco_cones.log; exit 1)
	@head -12 $(@D)/report.txt

# the ECO on release 1.1's routed database, then hold repair in scan shift as after the frozen repair rounds
eco1_layout: $(ECO1_DB)
$(ECO1_DB): $(STAMPS)/eco1_layout.sum
	@mkdir -p $(@D)
	ECO_START=$(FINAL_DB) ECO_PATCH=$(ECO1_PATCH) BUILD=$(ECO1_BUILD) \
	  $(call pnr_cmd,flow/eco1.tcl,$(@D)/eco1.log) > /dev/null || (tail -20 $(@D)/eco1.log; exit 1)
	@grep -E '^eco1: [0-9]' $(@D)/eco1.log
	for corner in ff ss; do \
	  STAGE=eco CORNERS=$$corner BUILD=$(ECO1_BUILD) $(call pnr_cmd,flow/shift_repair.tcl,$(@D)/shift_repair_$$corner.log) > /dev/null || exit 1; \
	done

# fill, checks, GDS and views of the ECO layout by the frozen scripts, in the ECO's build folder
ECO1_MAKE = $(MAKE) BUILD=$(ECO1_BUILD) -o $(abspath $(ECO1_DB)) -o $(ECO1_DB)
eco1: $(ECO1_DB)
	$(ECO1_MAKE) final views

# the ECO's own checks, with the hand-off built from the ECO layout
ECO1_XCHECK_FILES = $(abspath $(ECO1_RTL) $(wildcard tb/models/*.v) tests/xcheck/xcheck_tb.sv)
eco1_checks: eco1
	status=0; \
	$(ECO1_MAKE) xcheck XCHECK_FILES="$(ECO1_XCHECK_FILES)" || status=1; \
	$(ECO1_MAKE) xcheck_netlist XCHECK_NETLIST=$(ECO1_BUILD)/final/$(DESIGN).v || status=1; \
	$(ECO1_MAKE) -k measure MEASURE_STAGE=final FROZEN_RELEASE=1.2 || status=1; \
	$(ECO1_MAKE) handoff || status=1; \
	$(MAKE) eco1_check_floorplan || status=1; \
	exit $$status

# the floorplan and scan check reads a placed database without fill, here the ECO layout before its final
# stage, and release 1.1's outline
eco1_check_floorplan: eco1
	mkdir -p $(ECO1_BUILD)/layout_check/place
	ln -sfn $(abspath $(ECO1_DB)) $(ECO1_BUILD)/layout_check/place/$(DESIGN).odb
	ln -sfn $(abspath $(BUILD))/floorplan $(ECO1_BUILD)/layout_check/floorplan
	BUILD=$(ECO1_BUILD)/layout_check $(call pnr_cmd,scripts/check_floorplan.tcl,$(ECO1_BUILD)/layout_check/check_floorplan.log)

# the ECO's sign-off, then its hand-off timed alone against it
eco1_signoff: eco1_checks
	status=0; \
	signoff run $(ECO1_TOML) $(SIGNOFF_ARGS) --out $(ECO1_BUILD)/signoff || status=1; \
	$(ECO1_MAKE) handoff_readback SIGNOFF_RUN=$(ECO1_BUILD)/signoff || status=1; \
	exit $$status

# power recovery ECO eco2 on the routed database of release 1.2
# The frozen RTL and bench are copied into the build, the patches of eco/eco1 are applied to the copy and then
# the RTL patch of eco/eco2. The bench is release 1.2's, unchanged.
ECO2         = eco/eco2
ECO2_BUILD   = build/eco2
ECO2_SRC     = $(ECO2_BUILD)/src
ECO2_PATCHES = $(ECO1_PATCHES) $(ECO2)/rtl.patch
ECO2_RTL     = $(addprefix $(ECO2_SRC)/,$(RTL))
ECO2_TOML    = signoff/$(DESIGN)_eco2.toml

.PHONY: eco2_src eco2_function

$(eval $(call content_stamp,eco2_src,$(RTL) $(wildcard tb/*.sv) $(ECO2_PATCHES),))

# twice-patched copy of the RTL and bench
eco2_src: $(ECO2_SRC)/.applied
$(ECO2_SRC)/.applied: $(STAMPS)/eco2_src.sum
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -s -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# function checks of the ECO: lock, design, bench, coverage and mutants on the twice-patched copy
eco2_function: eco2_src
	signoff run $(ECO2_TOML) --only lock,design,bench,coverage,mutants --out build/signoff_eco2_function

# synthesis of the twice-patched RTL, the reference of the ECO's equivalence
ECO2_SYNTH_NET = $(ECO2_BUILD)/synth/$(DESIGN).v

.PHONY: eco2_synth

$(eval $(call content_stamp,eco2_synth,tools/synth.tcl $(SDC_FUNC) constraints/scan_chains.tcl,$(ECO2_SRC)/.applied $(ECO2_RTL)))

eco2_synth: $(ECO2_SYNTH_NET)
$(ECO2_SYNTH_NET): $(STAMPS)/eco2_synth.sum
	@mkdir -p $(@D)
	$(call synth_cmd,$(DESIGN),$(@D),$(SDC_FUNC),$(ECO2_RTL)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

ECO2_PATCH  = $(ECO2_BUILD)/patch/$(DESIGN).tcl
ECO2_ROUTED = $(ECO2_BUILD)/route/$(DESIGN).odb
ECO2_DB     = $(ECO2_BUILD)/eco/$(DESIGN).odb
ECO2_START  = $(ECO1_BUILD)/final/$(DESIGN).odb
ECO2_START_SPEF = $(ECO1_BUILD)/extract/$(DESIGN).spef

.PHONY: eco2_patch eco2_route eco2_layout eco2 eco2_checks eco2_check_floorplan eco2_signoff

$(eval $(call content_stamp,eco2_patch,flow/eco_cones.py flow/eco2.mk,$(ECO1_SYNTH_NET) $(ECO2_SYNTH_NET) $(ECO1_BUILD)/final/$(DESIGN).v))
$(eval $(call content_stamp,eco2_route,$(BACKEND_SETUP) flow/eco2.tcl tools/timing.tcl $(SDC_FUNC),$(ECO2_PATCH) $(ECO2_START) $(ECO2_START_SPEF)))
$(eval $(call content_stamp,eco2_layout,$(BACKEND_SETUP) flow/eco2_repair.tcl flow/handoff_extract.tcl tools/timing.tcl $(SDC_FUNC) $(SDC_SHIFT),$(ECO2_ROUTED)))

# the patch: changed cones of the eco2 synthesis against the eco1 one, for release 1.2's routed layout
# The patch generator names new cells and nets with the prefix eco1_, which release 1.2's layout already uses,
# so the new names of this patch take eco2_ instead.
eco2_patch: $(ECO2_PATCH)
$(ECO2_PATCH): $(STAMPS)/eco2_patch.sum
	@mkdir -p $(@D)
	python3 flow/eco_cones.py $(ECO1_LIB_DIR) $(ECO1_SYNTH_NET) $(ECO2_SYNTH_NET) $(ECO1_BUILD)/final/$(DESIGN).v \
	  $(@D)/cones.tcl $(@D)/report.txt > $(@D)/eco_cones.log 2>&1 || (tail -20 $(@D)/eco_cones.log; exit 1)
	@head -12 $(@D)/report.txt
	@if grep -q 'old {eco1_' $(@D)/cones.tcl; then echo "the patch names a cell of eco1 that its new names would shadow"; exit 1; fi
	sed 's/{eco1_/{eco2_/g' $(@D)/cones.tcl > $@

# the parasitics of release 1.2's layout by the sign-off's extractor, for the arrivals before the change
# The eco1 build folder's own extract rule makes them; this rule calls it from other builds, and inside the
# eco1 build it would take that rule's place and call itself.
ifneq ($(BUILD),$(ECO1_BUILD))
$(ECO2_START_SPEF): $(ECO2_START)
	$(ECO1_MAKE) extract
endif

# the gates and bank 5's branch on release 1.2's routed database, routed without repair
eco2_route: $(ECO2_ROUTED)
$(ECO2_ROUTED): $(STAMPS)/eco2_route.sum
	@mkdir -p $(@D)
	ECO_START=$(ECO2_START) ECO_START_SPEF=$(ECO2_START_SPEF) ECO_PATCH=$(ECO2_PATCH) BUILD=$(ECO2_BUILD) CORNERS=ss \
	  $(call pnr_cmd,flow/eco2.tcl,$(@D)/eco2.log) > /dev/null || (tail -20 $(@D)/eco2.log; exit 1)
	@grep -E '^eco2: [0-9]|^eco2_global' $(@D)/eco2.log

# repair on the sign-off extractor's parasitics, one mode and corner a session: setup in the functional mode at
# SS, twice, since the routing of the first round's buffers can take back part of its margin, then hold at FF in
# both modes and at SS in shift, each followed by a new extraction where it added cells; then every mode and
# corner is read again on the final parasitics
ECO2_EXTRACT = $(OPENROAD) -log $(ECO2_BUILD)/eco/extract.log flow/handoff_extract.tcl > /dev/null || \
  (tail -20 $(ECO2_BUILD)/eco/extract.log; exit 1)
ECO2_SPEF    = $(ECO2_BUILD)/eco/$(DESIGN).spef
eco2_layout: $(ECO2_DB)
$(ECO2_DB): $(STAMPS)/eco2_layout.sum
	@mkdir -p $(@D) && rm -f $(@D)/repair_*.txt $(@D)/repair_*.log $(@D)/timing_*.log
	EXTRACT_DEF=$(ECO2_BUILD)/route/$(DESIGN).def EXTRACT_SPEF=$(ECO2_SPEF) $(ECO2_EXTRACT)
	input=$(ECO2_ROUTED); \
	for step in func:ss:setup func:ss:setup func:ff:hold shift:ff:hold shift:ss:hold; do \
	  IFS=: read mode corner repair <<< $$step; \
	  log=$(@D)/repair_$${mode}_$${corner}_$$repair.log; \
	  test ! -e $$log || log=$(@D)/repair_$${mode}_$${corner}_$${repair}_2.log; \
	  MODE=$$mode CORNERS=$$corner REPAIR=$$repair PHASE=before SPEF=$(ECO2_SPEF) ECO_IN=$$input ECO_OUT=$@ \
	    ARRIVAL_BEFORE=$(ECO2_BUILD)/route/arrival_before.txt BUILD=$(ECO2_BUILD) \
	    $(call pnr_cmd,flow/eco2_repair.tcl,$$log) > /dev/null || { tail -20 $$log; exit 1; }; \
	  grep -E 'cells added by' $$log; \
	  input=$@; \
	  if ! grep -qE ' 0 cells added by' $$log; then \
	    EXTRACT_DEF=$(@D)/$(DESIGN).def EXTRACT_SPEF=$(ECO2_SPEF) $(ECO2_EXTRACT); \
	  fi; \
	done
	for step in func:ss func:ff shift:ss shift:ff; do \
	  IFS=: read mode corner <<< $$step; \
	  log=$(@D)/timing_$${mode}_$$corner.log; \
	  MODE=$$mode CORNERS=$$corner REPAIR=none PHASE=after SPEF=$(ECO2_SPEF) ECO_IN=$@ ECO_OUT=$@ \
	    ARRIVAL_BEFORE=$(ECO2_BUILD)/route/arrival_before.txt BUILD=$(ECO2_BUILD) \
	    $(call pnr_cmd,flow/eco2_repair.tcl,$$log) > /dev/null || { tail -20 $$log; exit 1; }; \
	  grep -hE 'eco2_timing after [a-z]+ [a-z]+ (design|enable .*read_gate|into .*g_bank.5)' $$log; \
	done

# fill, checks, GDS and views of the ECO layout by the frozen scripts, in the ECO's build folder
ECO2_MAKE = $(MAKE) BUILD=$(ECO2_BUILD) -o $(abspath $(ECO2_DB)) -o $(ECO2_DB)
eco2: $(ECO2_DB)
	$(ECO2_MAKE) final views

# the ECO's own checks, with the hand-off built from the ECO layout
ECO2_XCHECK_FILES = $(abspath $(ECO2_RTL) $(wildcard tb/models/*.v) tests/xcheck/xcheck_tb.sv)
eco2_checks: eco2
	status=0; \
	$(ECO2_MAKE) xcheck XCHECK_FILES="$(ECO2_XCHECK_FILES)" || status=1; \
	$(ECO2_MAKE) xcheck_netlist XCHECK_NETLIST=$(ECO2_BUILD)/final/$(DESIGN).v || status=1; \
	$(ECO2_MAKE) -k measure MEASURE_STAGE=final || status=1; \
	$(ECO2_MAKE) handoff || status=1; \
	$(MAKE) eco2_check_floorplan || status=1; \
	$(MAKE) eco2_macro_arrival || status=1; \
	exit $$status

# the floorplan and scan check reads a placed database without fill, here the ECO layout before its final
# stage, and release 1.1's outline
eco2_check_floorplan: eco2
	mkdir -p $(ECO2_BUILD)/layout_check/place
	ln -sfn $(abspath $(ECO2_DB)) $(ECO2_BUILD)/layout_check/place/$(DESIGN).odb
	ln -sfn $(abspath $(BUILD))/floorplan $(ECO2_BUILD)/layout_check/floorplan
	BUILD=$(ECO2_BUILD)/layout_check $(call pnr_cmd,scripts/check_floorplan.tcl,$(ECO2_BUILD)/layout_check/check_floorplan.log)

# the ECO's sign-off, then its hand-off timed alone against it
# It depends on the layout, not on the own checks, so that it runs, and is judged, when one of those fails.
eco2_signoff: eco2
	status=0; \
	$(ECO2_MAKE) handoff || status=1; \
	signoff run $(ECO2_TOML) $(SIGNOFF_ARGS) --out $(ECO2_BUILD)/signoff || status=1; \
	$(ECO2_MAKE) handoff_readback SIGNOFF_RUN=$(ECO2_BUILD)/signoff || status=1; \
	exit $$status

# the bench's twelve runs in the four-state simulator on the twice-patched RTL and release 1.2's bench
ECO2_BENCH4_FILES = $(abspath $(ECO2_RTL) $(wildcard tb/models/*.v) $(ECO2_SRC)/tb/fhc_model.sv $(ECO2_SRC)/tb/fhc_slice_tb.sv)
eco2_bench_four_state: eco2_src
	$(MAKE) bench_four_state BENCH4_FILES="$(ECO2_BENCH4_FILES)" BENCH4_DIR=$(ECO2_BUILD)/bench_four_state

# every macro clock pin against its release 1.2 arrival, at the slow and the fast corner
ECO2_ARRIVAL = $(ECO2_BUILD)/macro_arrival
# LAYOUT_DIR TAG EDITS: one corner loop over the arrival script, against the eco1 layout's tables when TAG is
# not "before"
macro_arrival_cmd = mkdir -p $(ECO2_ARRIVAL) && status=0 && for corner in ss ff; do \
    MODE=func CORNER=$$corner DEF=$(1)/$(DESIGN).def SPEF=$(1)/$(DESIGN).$$corner.spef MEASURE_EDITS=$(3) \
      REFERENCE=$(if $(filter before,$(2)),,$(ECO2_ARRIVAL)/before_$$corner.txt) REPORT=$(ECO2_ARRIVAL)/$(2)_$$corner.txt \
      $(call pnr_cmd,scripts/macro_clock_arrival.tcl,$(ECO2_ARRIVAL)/$(2)_$$corner.log) > /dev/null 2>&1 || status=1; \
    if test -s $(ECO2_ARRIVAL)/$(2)_$$corner.txt; then cat $(ECO2_ARRIVAL)/$(2)_$$corner.txt; \
    else echo "FAIL $(2) $$corner: no report"; status=1; fi; \
  done; exit $$status

.PHONY: eco2_macro_arrival eco2_macro_arrival_catches
eco2_macro_arrival: eco2
	@$(call macro_arrival_cmd,$(ECO1_BUILD)/final,before,)
	@$(call macro_arrival_cmd,$(ECO2_BUILD)/final,after,)

# the check must fail on a macro pin driven by the wrapper's unsized gate
eco2_macro_arrival_catches: eco2
	@if ( $(call macro_arrival_cmd,$(ECO2_BUILD)/final,catches,tests/cases/clock_slew_macro_gate.tcl) ) \
	    > $(ECO2_ARRIVAL)/catches.out 2>&1; then \
	  echo "macro_clock_arrival passed a macro pin behind the unsized gate"; exit 1; fi
	@grep -E '^FAIL' $(ECO2_ARRIVAL)/catches.out | head -4
	@echo "macro_clock_arrival rejected the unsized gate"

# every macro clock pin's edges against its access cycles in the bench's workload run, on the twice-patched RTL
# and on the eco2 layout netlist
# The bench comes first in each list, because the kit's cell models set a time precision of 10 ps that would
# carry over to the bench and round its clock edges.
ECO2_ACTIVITY         = $(ECO2_BUILD)/macro_activity
ECO2_ACTIVITY_BENCH   = $(abspath $(ECO2_SRC)/tb/fhc_model.sv $(ECO2_SRC)/tb/fhc_slice_tb.sv tests/activity/macro_activity.sv)
ECO2_ACTIVITY_NETLIST ?= $(ECO2_BUILD)/final/$(DESIGN).v
ECO2_ACTIVITY_CELLS   = $(STDCELL_MODELS) $(MACRO_MODELS)

.PHONY: eco2_macro_activity eco2_macro_activity_rtl eco2_macro_activity_netlist eco2_macro_activity_catches \
        eco2_macro_activity_netlist_catches

# The workload leaves grid bank 8 idle, and the backpressure run writes and reads it.
eco2_macro_activity:
	status=0; \
	for run in workload backpressure; do \
	  $(MAKE) eco2_macro_activity_rtl ACTIVITY_TEST=$$run || status=1; \
	  $(MAKE) eco2_macro_activity_netlist ACTIVITY_TEST=$$run || status=1; \
	done; \
	exit $$status

eco2_macro_activity_rtl: eco2_src
	@$(MAKE) -s macro_activity ACTIVITY_DIR=$(ECO2_ACTIVITY)/rtl_$(ACTIVITY_TEST) \
	  ACTIVITY_FILES="$(ECO2_ACTIVITY_BENCH) $(abspath $(ECO2_RTL) $(wildcard tb/models/*.v))"

# the kit's models exist for RVT only, so the simulated copy names every cell by its RVT twin
eco2_macro_activity_netlist: eco2_src
	@test -s $(ECO2_ACTIVITY_NETLIST) || { echo "FAIL no layout netlist $(ECO2_ACTIVITY_NETLIST)"; exit 1; }
	@mkdir -p $(ECO2_ACTIVITY)/netlist_$(ACTIVITY_TEST)
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(ECO2_ACTIVITY_NETLIST) > $(ECO2_ACTIVITY)/netlist_$(ACTIVITY_TEST)/netlist.v
	@$(MAKE) -s macro_activity ACTIVITY_VIEW=netlist ACTIVITY_DIR=$(ECO2_ACTIVITY)/netlist_$(ACTIVITY_TEST) \
	  ACTIVITY_FILES="$(ECO2_ACTIVITY_BENCH) $(ECO2_ACTIVITY_CELLS) $(abspath $(ECO2_ACTIVITY)/netlist_$(ACTIVITY_TEST)/netlist.v)"

# DIR VIEW FILES PIN: the activity run must fail, with PIN the one pin whose edges differ from its accesses
activity_catch_cmd = if $(MAKE) -s macro_activity ACTIVITY_VIEW=$(2) ACTIVITY_DIR=$(1)/run ACTIVITY_FILES="$(3)" \
    > $(1)/catches.log 2>&1; then \
  echo "macro_activity passed an open clock gate at $(4)"; exit 1; fi; \
  grep -E '^BENCH|MISMATCH|ACTIVITY' $(1)/catches.log; \
  test "$$(grep -c MISMATCH $(1)/catches.log)" -eq 1 && grep -F '$(4) ' $(1)/catches.log | grep -q MISMATCH && \
  echo "macro_activity rejected the open clock gate at $(4)"

# the check must fail on grid bank 5's clock gate held open, which the bench passes, and flag that pin alone
ECO2_ACTIVITY_FAULT = $(ECO2_ACTIVITY)/fault
eco2_macro_activity_catches: eco2_src
	@rm -rf $(ECO2_ACTIVITY_FAULT) && mkdir -p $(ECO2_ACTIVITY_FAULT)
	@cp -r $(ECO2_SRC)/rtl $(ECO2_ACTIVITY_FAULT)/
	@patch -s -p1 -d $(ECO2_ACTIVITY_FAULT) --no-backup-if-mismatch < tests/faults/macro_gate_held_open.patch
	@$(call activity_catch_cmd,$(ECO2_ACTIVITY_FAULT),rtl,$(ECO2_ACTIVITY_BENCH) \
	  $(abspath $(addprefix $(ECO2_ACTIVITY_FAULT)/,$(RTL)) $(wildcard tb/models/*.v)),u_grid_memory.g_bank[5].u_sram.u_macro/clk)

# the same on the layout netlist, with the write clock gate of the high record macro tied open
ECO2_ACTIVITY_NETLIST_FAULT = $(ECO2_ACTIVITY)/netlist_fault
eco2_macro_activity_netlist_catches: eco2_src
	@test -s $(ECO2_ACTIVITY_NETLIST) || { echo "FAIL no layout netlist $(ECO2_ACTIVITY_NETLIST)"; exit 1; }
	@rm -rf $(ECO2_ACTIVITY_NETLIST_FAULT) && mkdir -p $(ECO2_ACTIVITY_NETLIST_FAULT)
	@sed -E -f tests/cases/macro_gate_held_open.sed $(ECO2_ACTIVITY_NETLIST) | \
	  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' > $(ECO2_ACTIVITY_NETLIST_FAULT)/netlist.v
	@if ! grep -q "ENA(1'b1)" $(ECO2_ACTIVITY_NETLIST_FAULT)/netlist.v; then \
	  echo "tests/cases/macro_gate_held_open.sed changed nothing"; exit 1; fi
	@$(call activity_catch_cmd,$(ECO2_ACTIVITY_NETLIST_FAULT),netlist,$(ECO2_ACTIVITY_BENCH) $(ECO2_ACTIVITY_CELLS) \
	  $(abspath $(ECO2_ACTIVITY_NETLIST_FAULT)/netlist.v),u_section_queue.u_record_high.u_macro/wclk)

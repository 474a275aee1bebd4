DESIGN       = fhc_slice
THREADS     ?= 8
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BUILD        = build
STAMPS       = $(BUILD)/stamps
SHELL        = /bin/bash
.SHELLFLAGS  = -o pipefail -c

export THREADS PLATFORM_DIR BUILD DESIGN

include tools/tools.mk


RTL        = $(sort $(wildcard rtl/*.sv))
SDC_FUNC   = constraints/$(DESIGN).func.sdc
SDC_SHIFT  = constraints/$(DESIGN).shift.sdc
FLOW_SETUP = flow/settings.tcl flow/setup.tcl constraints/scan_chains.tcl
TIMING_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,$(BUILD)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

SYNTH_NET  = $(BUILD)/synth/$(DESIGN).v
FLOORPLAN  = $(BUILD)/floorplan/$(DESIGN).odb
PLACED     = $(BUILD)/place/$(DESIGN).odb

.PHONY: all synth floorplan place timing_libs early equivalence check_floorplan check_floorplan_catches picture versions signoff handoff \
        bench_four_state_catches \
        handoff_readback handoff_readback_catches model_check model_check_catches FORCE
all: place

# A stage is redone when the content of its inputs changes, not their dates: each stamp holds a sum of its
# inputs and is rewritten only when that sum changes.
define content_stamp
$(STAMPS)/$(1).sum: FORCE $(3)
	@mkdir -p $(STAMPS)
	@cat $(2) $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call content_stamp,synth,tools/synth.tcl $(SDC_FUNC) constraints/scan_chains.tcl $(RTL),))
$(eval $(call content_stamp,floorplan,$(FLOW_SETUP) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl,$(SYNTH_NET) $(TIMING_LIBS)))
$(eval $(call content_stamp,place,$(FLOW_SETUP) flow/place.tcl flow/scan_domains.tcl flow/scan_stitch.tcl flow/report_timing.tcl scripts/slack_by_clock.py $(SDC_FUNC) $(SDC_SHIFT),$(FLOORPLAN) $(TIMING_LIBS)))

# sequential cells for every timing session of the flow, the measurements and the hand-off
# The clock gates' CLK to GCLK arc holds only when ENA or SE is 1, and the open timer reads that as a state that
# a gate with its enable tied never enters, so the registers behind it would go unclocked in scan shift. The
# copies drop the condition, as the sign-off's timing does.
timing_libs: $(TIMING_LIBS)
$(BUILD)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}' $< > $@

# synthesis
synth: $(SYNTH_NET)
$(SYNTH_NET): $(STAMPS)/synth.sum
	@mkdir -p $(@D)
	$(call synth_cmd,$(DESIGN),$(@D),$(SDC_FUNC),$(RTL)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log
	$(call synth_units_cmd,$(DESIGN),$(@D),$(SDC_FUNC),$(RTL)) > $(@D)/synth_units.log 2>&1
	python3 scripts/unit_cells.py $(@D)/$(DESIGN).units.v > $(@D)/unit_cells.txt
	@cat $(@D)/unit_cells.txt

# floorplan, power grid and scan swap
floorplan: $(FLOORPLAN)
$(FLOORPLAN): $(STAMPS)/floorplan.sum
	@mkdir -p $(@D)
	$(call pnr_cmd,flow/floorplan.tcl,$(@D)/floorplan.log) > /dev/null || (tail -20 $(@D)/floorplan.log; exit 1)

# global placement, scan stitching, repair and detailed placement
place: $(PLACED)
$(PLACED): $(STAMPS)/place.sum
	@mkdir -p $(@D)
	$(call pnr_cmd,flow/place.tcl,$(@D)/place.log) > /dev/null || (tail -20 $(@D)/place.log; exit 1)
	for mode in func shift; do \
	  MODE=$$mode $(call pnr_cmd,flow/report_timing.tcl,$(@D)/timing_$$mode.log) > /dev/null || exit 1; \
	  python3 scripts/slack_by_clock.py $(@D)/timing_$$mode.ends.txt $$mode; \
	done | tee $(@D)/timing.txt

# constraints and taps of the placed design
early: $(PLACED)
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/signoff_early

# floorplan and scan targets on the placed design
check_floorplan: $(PLACED)
	$(call pnr_cmd,scripts/check_floorplan.tcl,$(BUILD)/place/check_floorplan.log)

# the check must fail on a floorplan that breaks its targets, on a scan split that the chains do not follow and
# on two pins that exchange places along their edge, each time with misses that the placed design lacks
CHECK_BAD_CASES = bad_floorplan bad_scan_split pins_swapped
check_floorplan_catches: $(PLACED)
	-@$(call pnr_cmd,scripts/check_floorplan.tcl,$(BUILD)/place/check_good.log) > /dev/null
	@grep '^FAIL' $(BUILD)/place/check_good.log | sort > $(BUILD)/place/check_good.fail || true
	@for case in $(CHECK_BAD_CASES); do \
	  CHECK_EDITS=tests/cases/$$case.tcl $(call pnr_cmd,scripts/check_floorplan.tcl,$(BUILD)/place/check_$$case.log) > /dev/null; \
	  grep '^FAIL' $(BUILD)/place/check_$$case.log | sort > $(BUILD)/place/check_$$case.fail || true; \
	  if comm -13 $(BUILD)/place/check_good.fail $(BUILD)/place/check_$$case.fail | grep .; then \
	    echo "check_floorplan caught $$case"; \
	  else \
	    echo "check_floorplan missed $$case"; exit 1; \
	  fi; \
	done

# layout picture of a stage, the routed layout by default, in PICTURE if given
picture: STAGE ?= final
picture: PICTURE ?= $(BUILD)/$(STAGE)/$(DESIGN).png
picture:
	@mkdir -p $(BUILD)
	STAGE=$(STAGE) PICTURE=$(PICTURE) openroad -no_splash -threads 1 -exit scripts/picture.tcl > $(BUILD)/picture_$(STAGE).log 2>&1 || \
	  (tail -5 $(BUILD)/picture_$(STAGE).log; exit 1)
	@ls -l $(PICTURE)

versions:
	@$(tool_versions)

FORCE:

# function checks of the sign-off: lock, design, bench, coverage and mutants
signoff-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

# the four-state check must reject a design whose control output is unknown after reset
xcheck_catches:
	rm -rf $(BUILD)/xcheck_fault && mkdir -p $(BUILD)/xcheck_fault
	cp -r rtl tb tests tools flow constraints Makefile scripts $(BUILD)/xcheck_fault/
	cd $(BUILD)/xcheck_fault && patch -s -p1 < tests/faults/xcheck_unreset_flag.patch
	@if $(MAKE) -s -C $(BUILD)/xcheck_fault xcheck BUILD=$(abspath $(BUILD))/xcheck_fault/build > $(BUILD)/xcheck_fault.log 2>&1; then \
	  echo "xcheck passed a design with an unreset control register"; exit 1; \
	else \
	  grep -q 'XCHECK FAIL' $(BUILD)/xcheck_fault/build/xcheck/xcheck.log && echo "xcheck caught the unreset control register"; \
	fi

# the bench's four-state runs must fail on a design whose control register is unknown after reset
BENCH4_FAULT = $(BUILD)/bench4_fault
bench_four_state_catches:
	rm -rf $(BENCH4_FAULT) && mkdir -p $(BENCH4_FAULT)
	cp -r rtl $(BENCH4_FAULT)/
	patch -s -p1 -d $(BENCH4_FAULT) < tests/faults/xcheck_unreset_flag.patch
	@if $(MAKE) -s bench_four_state BENCH4_RUNS=workload BENCH4_DIR=$(BENCH4_FAULT)/runs \
	    BENCH4_FILES="$(abspath $(addprefix $(BENCH4_FAULT)/,$(RTL)) $(wildcard tb/models/*.v) tb/fhc_model.sv tb/fhc_slice_tb.sv)" \
	    > $(BENCH4_FAULT)/catches.log 2>&1; then \
	  echo "bench_four_state passed a design with an unreset control register"; exit 1; \
	fi
	@grep -m3 -E 'FAIL|ERROR' $(BENCH4_FAULT)/catches.log
	@echo "bench_four_state rejected the unreset control register"

# every macro clock pin's edges against its access cycles in a run of the bench, the workload by default, on the
# RTL and on the layout netlist
# The bench comes first in each list, because the kit's cell models set a time precision of 10 ps that would
# carry over to the bench and round its clock edges. The workload leaves grid bank 8 idle, and the
# backpressure run writes and reads it.
ACTIVITY          = $(BUILD)/macro_activity
ACTIVITY_BENCH    = $(abspath tb/fhc_model.sv tb/fhc_slice_tb.sv tests/activity/macro_activity.sv)
ACTIVITY_NETLIST ?= $(BUILD)/final/$(DESIGN).v
ACTIVITY_CELLS    = $(STDCELL_MODELS) $(MACRO_MODELS)

.PHONY: macro_activity_all macro_activity_rtl macro_activity_netlist macro_activity_catches activity_pins_catches \
        macro_activity_netlist_catches

macro_activity_all:
	status=0; \
	for run in workload backpressure; do \
	  $(MAKE) macro_activity_rtl ACTIVITY_TEST=$$run || status=1; \
	  $(MAKE) macro_activity_netlist ACTIVITY_TEST=$$run || status=1; \
	done; \
	exit $$status

# the RTL elaborated flat, as the equivalence job's reference, for the macro instances of the activity check
ACTIVITY_RTL_REFERENCE = $(ACTIVITY)/rtl_reference.v
$(ACTIVITY_RTL_REFERENCE): $(RTL)
	@mkdir -p $(@D)
	$(call ref_cmd,$(DESIGN),$@,$(RTL)) > $(@D)/rtl_reference.log 2>&1 || (tail -20 $(@D)/rtl_reference.log; exit 1)

# NETLIST VIEW DIR: the pin list of the activity run in DIR, from the netlist's macro instances
activity_pins_cmd = mkdir -p $(3) && python3 scripts/activity_pins.py $(1) $(ACTIVITY_RTL_REFERENCE) $(2) $(3)/pins.svh

macro_activity_rtl: $(ACTIVITY_RTL_REFERENCE) $(SYNTH_NET)
	@$(call activity_pins_cmd,$(SYNTH_NET),rtl,$(ACTIVITY)/rtl_$(ACTIVITY_TEST))
	@$(MAKE) -s macro_activity ACTIVITY_DIR=$(ACTIVITY)/rtl_$(ACTIVITY_TEST) \
	  ACTIVITY_FILES="$(ACTIVITY_BENCH) $(abspath $(RTL) $(wildcard tb/models/*.v))"

# the kit's models exist for RVT only, so the simulated copy names every cell by its RVT twin
macro_activity_netlist: $(ACTIVITY_RTL_REFERENCE)
	@test -s $(ACTIVITY_NETLIST) || { echo "FAIL no layout netlist $(ACTIVITY_NETLIST)"; exit 1; }
	@$(call activity_pins_cmd,$(ACTIVITY_NETLIST),netlist,$(ACTIVITY)/netlist_$(ACTIVITY_TEST))
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(ACTIVITY_NETLIST) > $(ACTIVITY)/netlist_$(ACTIVITY_TEST)/netlist.v
	@$(MAKE) -s macro_activity ACTIVITY_VIEW=netlist ACTIVITY_DIR=$(ACTIVITY)/netlist_$(ACTIVITY_TEST) \
	  ACTIVITY_FILES="$(ACTIVITY_BENCH) $(ACTIVITY_CELLS) $(abspath $(ACTIVITY)/netlist_$(ACTIVITY_TEST)/netlist.v)"

# the pin list must refuse a netlist whose macro instances differ from the RTL's
activity_pins_catches: $(ACTIVITY_RTL_REFERENCE) $(SYNTH_NET)
	@mkdir -p $(ACTIVITY)/pins_catches
	@sed -E -f tests/cases/macro_instance_renamed.sed $(SYNTH_NET) > $(ACTIVITY)/pins_catches/netlist.v
	@if cmp -s $(SYNTH_NET) $(ACTIVITY)/pins_catches/netlist.v; then \
	  echo "tests/cases/macro_instance_renamed.sed changed nothing"; exit 1; fi
	@if python3 scripts/activity_pins.py $(ACTIVITY)/pins_catches/netlist.v $(ACTIVITY_RTL_REFERENCE) rtl \
	    $(ACTIVITY)/pins_catches/pins.svh > $(ACTIVITY)/pins_catches/out.txt 2>&1; then \
	  echo "activity_pins.py passed a netlist with a renamed macro instance"; exit 1; fi
	@grep -E '^FAIL' $(ACTIVITY)/pins_catches/out.txt
	@echo "activity_pins.py refused the renamed macro instance"

# DIR VIEW FILES PIN: the activity run must fail, with PIN the one pin whose edges differ from its accesses
activity_catch_cmd = if $(MAKE) -s macro_activity ACTIVITY_VIEW=$(2) ACTIVITY_DIR=$(1)/run ACTIVITY_FILES="$(3)" \
    > $(1)/catches.log 2>&1; then \
  echo "macro_activity passed an open clock gate at $(4)"; exit 1; fi; \
  grep -E '^BENCH|MISMATCH|ACTIVITY' $(1)/catches.log; \
  test "$$(grep -c MISMATCH $(1)/catches.log)" -eq 1 && grep -F '$(4) ' $(1)/catches.log | grep -q MISMATCH && \
  echo "macro_activity rejected the open clock gate at $(4)"

# the check must fail on grid bank 5's clock gate held open, which the bench passes, and flag that pin alone
ACTIVITY_FAULT = $(ACTIVITY)/fault
macro_activity_catches: $(ACTIVITY_RTL_REFERENCE) $(SYNTH_NET)
	@rm -rf $(ACTIVITY_FAULT) && mkdir -p $(ACTIVITY_FAULT)
	@$(call activity_pins_cmd,$(SYNTH_NET),rtl,$(ACTIVITY_FAULT)/run)
	@cp -r rtl $(ACTIVITY_FAULT)/
	@patch -s -p1 -d $(ACTIVITY_FAULT) --no-backup-if-mismatch < tests/faults/macro_gate_held_open.patch
	@$(call activity_catch_cmd,$(ACTIVITY_FAULT),rtl,$(ACTIVITY_BENCH) \
	  $(abspath $(addprefix $(ACTIVITY_FAULT)/,$(RTL)) $(wildcard tb/models/*.v)),u_grid_memory.g_bank[5].u_sram.u_macro/clk)

# the same on the layout netlist, with the write clock gate of the high record macro tied open
ACTIVITY_NETLIST_FAULT = $(ACTIVITY)/netlist_fault
macro_activity_netlist_catches: $(ACTIVITY_RTL_REFERENCE)
	@test -s $(ACTIVITY_NETLIST) || { echo "FAIL no layout netlist $(ACTIVITY_NETLIST)"; exit 1; }
	@rm -rf $(ACTIVITY_NETLIST_FAULT) && mkdir -p $(ACTIVITY_NETLIST_FAULT)
	@$(call activity_pins_cmd,$(ACTIVITY_NETLIST),netlist,$(ACTIVITY_NETLIST_FAULT)/run)
	@sed -E -f tests/cases/macro_gate_held_open.sed $(ACTIVITY_NETLIST) | \
	  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' > $(ACTIVITY_NETLIST_FAULT)/netlist.v
	@if ! grep -q "ENA(1'b1)" $(ACTIVITY_NETLIST_FAULT)/netlist.v; then \
	  echo "tests/cases/macro_gate_held_open.sed changed nothing"; exit 1; fi
	@$(call activity_catch_cmd,$(ACTIVITY_NETLIST_FAULT),netlist,$(ACTIVITY_BENCH) $(ACTIVITY_CELLS) \
	  $(abspath $(ACTIVITY_NETLIST_FAULT)/netlist.v),u_section_queue.u_record_high.u_macro/wclk)

# the floorplan and scan check on the layout after its repair stage, before fill, against the outline of the
# floorplan
check_floorplan_final: $(ECO_DB)
	mkdir -p $(BUILD)/layout_check/place
	ln -sfn $(abspath $(ECO_DB)) $(BUILD)/layout_check/place/$(DESIGN).odb
	ln -sfn $(abspath $(BUILD))/floorplan $(BUILD)/layout_check/floorplan
	BUILD=$(BUILD)/layout_check $(call pnr_cmd,scripts/check_floorplan.tcl,$(BUILD)/layout_check/check_floorplan.log)

# the whole sign-off: the layout to GDS with its repair stage, the views, the project's own checks on the routed
# layout with the hand-off tables, the bench's runs in the four-state simulator and the macro clock activity
# runs, the sign-off command, and the hand-off timed alone against it. Every part runs, and any failure fails
# the target. A build folder other than build/ is passed to the sign-off by its variables, and
# SIGNOFF_ARGS=--record renews the runs' tables.
SIGNOFF_BUILD = $(patsubst build/%,%,$(filter build/%,$(BUILD)))
SIGNOFF_VARS  = $(if $(SIGNOFF_BUILD),-D stage=$(SIGNOFF_BUILD)/final -D synth=$(SIGNOFF_BUILD)/synth -D handoff=$(SIGNOFF_BUILD)/handoff)
signoff: final views
	status=0; \
	$(MAKE) xcheck xcheck_netlist XCHECK_NETLIST=$(BUILD)/final/$(DESIGN).v || status=1; \
	$(MAKE) extract || status=1; \
	$(MAKE) -k measure MEASURE_STAGE=final || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) power_sources || status=1; \
	$(MAKE) bench_four_state || status=1; \
	$(MAKE) macro_activity_all || status=1; \
	$(MAKE) check_floorplan_final || status=1; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_VARS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) handoff_readback SIGNOFF_RUN=$(BUILD)/signoff || status=1; \
	$(MAKE) model_check || status=1; \
	exit $$status

# views for the top level: as committed in views/, the abstract, the timing models and their chip-level
# exceptions, the constraints of each mode and corner, the pin order and the lane and Gray-bus tables of the
# routed layout; built only, the GDS, the routed netlist and the parasitics of each corner
HANDOFF = $(BUILD)/handoff
handoff: views handoff_sdc extract final
	mkdir -p $(HANDOFF)
	for file in $(DESIGN).lef $(DESIGN).ss.lib $(DESIGN).tt.lib $(DESIGN).ff.lib $(notdir $(HANDOFF_SDC)); do \
	  python3 scripts/handoff_copy.py $(BUILD)/final/$$file $(HANDOFF)/$$file || exit 1; \
	done
	cp constraints/$(DESIGN).model.sdc $(HANDOFF)/
	cp $(FINAL_GDS) $(BUILD)/final/$(DESIGN).v $(HANDOFF)/
	for corner in $(VIEW_CORNERS); do cp $(EXTRACT_SPEF) $(HANDOFF)/$(DESIGN).$$corner.spef || exit 1; done
	python3 scripts/pin_order.py $(BUILD)/final/$(DESIGN).def $(HANDOFF)/$(DESIGN).pins.csv
	python3 scripts/scan_table.py $(MEASURE_DIR)/scan/chains.log $(HANDOFF)/scan_chains.rst
	for table in lane_margin gray_spread; do for corner in ss ff; do \
	  test -s $(BUILD)/measure/$${table}_func_$$corner.txt || exit 1; \
	  python3 scripts/handoff_copy.py $(BUILD)/measure/$${table}_func_$$corner.txt $(HANDOFF)/$(DESIGN).$$table.$$corner.txt || exit 1; \
	done; done

# the hand-off netlist, parasitics and constraints timed alone, each mode at the slow and the fast corner,
# against the figures of the sign-off run that judged the layout (SIGNOFF_RUN)
SIGNOFF_RUN ?= $(BUILD)/signoff
READBACK     = $(BUILD)/readback
READBACK_KEYS = func.ss func.ff shift.ss shift.ff

# HANDOFF_DIR OUT_DIR: one shell command, exit status 0 only when every slack is within 1 ps of the sign-off's
readback_cmd = mkdir -p $(2) && rm -f $(2)/*.txt && \
  for mode in func shift; do for corner in ss ff; do \
    MODE=$$mode CORNER=$$corner HANDOFF=$(1) LIBERTY=$(BUILD)/liberty REPORT=$(2)/$$mode.$$corner.txt \
      sta -no_splash -threads $(THREADS) -exit scripts/handoff_readback.tcl > $(2)/$$mode.$$corner.log 2>&1; \
    grep -E '^(readback|FAIL|unannotated)' $(2)/$$mode.$$corner.log; \
  done; done; \
  python3 scripts/handoff_readback.py $(SIGNOFF_RUN)/report.json $(foreach key,$(READBACK_KEYS),$(2)/$(key).txt)

handoff_readback: timing_libs
	@$(call readback_cmd,$(HANDOFF),$(READBACK))

# the read-back must fail on constraints with one port budget changed
READBACK_CASE = $(READBACK)/catches
handoff_readback_catches: timing_libs
	@rm -rf $(READBACK_CASE) && mkdir -p $(READBACK_CASE)/handoff
	@for file in $(HANDOFF)/*; do ln -s $$(realpath $$file) $(READBACK_CASE)/handoff/ || exit 1; done
	@rm $(READBACK_CASE)/handoff/$(DESIGN).func.ss.sdc
	@sed -E -f tests/cases/readback_budget_changed.sed $(HANDOFF)/$(DESIGN).func.ss.sdc > $(READBACK_CASE)/handoff/$(DESIGN).func.ss.sdc
	@if cmp -s $(HANDOFF)/$(DESIGN).func.ss.sdc $(READBACK_CASE)/handoff/$(DESIGN).func.ss.sdc; then \
	  echo "tests/cases/readback_budget_changed.sed changed nothing"; exit 1; fi
	@if ( $(call readback_cmd,$(READBACK_CASE)/handoff,$(READBACK_CASE)) ) > $(READBACK_CASE)/readback.out 2>&1; then \
	  echo "the read-back passed constraints with a changed budget"; exit 1; fi
	@grep -E 'FAIL' $(READBACK_CASE)/readback.out
	@grep -Eq '^func +ss +setup .* FAIL$$' $(READBACK_CASE)/readback.out
	@echo "the read-back rejected the changed budget"

# the timing models with their chip-level exceptions, each corner in a top of its own, against the block's
# own slack at every AXI4-Lite port and sym_strobe from the hand-off netlist, parasitics and constraints timed
# alone: setup at SS and hold at FF in the functional mode, since scan shift has no cfg_clk
MODEL_CHECK   = $(BUILD)/model_check
MODEL_CORNERS = ss ff

# HANDOFF_DIR OUT_DIR: the top of one block, and the block's own figures of each corner
model_block_cmd = mkdir -p $(2) && rm -f $(2)/block.* $(2)/top.v && \
  python3 scripts/model_top.py $(1)/$(DESIGN).v $(DESIGN) $(DESIGN)_top $(2)/top.v && \
  for corner in $(MODEL_CORNERS); do \
    CORNER=$$corner HANDOFF=$(1) LIBERTY=$(BUILD)/liberty FIGURES=$(2)/block.$$corner.txt \
      sta -no_splash -threads $(THREADS) -exit scripts/model_check_block.tcl > $(2)/block.$$corner.log 2>&1; \
    grep -E '^(model_check|FAIL|unannotated)' $(2)/block.$$corner.log; \
  done

# HANDOFF_DIR EXCEPTIONS BLOCK_DIR OUT_DIR: the models' figures in the top of BLOCK_DIR, and their comparison
# with the block's; exit status 0 only when every pin agrees
model_side_cmd = mkdir -p $(4) && rm -f $(4)/model.* && \
  for corner in $(MODEL_CORNERS); do \
    CORNER=$$corner HANDOFF=$(1) TOP=$(3)/top.v EXCEPTIONS=$(2) REFERENCE=$(3)/block.$$corner.reference \
      FIGURES=$(4)/model.$$corner.txt sta -no_splash -threads $(THREADS) -exit scripts/model_check.tcl \
      > $(4)/model.$$corner.log 2>&1; \
    grep -E '^(model_check|FAIL)' $(4)/model.$$corner.log; \
  done; \
  python3 scripts/model_check.py $(3) $(4)

model_check: timing_libs
	@$(call model_block_cmd,$(HANDOFF),$(MODEL_CHECK))
	@$(call model_side_cmd,$(HANDOFF),$(HANDOFF)/$(DESIGN).model.sdc,$(MODEL_CHECK),$(MODEL_CHECK))

# the check must fail on the exceptions without their multicycle paths and on the exceptions without the
# derate of the block's cells, each time with setup misses at SS that the hand-off's own exceptions lack
MODEL_CHECK_CASE = $(MODEL_CHECK)/catches
MODEL_CHECK_BAD  = model_multicycle_removed model_derate_removed
model_check_catches: timing_libs
	@rm -rf $(MODEL_CHECK_CASE) && mkdir -p $(MODEL_CHECK_CASE)
	@$(call model_block_cmd,$(HANDOFF),$(MODEL_CHECK_CASE))
	@( $(call model_side_cmd,$(HANDOFF),$(HANDOFF)/$(DESIGN).model.sdc,$(MODEL_CHECK_CASE),$(MODEL_CHECK_CASE)/good) ) \
	  > $(MODEL_CHECK_CASE)/good.out 2>&1 || true
	@grep -E 'FAIL$$' $(MODEL_CHECK_CASE)/good.out | awk '{print $$1, $$2, $$3}' | sort > $(MODEL_CHECK_CASE)/good.fail || true
	@for case in $(MODEL_CHECK_BAD); do \
	  sed -E -f tests/cases/$$case.sed $(HANDOFF)/$(DESIGN).model.sdc > $(MODEL_CHECK_CASE)/$$case.sdc; \
	  if cmp -s $(HANDOFF)/$(DESIGN).model.sdc $(MODEL_CHECK_CASE)/$$case.sdc; then \
	    echo "tests/cases/$$case.sed changed nothing"; exit 1; fi; \
	  if ( $(call model_side_cmd,$(HANDOFF),$(MODEL_CHECK_CASE)/$$case.sdc,$(MODEL_CHECK_CASE),$(MODEL_CHECK_CASE)/$$case) ) \
	      > $(MODEL_CHECK_CASE)/$$case.out 2>&1; then \
	    echo "the model check passed $$case"; exit 1; fi; \
	  grep -E 'FAIL$$' $(MODEL_CHECK_CASE)/$$case.out | awk '{print $$1, $$2, $$3}' | sort > $(MODEL_CHECK_CASE)/$$case.fail; \
	  comm -13 $(MODEL_CHECK_CASE)/good.fail $(MODEL_CHECK_CASE)/$$case.fail > $(MODEL_CHECK_CASE)/$$case.new; \
	  if grep -q '^ss setup ' $(MODEL_CHECK_CASE)/$$case.new; then \
	    awk 'NR == FNR {new[$$1 " " $$2 " " $$3]; next} ($$1 " " $$2 " " $$3) in new' \
	      $(MODEL_CHECK_CASE)/$$case.new $(MODEL_CHECK_CASE)/$$case.out; \
	    echo "the model check caught $$case"; \
	  else \
	    echo "the model check failed $$case, but with no new setup miss at SS"; exit 1; \
	  fi; \
	done

# bump feed points of the drop analysis, from the routed layout
power_sources: $(FINAL_DB)
	python3 scripts/power_sources.py $(BUILD)/final/$(DESIGN).def signoff/power_sources.toml

# every check of a landing
ci:
	bash scripts/ci.sh

include tools/checks.mk
include tools/measure.mk
include flow/backend.mk

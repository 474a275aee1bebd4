BACKEND_SETUP = flow/settings.tcl flow/backend.tcl tools/layout.tcl
CTS_DB        = $(BUILD)/cts/$(DESIGN).odb
ROUTED_DB     = $(BUILD)/route/$(DESIGN).odb
ECO_DB        = $(BUILD)/eco/$(DESIGN).odb
FINAL_DB      = $(BUILD)/final/$(DESIGN).odb
FINAL_GDS     = $(BUILD)/final/$(DESIGN).gds
VIEW_CORNERS  = ss tt ff
VIEWS         = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/$(DESIGN).$(corner).lib)
EXTRACT_SPEF  = $(BUILD)/extract/$(DESIGN).spef
HANDOFF_MODES = func shift
HANDOFF_SDC   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/$(DESIGN).$(mode).$(corner).sdc))
OPENROAD      = openroad -no_splash -threads $(THREADS) -exit

.PHONY: cts cts_catches cts_trunk_catches cts_macro_paths route eco final views extract handoff_sdc

$(eval $(call content_stamp,cts,$(BACKEND_SETUP) flow/cts.tcl flow/scan_restitch.tcl flow/scan_domains.tcl flow/hold.tcl scripts/clock_report.tcl scripts/measure_setup.tcl $(SDC_FUNC) $(SDC_SHIFT),$(PLACED) $(TIMING_LIBS)))
$(eval $(call content_stamp,route,$(BACKEND_SETUP) flow/route.tcl flow/hold.tcl flow/detail_route.tcl $(SDC_FUNC) $(SDC_SHIFT),$(CTS_DB) $(TIMING_LIBS)))
$(eval $(call content_stamp,eco,$(BACKEND_SETUP) flow/eco.tcl $(SDC_FUNC) $(SDC_SHIFT),$(ROUTED_DB) $(TIMING_LIBS)))
$(eval $(call content_stamp,final,$(BACKEND_SETUP) flow/final.tcl flow/gds_merge.py $(SDC_FUNC),$(ECO_DB) $(TIMING_LIBS)))
$(eval $(call content_stamp,views,$(BACKEND_SETUP) flow/views.tcl $(SDC_FUNC),$(FINAL_DB) $(EXTRACT_SPEF) $(TIMING_LIBS)))
$(eval $(call content_stamp,extract,flow/handoff_extract.tcl,$(FINAL_DB)))
$(eval $(call content_stamp,handoff_sdc,flow/handoff_sdc.tcl $(SDC_FUNC) $(SDC_SHIFT) $(wildcard constraints/*.tcl),$(EXTRACT_SPEF) $(TIMING_LIBS)))

# clock report of a clock tree database in DIR, at SS and FF on the wires of a global route
# Every sink of core_clk counts, macro clock pins included. The command fails over the limits of core_clk
# insertion and skew, or where a corner gives no report.
cts_clock_report = status=0; \
  for corner in ss ff; do \
    rm -f $(1)/clock_report_$$corner.txt; \
    MODE=func CORNER=$$corner DEF=$(1)/$(DESIGN).def SPEF= WIRES=global_route REPORT=$(1)/clock_report_$$corner.txt \
      $(call pnr_cmd,scripts/clock_report.tcl,$(1)/clock_report_$$corner.log) > /dev/null 2>&1; \
    if ! grep -q '^RESULT' $(1)/clock_report_$$corner.txt 2>/dev/null; then \
      echo "FAIL clock report $$corner: no report, see $(1)/clock_report_$$corner.log"; status=1; continue; fi; \
    grep -E '^(core_clk +(every sink|registers|macro)|cfg_clk +registers|fwd_clk +registers|FAIL)' \
      $(1)/clock_report_$$corner.txt | sed "s/^/$$corner /"; \
    if grep -qE '^FAIL core_clk (register )?(insertion|skew):' $(1)/clock_report_$$corner.txt; then status=1; fi; \
  done; \
  exit $$status

# clock trees and setup repair, hold repair at the slow corner and then at both, each in both modes, then the
# clock report
# A database over the core_clk limits is removed, so that routing cannot start from it.
cts: $(CTS_DB)
$(CTS_DB): $(STAMPS)/cts.sum
	@mkdir -p $(@D)
	$(call pnr_cmd,flow/cts.tcl,$(@D)/cts.log) > /dev/null || (tail -20 $(@D)/cts.log; exit 1)
	STAGE=cts CORNERS=ss $(call pnr_cmd,flow/hold.tcl,$(@D)/hold_ss.log) > /dev/null || (tail -20 $(@D)/hold_ss.log; exit 1)
	STAGE=cts CORNERS="ss ff" $(call pnr_cmd,flow/hold.tcl,$(@D)/hold_ss_ff.log) > /dev/null || (tail -20 $(@D)/hold_ss_ff.log; exit 1)
	@grep -E '^cts_repaired (core|cfg|fwd)_clk' $(@D)/hold_ss_ff.log
	@( $(call cts_clock_report,$(@D)) ) || { rm -f $@; echo "cts: clock report failed, $@ removed"; exit 1; }

# The clock tree stage with one macro clock gate left on the tree builder's own branch must fail the clock
# report on that gate's macro pin. It runs from the same placed database into a folder of its own and stops
# after the tree. The tree builder balances that branch against the registers (grid bank 4's pin at 326.6 ps
# at SS among registers at 304.4 to 337.3 ps, run cts-4), so the report passes it and this target fails.
CTS_CATCH = $(BUILD)/cts_catches
cts_catches: $(PLACED)
	@rm -rf $(CTS_CATCH) && mkdir -p $(CTS_CATCH)
	@CTS_DIR=$(CTS_CATCH) CTS_STOP=tree CTS_EDITS=tests/cases/cts_macro_gate_on_tree.tcl \
	  $(call pnr_cmd,flow/cts.tcl,$(CTS_CATCH)/cts.log) > /dev/null || (tail -20 $(CTS_CATCH)/cts.log; exit 1)
	@pin=$$(sed -n "s/^edits: macro pin \(.*\) left on the builder's branch$$/\1/p" $(CTS_CATCH)/cts.log); \
	test -n "$$pin" || { echo "the case names no macro pin, see $(CTS_CATCH)/cts.log"; exit 1; }; \
	if ( $(call cts_clock_report,$(CTS_CATCH)) ) > $(CTS_CATCH)/clock_report.out 2>&1; then \
	  cat $(CTS_CATCH)/clock_report.out; echo "the clock report passed $$pin on the tree builder's branch"; exit 1; fi; \
	grep -E '^(ss|ff) FAIL' $(CTS_CATCH)/clock_report.out; \
	if ! grep -E '^(ss|ff) FAIL core_clk (insertion|skew):' $(CTS_CATCH)/clock_report.out | grep -qF "$$pin"; then \
	  echo "the clock report failed, but on no figure set by $$pin"; exit 1; fi; \
	echo "the clock report rejected $$pin on the tree builder's branch"

# The report on the clock tree database must fail on grid bank 4's gate moved from its leaf's parent net to a
# trunk net, and name that gate's macro pin.
CTS_TRUNK_CATCH = $(BUILD)/cts_trunk_catches
cts_trunk_catches: $(CTS_DB)
	@rm -rf $(CTS_TRUNK_CATCH) && mkdir -p $(CTS_TRUNK_CATCH)
	@ln -s $(abspath $(BUILD))/cts/$(DESIGN).def $(CTS_TRUNK_CATCH)/$(DESIGN).def
	@if ( export MEASURE_EDITS=tests/cases/cts_macro_gate_on_trunk.tcl; $(call cts_clock_report,$(CTS_TRUNK_CATCH)) ) \
	    > $(CTS_TRUNK_CATCH)/clock_report.out 2>&1; then \
	  echo "the clock report passed a macro gate on a trunk net"; exit 1; fi
	@grep -E '^(ss|ff) FAIL' $(CTS_TRUNK_CATCH)/clock_report.out
	@grep -E '^(ss|ff) FAIL core_clk skew:' $(CTS_TRUNK_CATCH)/clock_report.out | \
	  grep -qF 'u_grid_memory.g_bank[4].u_sram.u_macro/clk'
	@echo "the clock report rejected grid bank 4's gate on a trunk net"

# each macro gate's enable at the gate's clock pin, every path into and out of each macro and the worst path
# of each clock, in the functional mode on the clock tree database with a global route's wires, setup at SS
# and hold at FF; a negative slack at a gate or a macro fails
cts_macro_paths: $(CTS_DB)
	@status=0; \
	for corner in ss ff; do \
	  MODE=func CORNER=$$corner DEF=$(BUILD)/cts/$(DESIGN).def SPEF= WIRES=global_route \
	    REPORT=$(BUILD)/cts/macro_paths_$$corner.txt \
	    $(call pnr_cmd,scripts/macro_paths.tcl,$(BUILD)/cts/macro_paths_$$corner.log) > /dev/null 2>&1 || status=1; \
	  if test -s $(BUILD)/cts/macro_paths_$$corner.txt; then cat $(BUILD)/cts/macro_paths_$$corner.txt; \
	  else echo "FAIL macro paths $$corner: no report"; status=1; fi; \
	done; exit $$status

# global route and setup repair on its wires, hold repair at the slow corner and then at both, each in both
# modes, then detailed route
route: $(ROUTED_DB)
$(ROUTED_DB): $(STAMPS)/route.sum
	@mkdir -p $(@D)
	$(call pnr_cmd,flow/route.tcl,$(@D)/route.log) > /dev/null || (tail -20 $(@D)/route.log; exit 1)
	STAGE=route CORNERS=ss $(call pnr_cmd,flow/hold.tcl,$(@D)/hold_ss.log) > /dev/null || (tail -20 $(@D)/hold_ss.log; exit 1)
	STAGE=route CORNERS="ss ff" $(call pnr_cmd,flow/hold.tcl,$(@D)/hold_ss_ff.log) > /dev/null || (tail -20 $(@D)/hold_ss_ff.log; exit 1)
	$(call pnr_cmd,flow/detail_route.tcl,$(@D)/detail_route.log) > /dev/null || (tail -20 $(@D)/detail_route.log; exit 1)
	@grep -E 'GRT-9011|DRT-9910|^detailed_route (core|cfg|fwd)_clk' $(@D)/detail_route.log || true

# repair rounds on extracted wires of the routed design in both modes, at the slow corner and then at both
eco: $(ECO_DB)
$(ECO_DB): $(STAMPS)/eco.sum
	@mkdir -p $(@D)
	CORNERS=ss $(call pnr_cmd,flow/eco.tcl,$(@D)/eco_ss.log) > /dev/null || (tail -20 $(@D)/eco_ss.log; exit 1)
	CORNERS="ss ff" ECO_INPUT=eco $(call pnr_cmd,flow/eco.tcl,$(@D)/eco.log) > /dev/null || (tail -20 $(@D)/eco.log; exit 1)

# fill, checks, layout, netlist, parasitics, and the GDS with the kit's cells
final: $(FINAL_GDS)
$(FINAL_DB): $(STAMPS)/final.sum
	@mkdir -p $(@D)
	$(call pnr_cmd,flow/final.tcl,$(@D)/final.log) > /dev/null || (tail -20 $(@D)/final.log; exit 1)
$(FINAL_GDS): $(FINAL_DB)
	python3 flow/gds_merge.py $(PLATFORM_DIR) $(BUILD)/final/$(DESIGN).def $@ > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)

# timing models and the abstract, one corner a session, with each corner's timing and clocks alone, on the
# parasitics of the hand-off
views: $(VIEWS)
$(VIEWS) &: $(STAMPS)/views.sum
	for corner in $(VIEW_CORNERS); do \
	  CORNERS=$$corner $(call pnr_cmd,flow/views.tcl,$(BUILD)/final/views_$$corner.log) > /dev/null || exit 1; \
	  grep -E "^views (core|cfg|fwd)_clk $$corner" $(BUILD)/final/views_$$corner.log; \
	done

# parasitics for the hand-off, one file for every corner
# The router's own extraction gives the vias no resistance, and its hold slack at the fast corner was 4 ps
# away from the sign-off's, so the open extractor with the kit's cut resistance makes these.
extract: $(EXTRACT_SPEF)
$(EXTRACT_SPEF): $(STAMPS)/extract.sum
	@mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/extract.log flow/handoff_extract.tcl > /dev/null || (tail -20 $(@D)/extract.log; exit 1)

# constraints of each mode and corner as resolved on the routed layout, one session each, side by side
# The open timer picks the same register nearest the mean clock arrival as the sign-off does; the router's
# timer averaged the rising-edge registers only and moved the scan shift setup slack by 4 ps (run handoff-1).
handoff_sdc: $(HANDOFF_SDC)
$(HANDOFF_SDC) &: $(STAMPS)/handoff_sdc.sum
	status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(VIEW_CORNERS); do \
	  MODE=$$mode CORNER=$$corner openroad -no_splash -threads 2 -exit \
	    -log $(BUILD)/final/handoff_sdc_$${mode}_$$corner.log flow/handoff_sdc.tcl > /dev/null & \
	done; done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for mode in $(HANDOFF_MODES); do for corner in $(VIEW_CORNERS); do \
	  log=$(BUILD)/final/handoff_sdc_$${mode}_$$corner.log; \
	  grep "^handoff_sdc $$mode $$corner" $$log || { tail -20 $$log; status=1; }; \
	done; done; \
	exit $$status

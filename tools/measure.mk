# project measurements that sign-off does not make
# The inputs are make variables. MEASURE_STAGE=route or final takes that stage's DEF and netlist. The final
# layout is timed on the parasitics of the sign-off's extractor (make extract: the open extractor with the kit's
# cut resistance, one file for every corner), the route stage on its own where it wrote them; CORNER in
# MEASURE_SPEF stands for ss, tt or ff. Without parasitics the wires are estimated from the placement.
MEASURE_STAGE   ?= place
MEASURE_DEF     ?= $(BUILD)/$(MEASURE_STAGE)/$(DESIGN).def
MEASURE_NETLIST ?= $(BUILD)/$(MEASURE_STAGE)/$(DESIGN).v
MEASURE_SPEF    ?= $(if $(filter final,$(MEASURE_STAGE)),$(EXTRACT_SPEF),$(if $(wildcard $(BUILD)/$(MEASURE_STAGE)/$(DESIGN).ss.spef),$(BUILD)/$(MEASURE_STAGE)/$(DESIGN).CORNER.spef))
MEASURE_DIR      = $(BUILD)/measure
MEASURE_CORNERS  = ss ff
SLEW_CORNERS     = ss tt ff
SCAN_SEED       ?= 1

.PHONY: measure measure_catches scan_sim scan_sim_catches clock_report clock_report_catches \
        gray_spread gray_spread_catches lane_margin lane_margin_catches clock_slew clock_slew_catches \
        clock_slew_macro_catches clock_report_macro_catches shift_endpoints shift_endpoints_catches \
        scan_enable scan_enable_catches hold_cells hold_cells_catches hold_gap

measure: scan_sim clock_report gray_spread lane_margin clock_slew shift_endpoints scan_enable hold_cells
measure_catches: scan_sim_catches clock_report_catches clock_report_macro_catches gray_spread_catches \
                 lane_margin_catches clock_slew_catches clock_slew_macro_catches shift_endpoints_catches \
                 scan_enable_catches hold_cells_catches

# scan shift and load-capture-unload through every chain
# The kit's models exist for RVT only, so the simulated copy of the netlist names every cell by its RVT twin,
# which has the same function.
SCAN_SIM = poppy sim -nospecify --threads $(THREADS) --seed $(SCAN_SEED)
STDCELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODELS = $(abspath tb/models/fakeram7_256x256.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v)

# NETLIST DIR: one shell command, exit status 0 only when the chains and the simulation pass
scan_sim_cmd = mkdir -p $(2) && rm -f $(2)/scan.log $(2)/chains.failed $(2)/chains.svh $(2)/netlist.v && \
  { tclsh scripts/scan_chains.tcl $(1) $(2) > $(2)/chains.log || touch $(2)/chains.failed; } && \
  cat $(2)/chains.log && test -s $(2)/chains.svh && \
  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(1) > $(2)/netlist.v && \
  printf '%s\n' $(STDCELL_MODELS) $(MACRO_MODELS) $(abspath $(2)/netlist.v tests/scan/scan_tb.sv) > $(2)/files.f && \
  { $(SCAN_SIM) +incdir+$(abspath $(2)) -f $(2)/files.f --top scan_tb > $(2)/scan.log 2>&1 || tail -20 $(2)/scan.log; } && \
  grep -E '^(PASS|FAIL|capture|SCAN)' $(2)/scan.log && \
  grep -q '^SCAN PASS' $(2)/scan.log && test ! -e $(2)/chains.failed

scan_sim:
	@$(call scan_sim_cmd,$(MEASURE_NETLIST),$(MEASURE_DIR)/scan)

# the lane capture registers with their edges swapped put falling-edge registers behind rising-edge ones
scan_sim_catches:
	@mkdir -p $(MEASURE_DIR)/catches
	@sed -E -f tests/cases/scan_edges_swapped.sed $(MEASURE_NETLIST) > $(MEASURE_DIR)/catches/edges_swapped.v
	@if ( $(call scan_sim_cmd,$(MEASURE_DIR)/catches/edges_swapped.v,$(MEASURE_DIR)/catches/scan) ) \
	    > $(MEASURE_DIR)/catches/scan.out 2>&1; then \
	  echo "scan_sim passed a netlist with misordered chains"; exit 1; fi
	@grep -E '^FAIL' $(MEASURE_DIR)/catches/scan.out | head -12
	@grep -q '^FAIL shift chain' $(MEASURE_DIR)/catches/scan.out
	@echo "scan_sim rejected the misordered chains"

# timing measurements, one laypnr session a corner and mode: SCRIPT MODES EDITS DIR [CORNERS]
measure_timing_cmd = mkdir -p $(4) && status=0 && \
  for mode in $(2); do for corner in $(or $(5),$(MEASURE_CORNERS)); do \
    name=$(basename $(notdir $(1)))_$${mode}_$${corner}; rm -f $(4)/$$name.txt; \
    MODE=$$mode CORNER=$$corner DEF=$(MEASURE_DEF) SPEF=$(subst CORNER,$$corner,$(MEASURE_SPEF)) \
      MEASURE_EDITS=$(3) REPORT=$(4)/$$name.txt \
      $(PNR) -log $(4)/$$name.log $(1) > /dev/null 2>&1 || status=1; \
    if test -s $(4)/$$name.txt; then echo "== $$name"; cat $(4)/$$name.txt; \
    else echo "FAIL $$name: no report, see $(4)/$$name.log"; status=1; fi; \
  done; done; exit $$status

# SCRIPT MODES EDITS PATTERN [CORNERS]: the script must fail on the edited design, with the pattern in its report
# Each edits file has its own folder, so that two catches of one script keep their reports apart.
measure_catches_cmd = dir=$(MEASURE_DIR)/catches/$(basename $(notdir $(3))) && mkdir -p $$dir && \
  if ( $(call measure_timing_cmd,$(1),$(2),$(3),$$dir,$(5)) ) > $$dir/$(notdir $(1)).out 2>&1; then \
    echo "$(notdir $(1)) passed a bad design"; exit 1; fi && \
  grep -E '$(4)' $$dir/$(notdir $(1)).out | head -12 && \
  echo "$(notdir $(1)) rejected the bad design"

# the timing sessions read the sequential cells that make timing_libs writes
clock_report clock_report_catches clock_report_macro_catches gray_spread gray_spread_catches lane_margin \
lane_margin_catches clock_slew clock_slew_catches clock_slew_macro_catches scan_enable scan_enable_catches \
hold_cells hold_cells_catches: $(TIMING_LIBS)

clock_report:
	@$(call measure_timing_cmd,scripts/clock_report.tcl,func,,$(MEASURE_DIR))

clock_report_catches:
	@$(call measure_catches_cmd,scripts/clock_report.tcl,func,tests/cases/clock_tree_unbuilt.tcl,FAIL.*(over the limit|SLVT))

# a grid macro clock pin 200 ps late
clock_report_macro_catches:
	@$(call measure_catches_cmd,scripts/clock_report.tcl,func,tests/cases/clock_macro_late.tcl,^FAIL core_clk (insertion|skew): .*over the limit)

gray_spread:
	@$(call measure_timing_cmd,scripts/gray_spread.tcl,func,,$(MEASURE_DIR))

gray_spread_catches:
	@$(call measure_catches_cmd,scripts/gray_spread.tcl,func,tests/cases/clock_tree_unbuilt.tcl,FAIL.*over the limit)

lane_margin:
	@$(call measure_timing_cmd,scripts/lane_margin.tcl,func,,$(MEASURE_DIR))

lane_margin_catches:
	@$(call measure_catches_cmd,scripts/lane_margin.tcl,func,tests/cases/clock_tree_unbuilt.tcl,FAIL.*misses the window)

clock_slew:
	@$(call measure_timing_cmd,scripts/clock_slew.tcl,func shift,,$(MEASURE_DIR),$(SLEW_CORNERS))

clock_slew_catches:
	@$(call measure_catches_cmd,scripts/clock_slew.tcl,func shift,tests/cases/clock_slew_limited.tcl,FAIL.*over the limit,$(SLEW_CORNERS))

# the unsized gate of the memory wrapper alone on a grid macro's clock pin
clock_slew_macro_catches:
	@$(call measure_catches_cmd,scripts/clock_slew.tcl,func shift,tests/cases/clock_slew_macro_gate.tcl,^over .* u_grid_memory\.g_bank\[0\]\.u_sram\.u_macro/clk$$,$(SLEW_CORNERS))

scan_enable:
	@$(call measure_timing_cmd,scripts/scan_enable.tcl,shift,,$(MEASURE_DIR))

# one scan register's scan enable pin off the tree
scan_enable_catches:
	@$(call measure_catches_cmd,scripts/scan_enable.tcl,shift,tests/cases/scan_enable_detached.tcl,^FAIL scan enable .*reaches)

# scan shift endpoints of the final layout, the flow's session against the sign-off's libraries, at SS and FF:
# CORNERS DIR [SEQ_LIBERTY of the sign-off side]
shift_endpoints_cmd = mkdir -p $(2) && status=0 && \
  for corner in $(1); do \
    rm -f $(2)/shift_endpoints_*_$$corner.tsv; \
    SIDE=flow CORNER=$$corner THREADS=2 SPEF=$(EXTRACT_SPEF) REPORT=$(2)/shift_endpoints_flow_$$corner.tsv \
      laypnr -threads 2 -no_splash -exit -log $(2)/shift_endpoints_flow_$$corner.log scripts/shift_endpoints.tcl \
      > /dev/null 2>&1 & \
    SIDE=signoff CORNER=$$corner THREADS=2 SPEF=$(EXTRACT_SPEF) $(if $(3),SEQ_LIBERTY=$(3)) \
      REPORT=$(2)/shift_endpoints_signoff_$$corner.tsv \
      openroad -threads 2 -no_splash -exit -log $(2)/shift_endpoints_signoff_$$corner.log scripts/shift_endpoints.tcl \
      > /dev/null 2>&1 & \
  done; wait; \
  for corner in $(1); do \
    python3 scripts/shift_endpoints.py $$corner $(2)/shift_endpoints_flow_$$corner.tsv \
      $(2)/shift_endpoints_signoff_$$corner.tsv > $(2)/shift_endpoints_$$corner.txt 2>&1 || status=1; \
    cat $(2)/shift_endpoints_$$corner.txt; \
  done; exit $$status

shift_endpoints: $(TIMING_LIBS) $(EXTRACT_SPEF)
	@$(call shift_endpoints_cmd,ss ff,$(MEASURE_DIR))

# the sign-off side on the kit's own sequential files, whose clock gates stop the clock in shift, must fail
shift_endpoints_catches: $(TIMING_LIBS) $(EXTRACT_SPEF)
	@if ( $(call shift_endpoints_cmd,ff,$(MEASURE_DIR)/catches/shift_endpoints,$(PLATFORM_DIR)/lib/NLDM) ) \
	    > $(MEASURE_DIR)/catches/shift_endpoints.out 2>&1; then \
	  echo "shift_endpoints passed the kit's sequential files"; exit 1; fi
	@grep -E '^FAIL' $(MEASURE_DIR)/catches/shift_endpoints.out | head -12
	@grep -q '^FAIL shift endpoints ff: hold fwd_clk D' $(MEASURE_DIR)/catches/shift_endpoints.out
	@echo "shift_endpoints rejected the kit's sequential files"

# hold cells by the end that each serves, in both modes at SS and FF: EDITS DIR
hold_cells_cmd = ( $(call measure_timing_cmd,scripts/hold_cells.tcl,func shift,$(1),$(2)) ) && \
  { python3 scripts/hold_cells.py $(2)/hold_cells_*.tsv > $(2)/hold_cells.txt; status=$$?; \
    cat $(2)/hold_cells.txt; exit $$status; }

hold_cells:
	@rm -f $(MEASURE_DIR)/hold_cells/hold_cells_*.tsv
	@$(call hold_cells_cmd,,$(MEASURE_DIR)/hold_cells)

# a hold buffer that drives nothing
hold_cells_catches:
	@rm -rf $(MEASURE_DIR)/catches/hold_cells && mkdir -p $(MEASURE_DIR)/catches
	@if ( $(call hold_cells_cmd,tests/cases/hold_cell_unserved.tcl,$(MEASURE_DIR)/catches/hold_cells) ) \
	    > $(MEASURE_DIR)/catches/hold_cells.out 2>&1; then \
	  echo "hold_cells passed a hold buffer that serves no end"; exit 1; fi
	@grep -E '^FAIL' $(MEASURE_DIR)/catches/hold_cells.out | head -4
	@grep -q '^FAIL hold cells: hold_unserved is not classified' $(MEASURE_DIR)/catches/hold_cells.out
	@echo "hold_cells rejected a hold buffer that serves no end"

# hold slack of the final layout's ends as each repair stage's wires read it against the sign-off's, at SS and
# FF in both modes; the stages' hold margins are set from it
hold_gap: $(TIMING_LIBS) $(EXTRACT_SPEF)
	@mkdir -p $(MEASURE_DIR)/hold_gap && rm -f $(MEASURE_DIR)/hold_gap/*.tsv
	@SIDE=flow THREADS=4 REPORT=$(MEASURE_DIR)/hold_gap/flow.tsv \
	  laypnr -threads 4 -no_splash -exit -log $(MEASURE_DIR)/hold_gap/flow.log scripts/hold_gap.tcl > /dev/null 2>&1 & \
	for mode in func shift; do for corner in ss ff; do \
	  SIDE=signoff MODE=$$mode CORNER=$$corner SPEF=$(EXTRACT_SPEF) REPORT=$(MEASURE_DIR)/hold_gap/signoff_$${mode}_$$corner.tsv \
	    openroad -threads 1 -no_splash -exit -log $(MEASURE_DIR)/hold_gap/signoff_$${mode}_$$corner.log \
	    scripts/hold_gap.tcl > /dev/null 2>&1 & \
	done; done; wait; \
	python3 scripts/hold_gap.py $(MEASURE_DIR)/hold_gap/flow.tsv $(MEASURE_DIR)/hold_gap/signoff_*.tsv

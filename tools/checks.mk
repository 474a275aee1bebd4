# four-state simulation of the RTL with no unknown control output after reset
SIM4 = poppy sim

XCHECK_FILES = $(abspath $(sort $(wildcard rtl/*.sv)) $(wildcard tb/models/*.v) tests/xcheck/xcheck_tb.sv)

xcheck:
	@mkdir -p $(BUILD)/xcheck
	@printf '%s\n' $(XCHECK_FILES) > $(BUILD)/xcheck/files.f
	$(SIM4) -f $(BUILD)/xcheck/files.f --top xcheck_tb > $(BUILD)/xcheck/xcheck.log 2>&1 || (tail -20 $(BUILD)/xcheck/xcheck.log; exit 1)
	@grep -q '^XCHECK PASS' $(BUILD)/xcheck/xcheck.log || (tail -20 $(BUILD)/xcheck/xcheck.log; exit 1)
	@echo "xcheck: no unknown control output"

# placed netlist, scan stitched, against the RTL in functional mode
PLACED_NET = $(BUILD)/place/$(DESIGN).v

equivalence_placed: $(PLACED)
	rm -rf $(BUILD)/eqcheck_placed && mkdir -p $(BUILD)/eqcheck_placed/in
	python3 scripts/drop_output.py $(PLACED_NET) scan_out $(BUILD)/eqcheck_placed/in/net.v
	cp -r $(BUILD)/synth/stages $(BUILD)/eqcheck_placed/in/stages
	$(SYNTH) ref --top $(DESIGN) --threads $(THREADS) --remove-port scan_out \
	  --lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
	  --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	  --lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
	  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
	  -o $(BUILD)/eqcheck_placed/in/ref.v $(RTL) > $(BUILD)/eqcheck_placed/ref.log 2>&1
	(cat tools/eqcheck.yaml; echo "constants: {scan_en: 0, test_mode: 0}") > $(BUILD)/eqcheck_placed/job.yaml
	$(call eqcheck_cmd,$$(realpath $(BUILD)/eqcheck_placed))

# the same four-state check on a layout netlist, with the kit's cell models
XCHECK_NETLIST ?= $(BUILD)/place/$(DESIGN).v

xcheck_netlist:
	@mkdir -p $(BUILD)/xcheck_netlist
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(XCHECK_NETLIST) > $(BUILD)/xcheck_netlist/netlist.v
	@printf '%s\n' $(STDCELL_MODELS) $(MACRO_MODELS) $(abspath $(BUILD)/xcheck_netlist/netlist.v tests/xcheck/xcheck_tb.sv) > $(BUILD)/xcheck_netlist/files.f
	$(SIM4) -nospecify --threads $(THREADS) -f $(BUILD)/xcheck_netlist/files.f --top xcheck_tb > $(BUILD)/xcheck_netlist/xcheck.log 2>&1 || (tail -20 $(BUILD)/xcheck_netlist/xcheck.log; exit 1)
	@grep -q '^XCHECK PASS' $(BUILD)/xcheck_netlist/xcheck.log || (tail -20 $(BUILD)/xcheck_netlist/xcheck.log; exit 1)
	@echo "xcheck_netlist: no unknown control output"

# synthesized netlist against the RTL
equivalence: $(SYNTH_NET)
	rm -rf $(BUILD)/eqcheck && mkdir -p $(BUILD)/eqcheck/in
	cp $(SYNTH_NET) $(BUILD)/eqcheck/in/net.v
	cp -r $(BUILD)/synth/stages $(BUILD)/eqcheck/in/stages
	$(call ref_cmd,$(DESIGN),$(BUILD)/eqcheck/in/ref.v,$(RTL)) > $(BUILD)/eqcheck/ref.log 2>&1
	cp tools/eqcheck.yaml $(BUILD)/eqcheck/job.yaml
	$(call eqcheck_cmd,$$(realpath $(BUILD)/eqcheck))

# the bench's runs in the four-state simulator, on the RTL and bench that BENCH4_FILES lists, one run a plusarg
# A run passes only with BENCH PASS in its log and exit status 0.
BENCH4_RUNS  = workload core_reset cfg_reset,strobe_timing fwd_reset resets_together reset_phase cplane_errors backpressure \
               fwd_stop relock registers,arrival_order queue_reuse,arrival_window
BENCH4_FILES ?= $(abspath $(sort $(wildcard rtl/*.sv)) $(wildcard tb/models/*.v) tb/fhc_model.sv tb/fhc_slice_tb.sv)
BENCH4_DIR   ?= $(BUILD)/bench_four_state

bench_four_state:
	@mkdir -p $(BENCH4_DIR) && rm -f $(BENCH4_DIR)/*.log
	@printf '%s\n' $(BENCH4_FILES) > $(BENCH4_DIR)/files.f
	@status=0; \
	for run in $(BENCH4_RUNS); do \
	  $(SIM4) --timescale 1ns/1ps -f $(BENCH4_DIR)/files.f --top fhc_slice_tb +test=$$run > $(BENCH4_DIR)/$$run.log 2>&1 \
	    && grep -q '^BENCH PASS' $(BENCH4_DIR)/$$run.log \
	    && echo "bench_four_state $$run: BENCH PASS" \
	    || { echo "bench_four_state $$run: FAIL, see $(BENCH4_DIR)/$$run.log"; grep -m3 -E 'ERROR|FAIL|rror' $(BENCH4_DIR)/$$run.log; status=1; }; \
	done; exit $$status

# one run of the bench, the workload unless ACTIVITY_TEST names another, with the macro clock activity monitor as
# a second top, on the design and bench that ACTIVITY_FILES lists; ACTIVITY_VIEW=netlist for a layout netlist
# with the kit's cell models
# A run passes only with BENCH PASS and ACTIVITY PASS in its log and exit status 0.
ACTIVITY_VIEW    ?= rtl
ACTIVITY_DIR     ?= $(BUILD)/macro_activity
ACTIVITY_TIMEOUT ?= 900
ACTIVITY_TEST    ?= workload
ACTIVITY_SIM      = poppy sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps \
                    $(if $(filter netlist,$(ACTIVITY_VIEW)),-nospecify +define+ACTIVITY_NETLIST)

.PHONY: macro_activity
macro_activity:
	@test -n "$(ACTIVITY_FILES)" || { echo "macro_activity: no ACTIVITY_FILES"; exit 1; }
	@test -s $(ACTIVITY_DIR)/pins.svh || { echo "macro_activity: no pins.svh in $(ACTIVITY_DIR)"; exit 1; }
	@mkdir -p $(ACTIVITY_DIR) && rm -f $(ACTIVITY_DIR)/activity.log
	@printf '%s\n' $(ACTIVITY_FILES) > $(ACTIVITY_DIR)/files.f
	@status=0; \
	timeout $(ACTIVITY_TIMEOUT) $(ACTIVITY_SIM) +incdir+$(abspath $(ACTIVITY_DIR)) -f $(ACTIVITY_DIR)/files.f \
	  --top fhc_slice_tb --top macro_activity +test=$(ACTIVITY_TEST) > $(ACTIVITY_DIR)/activity.log 2>&1 || status=1; \
	grep -E '^(BENCH|ERROR [0-9])' $(ACTIVITY_DIR)/activity.log; \
	if grep -q '^activity:' $(ACTIVITY_DIR)/activity.log; then \
	  sed -n -E '/^activity:/,/ACTIVITY (PASS|FAIL)/p' $(ACTIVITY_DIR)/activity.log; \
	else \
	  tail -20 $(ACTIVITY_DIR)/activity.log; status=1; \
	fi; \
	grep -q '^BENCH PASS' $(ACTIVITY_DIR)/activity.log || status=1; \
	grep -q '^ACTIVITY PASS' $(ACTIVITY_DIR)/activity.log || status=1; \
	exit $$status

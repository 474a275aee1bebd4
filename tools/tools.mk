# tool commands for the Makefile; only this folder names the tools

SYNTH   = gatesyn
PNR     = laypnr -threads $(THREADS) -no_splash -exit
EQCHECK = eqcheck

# synthesis: TOP OUT_DIR SDC SOURCES..; the second form names cells by unit
synth_cmd = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4)
synth_units_cmd = UNIT_NAMES=1 THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4)

# layout stage: SCRIPT LOG
pnr_cmd = $(PNR) -log $(2) $(1)

# router commands of the layout and measurement sessions, as procs
export LAYOUT_HOOKS = $(abspath tools/layout.tcl)

# reference of the RTL for the equivalence job: TOP OUT_FILE SOURCES..
ref_cmd = $(SYNTH) ref --top $(1) --threads $(THREADS) \
  --lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  --lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  -o $(2) $(3)

# equivalence job, run in its own folder: FOLDER
eqcheck_cmd = cd $(1) && $(EQCHECK) --config job.yaml

tool_versions = $(SYNTH) --version; laypnr --version; $(EQCHECK) --version

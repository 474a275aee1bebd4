# usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC SOURCES..
lassign $argv top out sdc
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# slow corner, RVT first so that registers and clock buffers are RVT
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}

# macros last, their views are in ns and pF
foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# scan-ready registers
# Only flip-flops with a scan twin (DFFHQN to SDFH, DFFLQN to SDFL) may be used, so the scan swap after the
# floorplan is a one-to-one change of master. The Q-output flops DFFHQx4 and DFFLQx4 have none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# For the cell count per unit, a second run keeps the path of each unit in the names of its cells; logic is
# still optimised across the units. The layout takes the plain flat netlist, whose names the constraints use.
set units [expr {[info exists ::env(UNIT_NAMES)] && $::env(UNIT_NAMES)}]
if {$units} {
  set_keep_hierarchy -all -across
} else {
  # each clock mux stays one cell group of its own, never copied or merged with other logic
  set_keep_hierarchy clock_mux
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# the clock roots keep their names, which the constraints use
set_dont_touch [get_nets {core_clk_root cfg_clk_root fwd_clk_root}]

if {$units} {
  synthesize
  write_netlist -flat -paths $out/$top.units.v
} else {
  file mkdir $out/stages
  synthesize -stages $out/stages
  report_results
  write_netlist -flat -paths $out/$top.v
}

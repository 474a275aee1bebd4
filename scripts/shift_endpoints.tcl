# endpoints that scan shift times at one corner, on the final layout and the sign-off extractor's parasitics
# env SIDE flow: a session set up as the flow's repair sessions are (flow/backend.tcl, both modes, the router's
# timer, constraints read again on the wires), which also writes the functional clock of every register
# env SIDE signoff: the open timer with the sign-off's libraries and the shift constraints alone
# Each timed end is written once for setup and once for hold, with its slack in ps.
set side $::env(SIDE)
set corner $::env(CORNER)
set report [open $::env(REPORT) w]

if {$side eq "flow"} {
  set ::env(CORNERS) $corner
  source flow/backend.tcl
  read_db $build/final/$design.odb
  set ::clock_tree_built 1
  read_sdc constraints/$design.func.sdc
  set_propagated_clock [all_clocks]
  add_shift_mode
  read_spef $::env(SPEF)
  read_constraints_on_wires

  # functional clock of each register, macro and clock gate
  set_mode func
  set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"]
  foreach pin [concat [all_registers -clock_pins] $gate_pins] {
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    puts $report "domain\t[get_full_name [get_cells -of_objects $pin]]\t[join $clocks ,]"
  }
  set_mode shift
  set scene_option [list -scenes shift_$corner]
} else {
  set platform $::env(PLATFORM_DIR)
  set kit [string toupper $corner]
  set seq_dir [expr {[info exists ::env(SEQ_LIBERTY)] ? $::env(SEQ_LIBERTY) : "$::env(BUILD)/liberty"}]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  set macro_masters {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64}
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                        OA_${vt}_${kit}_nldm_211120.lib.gz SIMPLE_${vt}_${kit}_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
    read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_def $::env(BUILD)/final/$::env(DESIGN).def
  set ::clock_tree_built 1
  read_sdc constraints/$::env(DESIGN).shift.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set scene_option {}
}

# one path to each end, setup and hold
foreach delay {max min} {
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 {*}$scene_option] {
    puts $report [format "end\t%s\t%s\t%.1f\t%s\t%s" $delay [$path_end check_role] [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
  }
}
puts $report "complete"
close $report

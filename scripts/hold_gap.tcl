# hold slack of every timed end of the final layout as each repair stage reads it, and as the sign-off reads it
# env SIDE flow: the flow's sessions (flow/backend.tcl, both modes at SS and FF), with wires estimated from the
# placement as at the clock tree stage, from a global route as at the route stage, and from the router's
# extraction as at the repair stage
# env SIDE signoff: the open timer with the sign-off's libraries and parasitics, one mode and corner (env MODE,
# CORNER)
# Each line gives the estimate, the scene, the end and its hold slack in ps.
set side $::env(SIDE)
set report [open $::env(REPORT) w]

proc write_ends {estimate scenes} {
  foreach scene $scenes {
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
                        {*}[expr {$scene eq "" ? "" : "-scenes $scene"}]] {
      puts $::report [format "%s\t%s\t%s\t%.2f" $estimate [expr {$scene eq "" ? $::scene_name : $scene}] \
        [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    }
  }
}

if {$side eq "flow"} {
  source flow/backend.tcl
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
  read_db $build/$stage/$design.odb
  set ::clock_tree_built 1
  read_sdc constraints/$design.func.sdc
  set_propagated_clock [all_clocks]
  add_shift_mode
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set scenes [lmap scene [sta::scenes] {$scene name}]

  estimate_parasitics -placement
  read_constraints_on_wires
  write_ends placement $scenes

  global_route
  estimate_parasitics -global_routing
  read_constraints_on_wires
  write_ends global_route $scenes

  if {$stage ne "cts"} {
    extract_for_timing
    read_constraints_on_wires
    write_ends extraction $scenes
  }
} else {
  set platform $::env(PLATFORM_DIR)
  set corner $::env(CORNER)
  set mode $::env(MODE)
  set kit [string toupper $corner]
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
    read_liberty $::env(BUILD)/liberty/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_def $::env(BUILD)/final/$::env(DESIGN).def
  set ::clock_tree_built 1
  read_sdc constraints/$::env(DESIGN).$mode.sdc
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_clk]
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set scene_name [expr {$mode eq "func" ? $corner : "shift_$corner"}]
  write_ends signoff {""}
}
puts $report "complete"
close $report

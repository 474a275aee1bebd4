source [file join [file dirname [info script]] backend.tcl]

# Hold repair in both modes at the corners of env CORNERS, on the clock tree database with wires estimated from
# the placement (env STAGE cts) or on the globally routed one (route). The repair counts each buffer at the fast
# corner's delay, so an end whose worst hold lies at the slow corner took about twice the delay that it lacked.
# In the scan constraints, which time the capture cycle as well as shift, the lane inputs and the lane FIFO
# crossings miss hold at SS by the OCV of two scan_clk branches:
# each lane input's rising-edge branch took eight buffers for a miss of 69 ps at SS and 31 ps at FF, which four
# mend (run cts-7). The make rules therefore run the slow corner alone first, and then both corners for what the
# fast corner still misses.
set stage $::env(STAGE)
set database [dict get [list cts $build/cts/$design.odb route $build/route/$design.global.odb] $stage]
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
proc estimate {} {
  if {$::stage eq "cts"} {
    estimate_parasitics -placement
  } else {
    global_route
    estimate_parasitics -global_routing
  }
}
estimate
read_constraints_on_wires
set label ${stage}_hold_[join $corners _]
report_corners ${label}_before

# Each session repairs hold to its margin and pads no end beyond it. The margin is the hold that the sign-off
# should read, 10 ps with both corners loaded (release 2.0.1 kept 9.6 ps at FF) and 36 ps in the slow corner's
# own session (35.5 ps at SS), plus the gap between this stage's wires and the sign-off's extraction. On release
# 2.0.1's final layout, over the ends within 30 ps of a hold miss at FF, the placement estimate read hold up to
# 5.1 ps better than the sign-off at the 99th percentile, and a global route up to 4.4 ps (run hold-1).
set hold_margin [expr {[llength $corners] > 1 ? 15 : 41}]

# hold cells for hold repair alone
# The kit's hold cells give 2.6 times the delay of a BUFx2 at 1.4 times its area. The repair would also take
# other buffers down to hold cells as a cheap delay: 1,081 port, repair and test enable buffers became HB1xp67,
# and three clock gates' test enable pins then saw 454 ps of slew at SS, over the limit of 320 ps (run hold-2,
# build 4). The other buffers are held while the repair runs.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    lappend held $inst
  }
}

# Gray buses on buffers
# A Gray bus takes its capture hold delay at FF within its 220 ps bound at SS. With a hold cell on it, bit 1 of
# lane 1's write pointer bus missed capture hold at FF by 6.1 ps with 18.3 ps of setup left at SS, less than any
# further cell takes there (build 8), so the buses' nets are held through the passes with hold cells and a pass
# with buffers alone repairs them, as in release 2.0.1.
set gray_nets {}
foreach pin [get_pins -hierarchical *u_fifo.u_*_sync.meta*/D] {
  if {![regexp {u_(write|read)_sync} [get_full_name $pin]]} {
    continue
  }
  set net [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm D] getNet]
  while {$net ne "NULL" && ![$net isDoNotTouch]} {
    lappend gray_nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net $gray_nets {
  $net setDoNotTouch 1
}

unset_dont_use {HB*xp67_ASAP7_75t_R}
repair_hold $hold_margin

# The first pass stops at the worst end that it cannot mend without taking setup slack that the other mode
# needs, and leaves the ends behind it. With its cells placed, a second pass takes those (run cts-6).
detailed_placement
estimate
repair_hold $hold_margin
set_dont_use {HB*xp67_ASAP7_75t_R}

foreach net $gray_nets {
  $net setDoNotTouch 0
}
detailed_placement
estimate
repair_hold $hold_margin
puts "Gray bus nets repaired with buffers: [llength $gray_nets]"

# lane capture registers centred in the window
# Without padding, a falling-edge capture register kept its input's delay on the setup side of the window,
# about 230 ps of setup against 30 ps of hold at SS (build 4). Each capture register whose setup inside the
# window at SS exceeds its hold there gets the hold cell whose delay is nearest half the difference, if that
# brings the two closer, one a pass. The delays are those that the cells took at SS in front of a capture
# register, about 1.45 times their Liberty figure at a light load (build 5).
proc lane_slack {pin side} {
  set path [lindex [find_timing_paths -path_delay $side -to $pin -scenes ss] 0]
  expr {$path eq "" ? "" : [get_property $path slack]}
}
if {$stage eq "cts"} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set lane_cells {HB4xp67_ASAP7_75t_R 100.0 HB3xp67_ASAP7_75t_R 78.0 HB2xp67_ASAP7_75t_R 55.0 HB1xp67_ASAP7_75t_R 35.0}
  set lane_added 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set added 0
    foreach pin [get_pins -hierarchical *u_capture.*/D] {
      if {![regexp {u_capture\.(rise|fall)_} [get_full_name $pin]]} {
        continue
      }
      set setup [lane_slack $pin max]
      set hold [lane_slack $pin min]
      if {$setup eq "" || $hold eq ""} {
        continue
      }
      set half [expr {($setup - $hold) / 2.0}]
      set best ""
      foreach {cell delay} $lane_cells {
        if {$delay < 2.0 * $half && ($best eq "" || abs($delay - $half) < abs([lindex $best 1] - $half))} {
          set best [list $cell $delay]
        }
      }
      if {$best ne ""} {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        insert_buffer -buffer_cell [lindex $best 0] -load_pins $pin -buffer_name hold_lane -net_name hold_lane \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr added
      }
    }
    if {!$added} {
      break
    }
    incr lane_added $added
    detailed_placement
    estimate
  }
  puts "lane capture hold cells: $lane_added"
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# A hold buffer at the far end of a grid write data net puts a pin with a slew limit where only macro pins
# stood, and such a net's far end is over the limit at SS (run signoff-18: 334 ps at a buffer before grid
# bank 3's wd_in[85]), so the limits are repaired after hold.
repair_design -case_ports
detailed_placement
check_placement -verbose
estimate
report_corners ${label}_after
report_clock_trees ${stage}_repaired
report_design_area

if {$stage eq "cts"} {
  write_db $build/cts/$design.odb
  write_def $build/cts/$design.def
  write_verilog $build/cts/$design.v
} else {
  write_db $database
}

source [file join [file dirname [info script]] backend.tcl]

# The slow corner is repaired alone first, as in flow/hold.tcl, and both corners then start from its database
# (env ECO_INPUT eco).
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
read_db $build/$eco_input/$design.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
file mkdir $build/eco

# timing on the routed wires, both modes
add_shift_mode
extract_for_timing
read_constraints_on_wires
report_corners eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# hold buffers taken back where setup is short
# Each stage repairs hold on its own estimate and none takes a buffer back, so the lane inputs' rising-edge
# branches came out of routing with about 60 ps of hold in hand in scan shift at FF, where the window's setup at
# SS kept 40 ps (run signoff-19: lane1_data[10], +63.7 ps of hold, 40.3 ps of setup; release 1.3.1 kept 65.2 ps of
# setup), and the paths from up_tready kept 48 ps of shift hold at FF with 5.3 ps of setup at SS (run
# signoff-20). With both corners loaded, the hold buffers that serve one register alone come off its data pin,
# from the register back, while every mode and corner keeps 15 ps of hold without them: at each lane input's
# rising-edge register, and at every register whose functional setup at SS is under 30 ps. The repair rounds
# below give back any hold that the extraction then lacks.
proc hold_chain {pin} {
  set chain {}
  set net [get_nets -of_objects $pin]
  while {[llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {![string match hold* [get_full_name $driver]] || ![regexp {^(BUF|HB)} [get_property $driver ref_name]]} {
      break
    }
    lappend chain [get_full_name $driver]
    set net [get_nets -of_objects [get_pins [get_full_name $driver]/A]]
  }
  return $chain
}
set trim_keep 15.0
set trimmed {}
set trim_setup 30.0
if {[llength $corners] > 1} {
  set trim_pins [get_pins -hierarchical *u_capture.rise_*/D]
  foreach path [find_timing_paths -path_delay max -scenes ss -slack_max $trim_setup -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port] == 0} {
      lappend trim_pins $endpoint
    }
  }
  foreach pin [lsort -unique $trim_pins] {
    set chain [hold_chain $pin]
    if {![llength $chain]} {
      continue
    }
    set count [llength $chain]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
      set path [lindex [find_timing_paths -path_delay min -to $pin -scenes $scene] 0]
      if {$path eq ""} {
        continue
      }
      set arrival {}
      foreach point [get_property $path points] {
        dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      set room [expr {[get_property $path slack] - $trim_keep}]
      set fits 0
      foreach buffer $chain {
        set delay [expr {[dict get $arrival $buffer/Y] - [dict get $arrival $buffer/A]}]
        if {$room - $delay < 0} {
          break
        }
        set room [expr {$room - $delay}]
        incr fits
      }
      set count [expr {min($count, $fits)}]
    }
    if {$count > 0} {
      dict set trimmed [get_full_name $pin] [lrange $chain 0 [expr {$count - 1}]]
    }
  }
}
set trim_buffers [concat {*}[dict values $trimmed]]
puts "hold chains trimmed: [dict size $trimmed], hold buffers taken off: [llength $trim_buffers]"
if {[llength $trim_buffers]} {
  global_route -start_incremental
  remove_buffers {*}$trim_buffers
  foreach pin [dict keys $trimmed] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/eco/drc_trim.rpt -droute_end_iter 64 -verbose 1
  extract_for_timing
  report_corners eco_trimmed
}

# repair rounds on extracted wires
# Each round repairs setup at the slow corner, hold at both in both modes and the slew and load limits, routes the touched nets
# again and extracts; a round that loses is undone. The hold margin is the 10 ps that the sign-off should read
# at FF and the router's extraction's gap to the sign-off's, 3.0 ps at the 99th percentile over the ends within
# 30 ps of a hold miss on release 2.0.1's final layout (run hold-1). The hold cells are the clock tree and
# route stages' (flow/hold.tcl); this repair adds buffers.
set hold_margin 13

repair_on_routes 3 $hold_margin

# lane FIFO Gray buses balanced between the modes
# A Gray bus needs hold delay for the scan test's capture cycle, which the shift constraints time, and must stay
# within its 220 ps bound in the functional mode. The repair leaves the write pointers' buses at the bound with
# their shift hold 10 ps past its margin (run signoff-19: +1.2 ps of setup at SS against +15.8 ps of hold at
# FF). Hold buffers on a bus bit take their LVT twin, one at a time from the register back, while its setup at
# SS is under 10 ps and every mode and corner keeps 8 ps of hold. The twin has the same layout, so no wire
# changes.
proc slack_at {pin side scene} {
  set path [lindex [find_timing_paths -path_delay $side -to $pin -scenes $scene] 0]
  expr {$path eq "" ? 1e6 : [get_property $path slack]}
}
proc hold_chains_to_lvt {pins setup_aim hold_keep} {
  set swapped 0
  set hold_scenes [lmap scene [sta::scenes] {$scene name}]
  foreach pin $pins {
    foreach buffer [hold_chain $pin] {
      if {[slack_at $pin max ss] >= $setup_aim} {
        break
      }
      set inst [[ord::get_db_block] findInst $buffer]
      set master [[$inst getMaster] getName]
      set twin [[ord::get_db] findMaster [regsub {_R$} $master _L]]
      if {![string match *_R $master] || $twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      set held 1
      foreach scene $hold_scenes {
        if {[slack_at $pin min $scene] < $hold_keep} {
          set held 0
        }
      }
      if {$held} {
        incr swapped
      } else {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
    }
  }
  return $swapped
}
set balanced 0
set lane_swapped 0
if {[llength $corners] > 1} {
  set gray_pins {}
  foreach pin [get_pins -hierarchical *u_fifo.u_*_sync.meta*/D] {
    if {[regexp {u_(write|read)_sync} [get_full_name $pin]]} {
      lappend gray_pins $pin
    }
  }
  set balanced [hold_chains_to_lvt $gray_pins 10.0 8.0]

  # The capture hold of the lane inputs' rising-edge branches at FF binds their delay, and the trim above takes
  # only whole buffers, so a branch kept 29.6 ps of hold at FF with BUFx4 hold buffers that took its window
  # setup at SS from 113.2 to 75.8 ps (run shift-2). Their hold cells take the LVT twin in the same way while
  # the window setup at SS is under 110 ps and every mode and corner keeps the trim's 15 ps of hold, on the
  # falling-edge branches too, which the window's centring can leave short of setup by up to a hold cell.
  set lane_swapped [hold_chains_to_lvt [get_pins -hierarchical *u_capture.*_*/D] 110.0 15.0]
}
puts "Gray bus hold buffers on LVT: $balanced"
puts "lane input hold buffers on LVT: $lane_swapped"
detailed_route -check_only -output_drc $build/eco/drc.rpt
check_antennas -report_file $build/eco/antenna.rpt

extract_for_timing
report_corners eco_after
report_clock_trees eco_after
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/eco/$design.odb
write_def $build/eco/$design.def
write_verilog $build/eco/$design.v

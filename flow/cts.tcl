source [file join [file dirname [info script]] backend.tcl]

read_db $build/place/$design.odb
set ::clock_tree_built 0
read_sdc constraints/$design.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# clock roots at their pins
# Placement leaves each clock mux between its functional pin and scan_clk on the south edge, which costs the
# tree four buffers before its root. The core_clk and fwd_clk muxes go beside their functional pins.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc driver_of {net_name} {
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver on $net_name"
}
proc module_cells {inst} {
  set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
  set found {}
  foreach other [[ord::get_db_block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$other getName]]} {
      lappend found $other
    }
  }
  return $found
}
proc move_beside {cells x y} {
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
}
foreach {root port} {core_clk_root core_clk fwd_clk_root fwd_clk} {
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 4 * $dbu)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $row_height)}]
  move_beside [module_cells [driver_of $root]] [expr {$x - 2 * $dbu}] $y
}

# cfg_clk divider between the root and its registers
# The divider's clock-to-output, the cfg_clk mux and the cfg_clk tree add up to the cfg_clk insertion delay, and
# cfg_phase comes from the south-west corner within the core_clk port budget, counted from the core registers'
# mean arrival. The divider at the root leaves cfg_phase too little time, and the divider among the cfg_clk
# registers clocks them too late. The divider and the cfg_clk mux therefore stand halfway between the core_clk
# mux and the middle of the cfg_clk registers, on a branch of their own from the root (below).
set divider [$block findInst [get_full_name [get_cells -of_objects \
  [get_pins -of_objects [get_nets cfg_phase] -filter "direction == input"]]]]
set cfg_mux [module_cells [driver_of cfg_clk_root]]
set cfg_x 0.0
set cfg_y 0.0
set cfg_count 0
foreach iterm [[$block findNet cfg_clk_root] getITerms] {
  if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lassign [[$iterm getInst] getLocation] x y
    set cfg_x [expr {$cfg_x + $x}]
    set cfg_y [expr {$cfg_y + $y}]
    incr cfg_count
  }
}
lassign [[driver_of core_clk_root] getLocation] root_x root_y
set cfg_x [expr {round(($cfg_x / $cfg_count + $root_x) / 2)}]
set cfg_y [expr {round(($cfg_y / $cfg_count + $root_y) / 2)}]
set cfg_cells [list $divider]
foreach load [[[$divider findITerm QN] getNet] getITerms] {
  set inst [$load getInst]
  if {[$load isInputSignal] && [[$inst getMaster] getName] eq "INVx1_ASAP7_75t_R"} {
    lappend cfg_cells $inst
    set divider_inverter $load
  }
}
move_beside [concat $cfg_cells $cfg_mux] $cfg_x $cfg_y

# The cfg_clk source path is part of its insertion delay: fast cells keep it near the core tree's.
$divider swapMaster [[ord::get_db] findMaster SDFHx2_ASAP7_75t_L]
[$divider_inverter getInst] swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
foreach cell $cfg_mux {
  if {[[$cell getMaster] getName] eq "OA222x2_ASAP7_75t_R"} {
    $cell swapMaster [[ord::get_db] findMaster OA222x2_ASAP7_75t_L]
  }
}

# The divider's output also feeds its scan successor; a buffer keeps that wire off the clock.
set scan_loads {}
foreach load [[[$divider findITerm QN] getNet] getITerms] {
  if {[$load isInputSignal] && $load ne $divider_inverter} {
    lappend scan_loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  }
}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $scan_loads \
  -location [list [expr {$cfg_x / double($dbu)}] [expr {$cfg_y / double($dbu) - 1.0}]] \
  -buffer_name divider_scan_buffer -net_name divider_scan
detailed_placement

# divider off the tree until its branch is chosen
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect

# macro clock pins off the tree
# The tree builder gives macros a tree of their own that runs well ahead of the registers, so their clock pins
# leave the net here and join the register tree at the nearest leaf once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set peers {}
      foreach other [[$iterm getNet] getITerms] {
        set master [[$other getInst] getMaster]
        if {![$master isBlock] && [$master isSequential] && [[$other getMTerm] getSigType] eq "CLOCK"} {
          lappend peers $other
        }
      }
      lappend macro_clocks [list $iterm $peers]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# clock trees
# LVT buffers keep the insertion delay of the core tree under its limit at the slow corner.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 40
# The port nets are a few microns long now and need no buffers.
set_cts_config -skip_nets {core_clk fwd_clk}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew $clock_skew_limit -max_slew 60 -apply_ndr root_only

# divider on its own branch from the root
set divider_clock_buffer BUFx12f_ASAP7_75t_L
$divider_clock connect [$block findNet core_clk_root]
lassign [$divider getLocation] x y
# The first buffer stands at the root so that the wire to the divider does not load the core tree.
set load [get_pins [$divider getName]/CLK]
foreach step {2 1 0} {
  set at_x [expr {($root_x + ($x - $root_x) * $step / 3.0) / $dbu}]
  set at_y [expr {($root_y + ($y - $root_y) * $step / 3.0) / $dbu}]
  set buffer [insert_buffer -buffer_cell $divider_clock_buffer -load_pins $load -location [list $at_x $at_y] \
    -buffer_name divider_clock -net_name divider_clock]
  set load [get_pins [get_full_name $buffer]/A]
}

# macro clock pins onto the register tree
# Each pin gets a buffer of its own beside it, a sibling of the nearest leaf buffer of its registers, so that the
# macro is clocked at the registers' time and their leaf keeps its load.
set macro_index 0
foreach entry $macro_clocks {
  lassign $entry iterm peers
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach peer $peers {
    foreach driver [[$peer getNet] getITerms] {
      if {[$driver isOutputSignal] || [[$driver getMTerm] getIoType] eq "OUTPUT"} {
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [$driver getInst]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of the register tree for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set parent_net [[$best findITerm A] getNet]
  $iterm connect $parent_net
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins $pin \
    -location [list [expr {$pin_x / double($dbu) - 2.0}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_macro_$macro_index -net_name clknet_macro_$macro_index
  incr macro_index
}
detailed_placement

# port budgets on the built tree
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_tree
report_clock_trees cts_tree

# setup and hold repair at both corners
# Hold is repaired with some margin, since the extracted wires of the route shift the early paths of the fast
# corner by a few picoseconds.
set hold_margin 12
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners cts_repaired
report_clock_trees cts_repaired
report_design_area

file mkdir $build/cts
write_db $build/cts/$design.odb
write_def $build/cts/$design.def
write_verilog $build/cts/$design.v

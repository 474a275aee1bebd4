source [file join [file dirname [info script]] backend.tcl]

read_db $build/place/$design.odb
set ::clock_tree_built 0
read_sdc constraints/$design.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# lane bands open
# Placement kept each lane in a region of the west band, and the legalizer keeps such a region for its own
# cells: a clock, hold or repair buffer for a lane would land outside the band, tens of microns from its loads.
# The lanes stand where placement put them, so the regions go now.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# a buffer behind each input port that meets logic
# Inputs that meet only register data pins keep their wire; sign-off asks for a buffer where an input meets
# logic or a scan input.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$bterm getName] in {core_clk fwd_clk scan_clk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^BUF} [$master getName]] && !([$master isSequential] && [[$iterm getMTerm] getName] eq "D")} {
      set bare 1
    }
  }
  if {$bare} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $dbu) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $row_height) / double($dbu)}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name port_buffer -net_name port
  }
}

# lane inputs split at the pin
# Hold repair in the scan constraints, which time the capture cycle with every domain on one scan_clk pulse,
# delays each lane input to its rising-edge capture register. On the net that it shares
# with the falling-edge capture register, that delay took one input's falling-edge setup margin at SS down to
# 5 ps (run r14). Each capture register gets a buffer of its own beside the pin, and the nets up to the split are
# kept from repair, so that each branch gets the hold delay of its own register's modes and corners alone.
foreach bterm [$block getBTerms] {
  if {![regexp {^lane[0-3]_(data\[[0-9]+\]|ctrl)$} [$bterm getName]]} {
    continue
  }
  # past the input buffer that placement gave the pin, and any buffers or inverters that setup repair on ideal
  # clocks strung after it
  set net [$bterm getNet]
  set kept [list $net]
  while {1} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}
    }] ""]
    if {[llength $loads] != 1 || ![regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    lappend kept $net
  }
  set branches {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[regexp {u_capture\.(rise|fall)_} $name -> edge]} {
      dict lappend branches $edge [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  if {[lsort [dict keys $branches]] ne {fall rise}} {
    error "[$bterm getName] does not reach a rising-edge and a falling-edge capture register"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max(([$box xMin] + [$box xMax]) / 2, [$core xMin]) / double($dbu) + 1.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / double($dbu)}]
  foreach edge {rise fall} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [dict get $branches $edge] -location [list $x $y] \
      -buffer_name lane_${edge}_buffer -net_name lane_${edge}
  }
  foreach kept_net $kept {
    set_dont_touch [get_nets [$kept_net getName]]
  }
}

# test enable trees split where their loads spread
split_test_enables

# clock roots at their pins
# Placement leaves each clock mux between its functional pin and scan_clk on the south edge, which costs the
# tree four buffers before its root. The core_clk and fwd_clk muxes go beside their functional pins.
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
# The divider's clock, its clock-to-output, the cfg_clk mux and the cfg_clk tree add up to the cfg_clk insertion
# delay. The divider and the cfg_clk mux stand a fifth of the way from the core_clk mux to the middle of the
# cfg_clk registers, on a branch of their own from the root (below). At a third of the way the cfg_clk insertion
# kept only 0.4 ps of its limit (run signoff-5), and at a tenth the cfg_clk registers were clocked later against
# the core_clk registers (run route-1).
set cfg_mux [module_cells [driver_of cfg_clk_root]]

# the register behind a mux input, through any inverters and buffers between them
proc register_behind {net depth} {
  foreach source [$net getITerms] {
    if {![$source isOutputSignal]} {
      continue
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    if {$depth > 0 && [regexp {^(INV|BUF)} [$master getName]]} {
      return [register_behind [[$inst findITerm A] getNet] [expr {$depth - 1}]]
    }
  }
  return ""
}

set divider ""
foreach cell $cfg_mux {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver ""
    foreach source [$net getITerms] {
      if {[$source isOutputSignal]} {
        set driver [$source getInst]
      }
    }
    if {$driver eq "" || [lsearch -exact $cfg_mux $driver] >= 0} {
      continue
    }
    set found [register_behind $net 3]
    if {$found ne ""} {
      set divider $found
    }
  }
}
if {$divider eq ""} {
  error "no divider register found before the cfg_clk mux"
}
set source_net [[$divider findITerm QN] getNet]
unset_dont_touch [get_nets [$source_net getName]]
foreach load [$source_net getITerms] {
  if {[$load isInputSignal] && [string match INV* [[[$load getInst] getMaster] getName]]} {
    unset_dont_touch [get_nets [[[[$load getInst] findITerm Y] getNet] getName]]
  }
}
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
set divider_share 0.2
set cfg_x [expr {round($root_x + ($cfg_x / $cfg_count - $root_x) * $divider_share)}]
set cfg_y [expr {round($root_y + ($cfg_y / $cfg_count - $root_y) * $divider_share)}]
set cfg_cells [list $divider]
foreach load [[[$divider findITerm QN] getNet] getITerms] {
  set inst [$load getInst]
  if {[$load isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    lappend cfg_cells $inst
    set divider_inverter $load
  }
}
move_beside [concat $cfg_cells $cfg_mux] $cfg_x $cfg_y

# clock source cells fast and held
# The cfg_clk source path is part of its insertion delay, and each mux adds to its tree's: fast cells keep them
# short. At the divider's load of about 2 fF, SDFHx4 switches in about 51 ps at SS against 67 ps for SDFHx2, the
# slowest stage of the cfg_clk path in run signoff-10. Repair would size these cells down or move them along
# data paths, so they are kept as they stand.
$divider swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
[$divider_inverter getInst] swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
set source_cells [list $divider [$divider_inverter getInst]]
foreach root {core_clk_root fwd_clk_root cfg_clk_root} {
  set mux [driver_of $root]
  set fast [regsub {x[0-9p]+_ASAP7_75t_[RL]$} [[$mux getMaster] getName] x2_ASAP7_75t_L]
  if {[[ord::get_db] findMaster $fast] ne "NULL"} {
    $mux swapMaster [[ord::get_db] findMaster $fast]
  }
  lappend source_cells {*}[module_cells $mux]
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

# The tree builder would move each mux to the middle of its tree, away from the cells that feed it.
foreach cell $source_cells {
  $cell setPlacementStatus FIRM
}

# divider off the tree until its branch is chosen
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect

# macro clock gates off the tree
# The tree builder gives each clock gate a branch of its own, and in run cts-1 such a branch delivered a gate's
# clock at 135 ps with its registers 118 ps later. The gates that drive macro clock pins therefore leave the net
# here, and each joins the register tree once that stands.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate ""
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal]} {
        set gate [$source getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    dict set macro_gates [$gate getName] [list $gate $iterm [$gate_clock getNet]]
    # placement holds the gate, which would refuse the change
    $gate setDoNotTouch 0
    $gate_clock disconnect
  }
}
puts "macro clock gates taken off the tree: [dict size $macro_gates]"

# CTS_EDITS names a file of changes made here, used to show that the stage rejects a bad tree
if {[info exists ::env(CTS_EDITS)] && $::env(CTS_EDITS) ne ""} {
  puts "edits: $::env(CTS_EDITS)"
  source $::env(CTS_EDITS)
}

# clock trees
# LVT buffers keep the insertion delay of the core tree under its limit at the slow corner. Leaves of up to 40
# registers let each lane FIFO row's clock gate drive its 35 registers without a subtree of its own, which
# would set the pace of the whole fwd_clk tree. The builder's timer reads a leaf's far clock pins up to 16 ps
# below sign-off's at the typical corner (55.2 against 71.3 ps on a grid read register in run signoff-4, where
# the limit is 60 ps), so it aims at 45 ps. The 256 grid read registers behind one clock gate were clocked last,
# 351.5 ps at SS against the limit of 350 (run cts-1): the builder copies clock gates so that each group of
# registers has one beside it, and the upper half of the levels get wires of double width and spacing, which
# shortens the trunk nets. Either alone left the latest register over 345 ps.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 40
# The port nets are a few microns long now and need no buffers. scan_clk gets branches of its own (below).
set_cts_config -skip_nets {core_clk fwd_clk scan_clk}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew $clock_skew_limit -max_slew 45 -sink_clustering_size 40 -apply_ndr half -clone_clock_gates

# macro clock gates onto the register tree
# A net's height counts the buffer and gate stages below it down to the clock pins. A leaf buffer drives
# register clock pins and no further stage, and its input net is its parent. A net of height 2 or more is a
# trunk: it feeds at least one stage with a tree of its own, and a gate there is clocked a level or more ahead
# of its peers (grid bank 5 in releases 1.1 to 1.3, about 130 ps ahead of the other macros). Each gate joins
# the parent net of the leaf nearest its macro pin whose parent is not a trunk. The walk follows buffers from
# the root only, so no net behind a gate is taken.
proc stage_output {iterm} {
  set master [[$iterm getInst] getMaster]
  if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} [$master getName]]} {
    return ""
  }
  if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
    return ""
  }
  set output [[$iterm getInst] findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
  expr {[$output getNet] eq "NULL" ? "" : [$output getNet]}
}
proc net_height {net} {
  if {[dict exists $::net_heights $net]} {
    return [dict get $::net_heights $net]
  }
  set height 0
  foreach iterm [$net getITerms] {
    set output [stage_output $iterm]
    if {$output ne ""} {
      set height [expr {max($height, [net_height $output] + 1)}]
    }
  }
  dict set ::net_heights $net $height
  return $height
}
set net_heights {}
set leaves {}
set nets [list [$block findNet core_clk_root]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    lappend nets $output
    set registers 0
    foreach load [$output getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK" && [$master isSequential]
          && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        incr registers
      }
    }
    if {$registers > 0 && [net_height $output] == 0 && [net_height $net] == 1} {
      lappend leaves $inst
    }
  }
}
puts "register leaves below nets of height 1: [llength $leaves]"

dict for {name entry} $macro_gates {
  lassign $entry gate macro_pin
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign [[$leaf findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "no register leaf below a net of height 1 for $name"
  }
  set parent_net [[$best findITerm A] getNet]
  [$gate findITerm CLK] connect $parent_net
  puts [format "macro gate %s joins %s, parent of leaf %s at %.1f um" $name [$parent_net getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# divider on its own branch from the root
set divider_clock_buffer BUFx12f_ASAP7_75t_L
$divider_clock connect [$block findNet core_clk_root]
lassign [$divider getLocation] x y
# The first buffer stands at the root so that the wire to the divider does not load the core tree.
set load [get_pins [$divider getName]/CLK]
set divider_steps [expr {max(1, round((abs($x - $root_x) + abs($y - $root_y)) / (45.0 * $dbu)))}]
for {set step [expr {$divider_steps - 1}]} {$step >= 0} {incr step -1} {
  set at_x [expr {($root_x + ($x - $root_x) * $step / double($divider_steps)) / $dbu}]
  set at_y [expr {($root_y + ($y - $root_y) * $step / double($divider_steps)) / $dbu}]
  set buffer [insert_buffer -buffer_cell $divider_clock_buffer -load_pins $load -location [list $at_x $at_y] \
    -buffer_name divider_clock -net_name divider_clock]
  set load [get_pins [get_full_name $buffer]/A]
}

# port budgets on the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
report_corners cts_tree
report_clock_trees cts_tree

# tree drivers sized for the clock pin slew
# The tree builder spends slew on delay where it slows branches down to balance them, and registers behind such
# branches see up to 80 ps at the typical corner, over the limit of 60 ps. A buffer of the tree whose loads see
# more than the slow-corner figure below on estimated wires takes the next size up, which also moves its
# registers a few picoseconds earlier; routed leaves came out up to 10 ps slower than estimated.
set tree_slew_limit 52
set tree_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_inputs {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $tree_sizes [[$inst getMaster] getName]] >= 0 && [string match clkbuf_* [$inst getName]]} {
    lappend tree_inputs [get_pins [$inst getName]/A]
  }
}
for {set pass 0} {$pass < 5} {incr pass} {
  set slow_drivers {}
  foreach pin [concat [all_registers -edge_triggered -clock_pins] $tree_inputs] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $tree_slew_limit} {
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set size [lsearch -exact $tree_sizes [get_property $driver ref_name]]
    if {$size >= 0 && $size < [llength $tree_sizes] - 1} {
      dict set slow_drivers [get_full_name $driver] [lindex $tree_sizes [expr {$size + 1}]]
    }
  }
  if {![dict size $slow_drivers]} {
    break
  }
  puts "tree buffers sized up: [dict size $slow_drivers]"
  dict for {driver master} $slow_drivers {
    [$block findInst $driver] swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_clock_trees cts_sized

# core_clk port registers near their mean
# The port registers of each clock must lie within 30 ps of their mean arrival. The core reset synchronizer's
# first stage stood 30 um from its leaf buffer, and the routing of that leaf put it 26.1 to 30.9 ps after the
# mean at SS in layouts of one tree (run signoff-25). On the wires of a global route, which read it 25.9 ps late
# where the placement estimate read 14.3 ps, a core_clk port register more than 20 ps after the mean moves
# beside its leaf buffer. Taking its clock from the leaf's input instead made it the latest core_clk sink on
# the placement estimate, 311.6 against 306.5 ps, at the end of a 65 um wire.
proc arrival_at {pin clock {corner ss}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}
global_route
estimate_parasitics -global_routing
set port_times {}
foreach name [port_registers] {
  set pin [get_pins -quiet $name/CLK]
  if {[llength $pin] != 1 || "core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  dict set port_times $name [arrival_at $pin core_clk]
}
set port_mean [expr {[tcl::mathop::+ {*}[dict values $port_times]] / [dict size $port_times]}]
set port_moved 0
dict for {name time} $port_times {
  if {$time - $port_mean <= 20.0} {
    continue
  }
  set register [sta::sta_to_db_inst [get_cells $name]]
  set leaf [[[$register findITerm CLK] getNet] getFirstOutput]
  if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$leaf getInst] getLocation] x y
  $register setLocation $x [expr {$y - $row_height}]
  incr port_moved
  puts [format "port register %s: %.1f ps against a mean of %.1f ps, moved beside %s" $name $time $port_mean \
    [[$leaf getInst] getName]]
}
if {$port_moved} {
  detailed_placement
}
estimate_parasitics -placement
if {$port_moved} {
  report_clock_trees cts_port_registers
}

# macro gate branches padded
# A macro pin more than half a delay buffer ahead of the registers' mean at SS gets that delay in its gate's own
# branch, as buffers beside the gate, so that no shared net is loaded. The mean is the aim, not the earliest
# register, so that the pin keeps its place among the registers as routing widens their spread. One BUFx2 (LVT)
# into a gate's clock pin adds about 25 ps at SS. The cfg_clk divider is left out of the mean.
proc register_mean {corner} {
  set times {}
  dict for {pin time} [dict get [::clock_arrival::sinks core_clk] $corner] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock] && $inst ne $::divider} {
      lappend times $time
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set macro_delay_buffer BUFx2_ASAP7_75t_L
set macro_delay_step 25.0
for {set pass 0} {$pass < 3} {incr pass} {
  set mean [register_mean ss]
  set padded 0
  dict for {name entry} $macro_gates {
    lassign $entry gate macro_pin
    set pin [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]]
    set count [expr {round(($mean - [arrival_at $pin core_clk]) / $macro_delay_step)}]
    lassign [$gate getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set buffer [insert_buffer -buffer_cell $macro_delay_buffer -load_pins [get_pins $name/CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name macro_clock_delay -net_name macro_clock_delay]
      lappend source_cells [$block findInst [get_full_name $buffer]]
      incr padded
    }
  }
  if {!$padded} {
    break
  }
  puts "macro gate branches padded: $padded buffers"
  detailed_placement
  estimate_parasitics -placement
}
foreach corner {ss ff} {
  puts [format "registers %s: mean %.1f ps" $corner [register_mean $corner]]
  dict for {name entry} $macro_gates {
    lassign $entry gate macro_pin
    set at_gate [arrival_at [get_pins $name/CLK] core_clk $corner]
    set at_macro [arrival_at [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]] core_clk $corner]
    puts [format "macro pin %s %s/%s at %.1f ps, gate clock at %.1f ps, lead %.1f ps" $corner \
      [[$macro_pin getInst] getName] [[$macro_pin getMTerm] getName] $at_macro $at_gate [expr {$at_macro - $at_gate}]]
  }
}
dict for {name entry} $macro_gates {
  [lindex $entry 0] setDoNotTouch 1
}

# CTS_STOP=tree ends the stage here, without the scan_clk branches and repair
set cts_dir [expr {[info exists ::env(CTS_DIR)] && $::env(CTS_DIR) ne "" ? $::env(CTS_DIR) : "$build/cts"}]
if {[info exists ::env(CTS_STOP)] && $::env(CTS_STOP) eq "tree"} {
  file mkdir $cts_dir
  write_db $cts_dir/$design.odb
  write_def $cts_dir/$design.def
  write_verilog $cts_dir/$design.v
  exit
}

# scan_clk branches balanced for the shift mode
# In shift, scan_clk reaches each domain's tree through its clock mux, and the muxes stand beside their own pins,
# far apart. Paths between the domains (the lane FIFO crossings, cfg_clk and core_clk) are timed there as
# paths of one clock, and they are real in the capture cycle, where every domain captures on the same scan_clk
# pulse, so each domain's registers must be clocked at about the same time. Each mux gets a
# branch of strong buffers from the scan_clk pin that feeds both of its scan_clk inputs, since the timer passes
# the clock through both, and the branches that reach their registers early get a chain of small buffers for
# the difference at the slow corner. In the functional mode these branches carry no clock.
proc scan_clock_pins {} {
  set found {}
  set nets [list [[ord::get_db_block] findNet scan_clk]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        dict lappend found $inst [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}
proc chain {loads cell name from_x from_y to_x to_y step} {
  set count [expr {max(1, round((abs($to_x - $from_x) + abs($to_y - $from_y)) / $step))}]
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set x [expr {$from_x + ($to_x - $from_x) * $i / double($count)}]
    set y [expr {$from_y + ($to_y - $from_y) * $i / double($count)}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
      -buffer_name $name -net_name $name]
    lappend ::source_cells [[ord::get_db_block] findInst [get_full_name $buffer]]
    set loads [get_pins [get_full_name $buffer]/A]
  }
}

set scan_pin [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_x [expr {([$scan_pin xMin] + [$scan_pin xMax]) / 2.0 / $dbu}]
set scan_y [expr {([$scan_pin yMin] + [$scan_pin yMax]) / 2.0 / $dbu + 1.0}]
dict for {inst loads} [scan_clock_pins] {
  lassign [$inst getLocation] x y
  chain $loads BUFx12f_ASAP7_75t_L scan_clock_branch $scan_x $scan_y [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu) + 1.0}] 45.0
}
detailed_placement
estimate_parasitics -placement

# In shift the cfg_clk registers keep the lag behind the core_clk registers that they have in the functional
# mode, so that the paths between them need the same hold margin in both modes. The lane FIFOs' Gray buses run
# both ways between the fwd_clk registers and the lanes' own core_clk registers, and the hold buffers that the
# capture cycle needs on them count against their 220 ps bound in the functional mode. The domains' scan_clk branches part at
# the pin, so in shift each bus needs hold buffers for the OCV of two whole trees as well as for the lag between
# them, and whichever side is clocked later pays the lag. The fwd_clk registers therefore aim 37 ps after the
# mean of the lanes' core_clk registers, between two aims that each left one bus with under 5 ps at SS once
# routed: 50 ps after the mean of all core_clk registers left the write pointer's bus 22.6 ps and the read
# pointer's 2.5 ps (build r23), and 25 ps after the lanes' mean left 4.9 and 21.6 ps (build r25); 37 ps left
# 5.9 and 10.8 ps (build r26). The lanes' mean itself left the write pointer's bus 8.7 ps short of hold at FF
# in shift (build r24). Each pass pads two thirds of the gap, so that the chains end within a buffer's delay of
# their aim.
set fwd_lag 37.0
set core_times [dict get [::clock_arrival::sinks core_clk] ss]
set core_mean [expr {[tcl::mathop::+ {*}[dict values $core_times]] / [dict size $core_times]}]
set lane_times {}
dict for {pin time} $core_times {
  if {[string match {g_lane*} [get_full_name $pin]]} {
    lappend lane_times $time
  }
}
if {![llength $lane_times]} {
  error "no core_clk register of a lane found"
}
set offsets [dict create core_clk 0.0 \
  fwd_clk [expr {[tcl::mathop::+ {*}$lane_times] / [llength $lane_times] - $core_mean + $fwd_lag}]]
set cfg_times [dict values [dict get [::clock_arrival::sinks cfg_clk] ss]]
dict set offsets cfg_clk [expr {[tcl::mathop::+ {*}$cfg_times] / [llength $cfg_times] - $core_mean}]
puts [format "shift: aims after the core_clk mean, fwd_clk %.1f ps, cfg_clk %.1f ps" [dict get $offsets fwd_clk] \
  [dict get $offsets cfg_clk]]
set shift_buffer BUFx2_ASAP7_75t_L
set shift_buffer_delay 16.0
for {set pass 0} {$pass < 5} {incr pass} {
  set roots {}
  dict for {inst loads} [scan_clock_pins] {
    foreach {clock net} {core_clk core_clk_root fwd_clk fwd_clk_root cfg_clk cfg_clk_root} {
      if {[[[$inst findITerm Y] getNet] getName] eq $net} {
        set times [dict values [dict get [::clock_arrival::sinks $clock] ss]]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set arrival [expr {[arrival_at [lindex $loads 0] scan_clk] + $mean - [arrival_at [get_pins [$inst getName]/Y] $clock]}]
        dict set roots $clock [list $inst $loads [expr {$arrival - [dict get $offsets $clock]}]]
      }
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap {clock entry} $roots {lindex $entry 2}]]
  set padded 0
  dict for {clock entry} $roots {
    lassign $entry inst loads arrival
    puts [format "shift: %s registers at %.1f ps through scan_clk, aim %.1f ps, %.1f ps before it" $clock \
      [expr {$arrival + [dict get $offsets $clock]}] [expr {$latest + [dict get $offsets $clock]}] [expr {$latest - $arrival}]]
    set count [expr {int(floor(($latest - $arrival) * 2 / 3 / $shift_buffer_delay))}]
    if {$count == 0 && $latest - $arrival > $shift_buffer_delay} {
      set count 1
    }
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set buffer [insert_buffer -buffer_cell $shift_buffer -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]] \
        -buffer_name scan_clock_delay -net_name scan_clock_delay]
      lappend source_cells [$block findInst [get_full_name $buffer]]
      set loads [get_pins [get_full_name $buffer]/A]
      incr padded
    }
  }
  if {!$padded} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

set_dont_touch [get_cells [lmap cell $source_cells {$cell getName}]]

source [file join [file dirname [info script]] scan_restitch.tcl]

# Gray bus launch registers on LVT
# A Gray bus takes its capture hold delay at FF within its 220 ps bound at SS, and its launch register's
# clock-to-output counts at both, 93.6 ps at SS and 37.2 ps at FF on RVT (run hold-2, build 11). The LVT twin
# gains far more at SS than it loses at FF, which widens the window that the hold delay must fit. The registers
# are kept from every later repair, which had taken them back to RVT (run hold-2, build 14).
set launch_swapped 0
foreach inst [$block getInsts] {
  if {![regexp {u_fifo\.(write|read)_gray\\?\[} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set twin [[ord::get_db] findMaster [regsub {_R$} $master _L]]
  if {[string match *_R $master] && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr launch_swapped
  }
  $inst setDoNotTouch 1
}
puts "Gray bus launch registers moved to LVT: $launch_swapped"

# setup repair at both corners, in both modes; hold follows in sessions of its own (flow/hold.tcl)
add_shift_mode
estimate_parasitics -placement
read_constraints_on_wires
repair_design -case_ports
repair_timing -setup
split_test_enables 16
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners cts_setup
report_design_area

file mkdir $cts_dir
write_db $cts_dir/$design.odb
write_def $cts_dir/$design.def
write_verilog $cts_dir/$design.v

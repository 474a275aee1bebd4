source [file join [file dirname [info script]] backend.tcl]
source constraints/scan_chains.tcl

# release 1.1's routed layout and the patch derived from the two syntheses
set start $::env(ECO_START)
set patch $::env(ECO_PATCH)
set out $build/eco
file mkdir $out
read_db $start
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# fill comes back at the final stage
set fill_removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco1: $fill_removed fill cells removed"

# cells of release 1.1, held in place
set frozen_cells {}
foreach inst [$block getInsts] {
  lappend frozen_cells $inst
}
global_route -start_incremental

# patch commands
set new_cells {}
set new_registers {}
set clock_hooks {}
set touched_nets {}

# The database keeps the brackets of a flattened name escaped, as the netlist's reader stored them.
proc db_name {name} {
  set plain [string map {\\[ [ \\] ]} $name]
  return [string map {[ \\[ ] \\]} $plain]
}

proc layout_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    old {
      lassign $args name pin
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "eco1: no cell $name in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco1: $name/$pin drives no net"
      }
      return $net
    }
    port {
      return [[$block findBTerm [lindex $args 0]] getNet]
    }
    new {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        error "eco1: no new net [lindex $args 0]"
      }
      return $net
    }
    const {
      set value [lindex $args 0]
      set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set name eco1_tie_[llength $::new_cells]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
      lappend ::new_cells $inst
      return $net
    }
  }
  error "eco1: unknown reference $kind"
}

proc eco_rename {old_name new_name} {
  set inst [[ord::get_db_block] findInst [db_name $old_name]]
  if {$inst eq "NULL"} {
    error "eco1: no register $old_name to rename"
  }
  $inst rename [db_name $new_name]
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# new registers take the scan twin of their flop at once
# A new clock gate takes the cell that the tree builder gave the gates of release 1.1.
proc eco_register {name master} {
  if {[string match ICG* $master]} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster ICGx3_ASAP7_75t_L] [db_name $name]]
    lappend ::new_cells $inst
    lappend ::new_registers $inst
    return
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    error "eco1: no scan twin for $master"
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set inst [odb::dbInst_create [ord::get_db_block] $scan_master [db_name $name]]
  lappend ::new_cells $inst
  lappend ::new_registers $inst
}

proc eco_gate {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [db_name $name]]
  lappend ::new_cells $inst
  if {[string match ICG* $master]} {
    lappend ::new_registers $inst
  }
}

proc eco_connect {name pin kind args} {
  set net [layout_net $kind {*}$args]
  [[[ord::get_db_block] findInst [db_name $name]] findITerm $pin] connect $net
  dict set ::touched_nets [$net getName] 1
}

proc eco_reconnect {name pin kind args} {
  set iterm [[[ord::get_db_block] findInst [db_name $name]] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched_nets [[$iterm getNet] getName] 1
  }
  $iterm disconnect
  set net [layout_net $kind {*}$args]
  $iterm connect $net
  dict set ::touched_nets [$net getName] 1
}

# clock pins are hooked after placement, when the nearest tree leaf is known
proc eco_clock {name pin kind args} {
  lappend ::clock_hooks [list $name $pin $kind $args]
}

# every load of an existing net moves to the new net, except the new cells, scan and clock pins
proc eco_substitute {args} {
  set split [expr {[lindex $args 0] eq "old" ? 3 : 2}]
  set old_net [layout_net {*}[lrange $args 0 [expr {$split - 1}]]]
  set new_net [layout_net {*}[lrange $args $split end]]
  set moved 0
  foreach iterm [$old_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match eco1_* [$inst getName]] || [[$iterm getMTerm] getName] in {SI SE CLK}} {
      continue
    }
    $iterm disconnect
    $iterm connect $new_net
    incr moved
  }
  dict set ::touched_nets [$old_net getName] 1
  dict set ::touched_nets [$new_net getName] 1
  puts "eco1: [$old_net getName] hands $moved loads to [$new_net getName]"
}

proc eco_port {port kind args} {
  error "eco1: the patch changes output port $port, which the ECO does not handle"
}

proc eco_remove_register {name} {
  error "eco1: the patch removes register $name, which the ECO does not handle"
}

source $patch
puts "eco1: [llength $new_cells] new cells, [llength $new_registers] new registers and clock gates"

# dead logic
# A cell of release 1.1 that fed only the rewired pins drives nothing now and is removed, and so, in turn,
# are the cells that fed only it. Registers, clock gates, macros, taps and held cells stay.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set removed_cells {}
set pending [dict keys $touched_nets]
while {[llength $pending]} {
  set name [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set inst [net_driver $net]
  if {$inst eq "" || [$inst isDoNotTouch] || [string match eco1_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL|TAPCELL)} [$master getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set out_net [$iterm getNet]
    if {[llength [$out_net getBTerms]]} {
      set used 1
    }
    foreach load [$out_net getITerms] {
      if {[$load isInputSignal]} {
        set used 1
      }
    }
  }
  if {$used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$input_net getName] 1
      if {[$iterm isInputSignal]} {
        lappend pending [$input_net getName]
      }
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco1: [llength $removed_cells] cells removed"
set removed_file [open $out/removed_cells.txt w]
puts $removed_file [join $removed_cells \n]
close $removed_file
set new_set {}
foreach inst $new_cells {
  dict set new_set $inst 1
}
set frozen_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set $inst]} {
    lappend frozen_cells $inst
  }
}

# placement
# Each new cell starts at the mean place of the placed cells that share its nets, and new cells that see
# only new cells follow in later passes. A new register starts at the cell that drives its data input. The legalizer then moves the new cells into the free sites nearest
# to that place, with every cell of release 1.1 locked.
set placed {}
foreach inst $frozen_cells {
  dict set placed $inst 1
}
for {set pass 0} {$pass < 24} {incr pass} {
  set progress 0
  foreach inst $new_cells {
    if {[dict exists $placed $inst]} {
      continue
    }
    set xs {}
    set ys {}
    # a register sits at the cell that drives its data input, once that cell has a place
    if {[string match SDF* [[$inst getMaster] getName]] && $pass < 12} {
      set driver [net_driver [[$inst findITerm D] getNet]]
      if {$driver eq "" || ![dict exists $placed $driver]} {
        continue
      }
      lassign [$driver getLocation] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
      set progress 1
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ($pass < 12 && [llength [$net getITerms]] > 40)} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $placed $neighbour]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] && ($pass > 0 || [llength $xs] >= 1)} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
      set progress 1
    }
  }
  if {!$progress && $pass >= 12} {
    break
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    error "eco1: no place found for [$inst getName]"
  }
}
set held_status {}
foreach inst $frozen_cells {
  dict set held_status $inst [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
check_placement -verbose

# clock pins
# A new register or clock gate on core_clk takes the nearest leaf of the core_clk tree, among those whose
# buffer has room for it; a register behind a new clock gate takes the gate's output.
set dbu_um [expr {double($dbu)}]
estimate_parasitics -placement
set arrivals [dict get [::clock_arrival::sinks core_clk] ss]
set core_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
# Leaves that drive registers are known by the registers' arrival, and leaves that drive clock gates by the
# arrival of the registers behind those gates.
set leaf_times {}
set gate_leaf_times {}
dict for {pin time} $arrivals {
  set net [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[regexp {^clknet_leaf_\d+_core_clk_root$} [$net getName]]} {
    dict lappend leaf_times $net $time
    continue
  }
  set gate [net_driver $net]
  if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
    set gate_net [[$gate findITerm CLK] getNet]
    if {$gate_net ne "NULL" && [regexp {^clknet_leaf_\d+_core_clk_root$} [$gate_net getName]]} {
      dict lappend gate_leaf_times $gate_net $time
    }
  }
}
proc leaf_list {times_by_net} {
  set result {}
  dict for {net times} $times_by_net {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lassign [[net_driver $net] getLocation] x y
    lappend result [list $net $x $y $mean]
  }
  return $result
}
set leaves [leaf_list $leaf_times]
set gate_leaves [leaf_list $gate_leaf_times]
puts [format "eco1: %d core_clk leaves of registers and %d of clock gates, mean arrival %.1f ps" \
  [llength $leaves] [llength $gate_leaves] $core_mean]
set core_root [$block findNet core_clk_root]

# registers behind a new clock gate
set root_hooks {}
foreach hook $clock_hooks {
  lassign $hook name pin kind reference_args
  if {$kind eq "new"} {
    [[$block findInst [db_name $name]] findITerm $pin] connect [layout_net $kind {*}$reference_args]
  } else {
    lappend root_hooks $hook
  }
}

# A new clock gate with many registers is copied, as the tree builder copied the gates of release 1.1, so
# that each copy drives at most 8 registers that lie side by side. The copies share the enables.
set gate_loads 8
set clones {}
foreach inst $new_registers {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [expr {([llength $sinks] + $gate_loads - 1) / $gate_loads}]
  if {$groups < 2} {
    continue
  }
  set sinks [lsort -integer -index 1 $sinks]
  set per_group [expr {([llength $sinks] + $groups - 1) / $groups}]
  for {set g 1} {$g < $groups} {incr g} {
    set part [lrange $sinks [expr {$g * $per_group}] [expr {($g + 1) * $per_group - 1}]]
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$g]
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block [$gated getName]_clone_$g]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    set xs {}
    set ys {}
    foreach sink $part {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $clone_net
      lappend xs $x
      lappend ys $y
    }
    $clone setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $clone setPlacementStatus PLACED
    lappend new_cells $clone
    lappend clones $clone
    lappend root_hooks [list [$clone getName] CLK old [list u_clock_reset.u_core_clk_mux.u_select Y]]
  }
  set rest [lrange $sinks 0 [expr {$per_group - 1}]]
  set xs [lmap sink $rest {lindex $sink 1}]
  set ys [lmap sink $rest {lindex $sink 2}]
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}
puts "eco1: [llength $clones] clock gate copies"
if {[llength $clones]} {
  detailed_placement
  check_placement -verbose
}

# A new clock gate takes a leaf that feeds clock gates of release 1.1, whose registers arrive 25 ps before
# the mean, since the new gates' registers spread wider than those of the copies that the tree builder made.
# A new register aims 15 ps after the mean: its inputs come through logic of release 1.1 that the repair
# leaves as it is, and its outputs feed new logic with room to spare. The nearest leaf wins, where each
# picosecond away from the aim counts as 2 um, and a leaf takes at most three new pins, so that its edge
# and the arrival of its own registers stay as they were.
set register_lag 15.0
set gate_lead 25.0
set leaf_added {}
set leaf_room 3
foreach hook $root_hooks {
  lassign $hook name pin kind reference_args
  set inst [$block findInst [db_name $name]]
  set net [layout_net $kind {*}$reference_args]
  if {$net ne $core_root} {
    error "eco1: $name is clocked from [$net getName], which the ECO does not handle"
  }
  set is_gate [string match ICG* [[$inst getMaster] getName]]
  set target [expr {$is_gate ? $core_mean - $gate_lead : $core_mean + $register_lag}]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach leaf [expr {$is_gate ? $gate_leaves : $leaves}] {
    lassign $leaf leaf_net lx ly leaf_mean
    if {[dict exists $leaf_added $leaf_net] && [dict get $leaf_added $leaf_net] >= $leaf_room} {
      continue
    }
    set distance [expr {abs($lx - $x) + abs($ly - $y) + 2.0 * $dbu * abs($leaf_mean - $target)}]
    if {$distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no core_clk leaf near [format %.1f $target] ps for $name"
  }
  [$inst findITerm $pin] connect $best
  dict incr leaf_added $best
  dict set touched_nets [$best getName] 1
  puts [format "eco1: %s on %s, %.1f um from its buffer" $name [$best getName] [expr {$best_distance / $dbu_um}]]
}

# scan
# New registers join the nine core_clk chains. Each register goes after the nearest register of a chain, and
# a chain that has grown more than the shortest is passed over while another chain is within reach.
proc scan_successor {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![regexp {^SDF} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return ""
}
set chain_of {}
set chain_length {}
set chain_index 0
dict for {domain count} $scan_chains {
  for {set k 0} {$k < $count} {incr k} {
    set length 0
    if {$domain eq "core_clk"} {
      set iterm [scan_successor [[$block findBTerm "scan_in\[$chain_index\]"] getNet]]
      while {$iterm ne ""} {
        set inst [$iterm getInst]
        dict set chain_of $inst $chain_index
        incr length
        set iterm [scan_successor [[$inst findITerm QN] getNet]]
      }
      dict set chain_length $chain_index $length
    }
    incr chain_index
  }
}
dict for {chain length} $chain_length {
  puts "eco1: chain $chain holds $length registers before the ECO"
}
# A new register takes the scan enable net whose buffer is nearest, among those with fewer than 60 loads, so
# that the tree keeps its bound of 64 loads a net.
set enable_nets {}
foreach member [dict keys $chain_of] {
  set net [[$member findITerm SE] getNet]
  if {$net ne "NULL" && ![dict exists $enable_nets $net]} {
    set driver [net_driver $net]
    if {$driver ne ""} {
      dict set enable_nets $net [$driver getLocation]
    }
  }
}
proc scan_enable_near {inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  dict for {net place} $::enable_nets {
    if {[llength [$net getITerms]] > 60} {
      continue
    }
    lassign $place nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
foreach inst $new_registers {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
  set best ""
  set best_cost 1e30
  dict for {member chain} $chain_of {
    lassign [$member getLocation] mx my
    set cost [expr {abs($mx - $x) + abs($my - $y) + 20.0 * $dbu * max(0, [dict get $chain_length $chain] - $shortest - 2)}]
    if {$cost < $best_cost} {
      set best $member
      set best_cost $cost
    }
  }
  set chain [dict get $chain_of $best]
  set next [scan_successor [[$best findITerm QN] getNet]]
  if {$next eq ""} {
    # the last register of its chain feeds the port through the output path, so the new one goes before it
    error "eco1: [$best getName] ends its chain"
  }
  set link [$next getNet]
  $next disconnect
  [$inst findITerm SI] connect $link
  $next connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [scan_enable_near $inst]
  dict set chain_of $inst $chain
  dict incr chain_length $chain
  dict set touched_nets [$link getName] 1
  dict set touched_nets [[[$inst findITerm QN] getNet] getName] 1
  dict set touched_nets [[[$inst findITerm SE] getNet] getName] 1
}
dict for {chain length} $chain_length {
  puts "eco1: chain $chain holds $length registers after the ECO"
}
foreach inst $new_registers {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set se [$inst findITerm SE]
    if {[$se getNet] eq "NULL"} {
      error "eco1: clock gate [$inst getName] has no test enable"
    }
  }
}

# incremental global route of every net whose pins changed
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched_nets [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco1: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# new cells hold the timing that they can at global route, before detailed routing
estimate_parasitics -global_routing
report_corners eco1_global
foreach inst $frozen_cells {
  $inst setDoNotTouch 1
}
repair_design -case_ports
repair_timing -setup -hold -hold_margin 12
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners eco1_repaired
write_db $out/$design.global.odb

# detailed route, then repair rounds on extracted wires as in the routed design's own repair
detailed_route -output_drc $out/drc_route.rpt -droute_end_iter 64 -verbose 1
extract_parasitics -for_timing
report_corners eco1_routed
repair_routed_timing -rounds 3 -hold_margin 5 -design_args {-case_ports}
detailed_route -check_only -output_drc $out/drc.rpt
check_antennas -report_file $out/antenna.rpt

dict for {inst held} $held_status {
  lassign $held status dont_touch
  $inst setDoNotTouch $dont_touch
  $inst setPlacementStatus $status
}
extract_parasitics -for_timing
report_corners eco1_after
report_clock_trees eco1_after
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

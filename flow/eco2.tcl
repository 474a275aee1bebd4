source [file join [file dirname [info script]] backend.tcl]

# release 1.2's routed layout and the patch derived from the eco1 and eco2 syntheses
set start $::env(ECO_START)
set patch $::env(ECO_PATCH)
set out $build/route
file mkdir $out
read_db $start
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
source $::env(TIMING_SETTINGS)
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
puts "eco2: $fill_removed fill cells removed"
global_route -start_incremental

# clock arrival at every macro clock pin and register before the change, on the parasitics of the open
# extractor that the sign-off also uses, at the slow corner
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}
proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
read_spef $::env(ECO_START_SPEF)
set before {}
foreach iterm [macro_clock_pins] {
  set pin [sta_pin $iterm]
  dict set before [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set register_before {}
foreach pin [get_pins -hierarchical */CLK] {
  dict set register_before [get_full_name $pin] [get_property $pin arrival_max_rise]
}

# patch commands
set new_cells {}
set new_gates {}
set gate_clocks {}
set macro_hooks {}
set test_enables {}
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
        error "eco2: no cell $name in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco2: $name/$pin drives no net"
      }
      return $net
    }
    new {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        error "eco2: no new net [lindex $args 0]"
      }
      return $net
    }
  }
  error "eco2: unknown reference $kind"
}

proc eco_net {name} {
  if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} {
    error "eco2: net $name exists in the layout"
  }
}

proc new_instance {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco2: cell $name exists in the layout"
  }
  lappend ::new_cells $inst
  return $inst
}

# The patch holds clock gates only. A register would be the fallback for a late enable, which the enable path
# reading on release 1.2's layout did not call for.
proc eco_register {name master} {
  if {![string match ICG* $master]} {
    error "eco2: the patch adds register $name, which eco2 does not handle"
  }
  lappend ::new_gates [new_instance $name $master]
}

proc eco_gate {name master} {
  new_instance $name $master
}

# A gate's enable is the enable pin of its own macro port, and its test enable is taken from a nearby gate of
# release 1.2 once the gate has its place. The patch names the enable by a cell of the eco1 synthesis, and the
# layout keeps only release 1.1's synthesis names, in which the same name can be another cell (run eco2-2).
proc eco_connect {name pin kind args} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$pin in {ENA SE} && [string match ICG* [[$inst getMaster] getName]]} {
    if {$pin eq "SE"} {
      lappend ::test_enables $inst
    }
    return
  }
  set net [layout_net $kind {*}$args]
  [$inst findITerm $pin] connect $net
  dict set ::touched_nets [$net getName] 1
}

# A macro clock pin moves to its gate once the leaf that drives it is known; a gate's clock input takes that
# leaf's input net.
proc macro_hook {name pin kind args} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$kind ne "new" || ![[$inst getMaster] isBlock] || $pin ni {clk rclk wclk}} {
    error "eco2: $name/$pin changes in a way that eco2 does not handle"
  }
  lappend ::macro_hooks [list $inst $pin [layout_net $kind {*}$args]]
}

proc eco_clock {name pin kind args} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {$kind ne "old" || [lindex $args 0] ne "u_clock_reset.u_core_clk_mux.u_select"} {
      error "eco2: clock gate $name is clocked from [lindex $args 0], which eco2 does not handle"
    }
    dict set ::gate_clocks $inst 1
    return
  }
  macro_hook $name $pin $kind {*}$args
}

proc eco_reconnect {name pin kind args} {
  macro_hook $name $pin $kind {*}$args
}

foreach command {eco_rename eco_substitute eco_port eco_remove_register} {
  proc $command {args} "error \"eco2: the patch holds $command, which eco2 does not handle\""
}

source $patch
puts "eco2: [llength $new_cells] new cells, [llength $new_gates] of them clock gates, [llength $macro_hooks] macro clock pins"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# gates in place of the macros' leaf buffers
# Each macro clock pin has a leaf buffer of its own. The gate takes the buffer's input net and place, drives the
# pin alone, and the buffer goes. ICGx8DC keeps the pins' arrival within 10 ps of the buffers' at SS and FF,
# where ICGx5 came 12 to 22 ps late at SS (run eco2-3). Its clock pin of 5.7 fF, against 1.2 to 2.3 fF for the
# buffers, and the new route of the parent net delay the rest of the parent's tree. On the trunk net above grid
# bank 5's leaf that took the latest core_clk registers to 352.2 ps (run eco2-4), so where the parent net feeds
# more than 1,000 register clock pins the leaf stays, with the trunk's load and wires, and drives the gate alone.
set gate_for_leaf {
  BUFx6f_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
}
set trunk_sinks 1000
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|ICG|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {![$master isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Grid bank 5's leaf hangs on the trunk, and without delay its pin arrives at 212.7 ps at SS, 134 ps before
# the latest register (346.8 ps). Two buffers take it to about 273 ps at SS and 155 ps at FF on placement
# estimates (run eco2-7): the skew over every sink is then about 73 ps against 80, and the hold into bank 5 at
# FF, +45.4 ps in release 1.3, about +15 ps against the design's minimum of +9.0 ps. The buffers' ratio of FF to
# SS delay is 0.48.
set branch_delay {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set branch_cells {}

set enable_of_clock {clk ce_in rclk ren_in wclk wen_in}
set removed_cells {}
set gate_of_pin {}
foreach hook $macro_hooks {
  lassign $hook macro pin gated_net
  set iterm [$macro findITerm $pin]
  set leaf_net [$iterm getNet]
  set leaf [net_driver $leaf_net]
  if {$leaf eq ""} {
    error "eco2: [$macro getName]/$pin has no driver"
  }
  set leaf_master [[$leaf getMaster] getName]
  if {![dict exists $gate_for_leaf $leaf_master]} {
    error "eco2: [$macro getName]/$pin is driven by $leaf_master, which has no gate size"
  }
  set gate [net_driver $gated_net]
  if {$gate eq "" || ![dict exists $gate_clocks $gate]} {
    error "eco2: [$gated_net getName] has no new clock gate as its driver"
  }
  set parent_net [[$leaf findITerm A] getNet]
  set gate_master [dict get $gate_for_leaf $leaf_master]
  set on_trunk [expr {[llength [clock_sinks $parent_net]] > $trunk_sinks}]
  $gate swapMaster [[ord::get_db] findMaster $gate_master]
  set enable_net [[$macro findITerm [dict get $enable_of_clock $pin]] getNet]
  if {$enable_net eq "NULL"} {
    error "eco2: [$macro getName] has no net on its [dict get $enable_of_clock $pin] pin"
  }
  [$gate findITerm ENA] connect $enable_net
  dict set touched_nets [$enable_net getName] 1
  $gated_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $gated_net
  dict set touched_nets [$gated_net getName] 1
  if {$on_trunk} {
    # The leaf stays on the trunk, which keeps its load and its wires, and drives the gate alone, through the
    # branch delay that brings the pin into the skew of every sink. The buffers stand between the leaf and the
    # gate, beside the macro's clock pin.
    dict set touched_nets [$leaf_net getName] 1
    set box [$iterm getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setLocation $gate_x $gate_y
    lassign [$leaf getLocation] leaf_x leaf_y
    set branch_net $leaf_net
    set steps [expr {[llength $branch_delay] + 1}]
    foreach master $branch_delay {
      set index [llength $branch_cells]
      set buffer [new_instance eco2_branch_delay_$index $master]
      eco_net eco2_branch_clock_$index
      set next_net [$block findNet eco2_branch_clock_$index]
      $next_net setSigType CLOCK
      [$buffer findITerm A] connect $branch_net
      [$buffer findITerm Y] connect $next_net
      set share [expr {($index + 1.0) / $steps}]
      $buffer setLocation [expr {int($leaf_x + $share * ($gate_x - $leaf_x))}] [expr {int($leaf_y + $share * ($gate_y - $leaf_y))}]
      $buffer setPlacementStatus PLACED
      lappend branch_cells $buffer
      set branch_net $next_net
    }
    [$gate findITerm CLK] connect $branch_net
  } else {
    [$gate findITerm CLK] connect $parent_net
    dict set touched_nets [$parent_net getName] 1
    lassign [$leaf getLocation] leaf_x leaf_y
    $gate setLocation $leaf_x $leaf_y
  }
  $gate setPlacementStatus PLACED
  dict set gate_of_pin [$macro getName]/$pin [list [$gate getName] [[$gate getMaster] getName] [$leaf getName] $leaf_master]

  set loads 0
  foreach other [$leaf_net getITerms] {
    if {[$other getIoType] eq "INPUT"} {
      incr loads
    }
  }
  if {$loads == 0} {
    lappend removed_cells [$leaf getName]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  } else {
    puts "eco2: [$leaf getName] keeps $loads other loads"
  }
}
foreach gate $new_gates {
  if {[[$gate findITerm GCLK] getNet] eq "NULL" || [[$gate findITerm CLK] getNet] eq "NULL"} {
    error "eco2: clock gate [$gate getName] drives no macro clock pin"
  }
}
dict for {pin gate} $gate_of_pin {
  lassign $gate gate_name gate_master leaf_name leaf_master
  puts "eco2: $pin from $gate_name ($gate_master) in place of $leaf_name ($leaf_master)"
}
puts "eco2: [llength $removed_cells] leaf buffers removed"

# new gates of the patch that only rebuilt an enable now drive nothing, and go
set dead 1
while {$dead} {
  set dead 0
  foreach inst $new_cells {
    if {$inst in $new_gates} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      continue
    }
    puts "eco2: [$inst getName] drives nothing and is not placed"
    set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    set dead 1
  }
}
foreach net [$block getNets] {
  if {[string match eco2_* [$net getName]] && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set removed_file [open $out/removed_cells.txt w]
puts $removed_file [join $removed_cells \n]
close $removed_file

# other new cells stand at the mean place of the placed cells that share their nets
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
set placed {}
foreach inst [concat $frozen_cells $new_gates $branch_cells] {
  dict set placed $inst 1
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $placed $inst]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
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
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    error "eco2: no place found for [$inst getName]"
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

# test enables
# Each gate takes the test enable net of the nearest clock gate of release 1.2 whose net has room, so that the
# held buffers of the test enable tree keep their loads within bounds.
set enable_nets {}
foreach inst $frozen_cells {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      dict lappend enable_nets $net $inst
    }
  }
}
foreach gate $test_enables {
  lassign [$gate getLocation] x y
  set best ""
  set best_distance 1e30
  dict for {net gates} $enable_nets {
    if {[llength [$net getITerms]] > 24} {
      continue
    }
    foreach other $gates {
      lassign [$other getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco2: no test enable net with room near [$gate getName]"
  }
  [$gate findITerm SE] connect $best
  dict set touched_nets [$best getName] 1
  puts [format "eco2: %s takes test enable %s, %.1f um away" [$gate getName] [$best getName] [expr {$best_distance / double($dbu)}]]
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
puts "eco2: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# macro clock pins before and after, and the enables at the gates, on global route wires, latest corner
proc report_macro_pins {label} {
  foreach iterm [macro_clock_pins] {
    set pin [sta_pin $iterm]
    set name [get_full_name $pin]
    set after [get_property $pin arrival_max_rise]
    set was [dict get $::before $name]
    puts [format "%s %s arrival %.1f ps, was %.1f ps (%+.1f)" $label $name $after $was [expr {$after - $was}]]
  }
  foreach gate $::new_gates {
    set pin [get_pins "[$gate getName]/ENA"]
    set setup [lindex [find_timing_paths -to $pin -path_delay max] 0]
    set hold [lindex [find_timing_paths -to $pin -path_delay min] 0]
    if {$setup eq "" || $hold eq ""} {
      puts "$label [$gate getName]/ENA has no timed path"
      continue
    }
    puts [format "%s %s/ENA setup %.1f hold %.1f ps" $label [$gate getName] [get_property $setup slack] [get_property $hold slack]]
  }
}
estimate_parasitics -global_routing
report_macro_pins eco2_global

# detailed route of the changed nets, without repair
# Repair follows on the parasitics of the sign-off's extractor in sessions of one corner each, because on this
# router's own extraction the ECO read the register files' read enables 30 ps worse than the sign-off (run
# eco2-7), and repair on that figure placed 31 buffers that the sign-off did not call for.
detailed_route -output_drc $out/drc_route.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $out/drc.rpt
check_antennas -report_file $out/antenna.rpt

dict for {inst held} $held_status {
  lassign $held status dont_touch
  $inst setDoNotTouch $dont_touch
  $inst setPlacementStatus $status
}

# arrivals before the change and the cells of release 1.2, for the repair and its reports
set arrival_file [open $out/arrival_before.txt w]
dict for {name arrival} $before {
  puts $arrival_file "macro $name $arrival"
}
dict for {name arrival} $register_before {
  puts $arrival_file "register $name $arrival"
}
close $arrival_file
set frozen_file [open $out/frozen_cells.txt w]
foreach inst $frozen_cells {
  puts $frozen_file [$inst getName]
}
close $frozen_file
report_design_area

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

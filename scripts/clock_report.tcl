# clock insertion, skew, port register spread, utilization and SLVT share at one corner of the functional mode
source [file join [file dirname [info script]] measure_setup.tcl]

set core_insertion_limit 350.0
set core_skew_limit 80.0
set cfg_insertion_limit 420.0
set cfg_core_limit 80.0
set fwd_insertion_limit 350.0
set lane_skew_limit 80.0
set port_spread_limit 30.0
set slvt_limit 0.32

# clock arrival at a register clock pin, from its own active edge
# Every clock of the constraints has the default waveform, so its falling edge is at half the period.
proc edge_time {clock edge} {
  expr {$edge eq "rise" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}
}

# The cfg_clk divider is the source of the cfg_clk tree and stands on a branch of its own off the core_clk
# root by design, so it is left out of every core_clk figure, as the sign-off's offset entry does.
set divider_pattern u_clock_reset.cfg_divider*

set macro_cells [get_cells * -filter "is_memory == 1 || is_macro == 1"]
set macro_names [lmap cell $macro_cells {get_full_name $cell}]

# register clock pins of each clock, the divider apart
set excluded {}
proc arrivals {clock} {
  set result {}
  foreach edge {rise fall} {
    set start [edge_time $clock $edge]
    foreach pin [all_registers -${edge}_clock [get_clocks $clock] -clock_pins] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {$cell in $::macro_names} {
        continue
      }
      set arrival [expr {[get_property $pin arrival_max_$edge] - $start}]
      if {[string match $::divider_pattern $cell]} {
        dict set ::excluded [get_full_name $pin] [list $clock $arrival]
        continue
      }
      dict set result [get_full_name $pin] $arrival
    }
  }
  return $result
}

# macro clock pins by query
# The write clock of a register file launches nothing, so the timer does not count it among the register clock
# pins, and the pins are taken from the macros themselves. Every macro of the kit works on the rising edge.
set macro_arrivals {}
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      fail "macro clock pins" "[get_full_name $pin] carries [llength $clocks] clocks, not one"
      continue
    }
    dict set macro_arrivals [get_full_name $clocks] [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
}
if {[dict size $macro_arrivals] == 0} {
  fail "macro clock pins" "no macro clock pin found"
}

proc summary {values} {
  set list [dict values $values]
  set low [tcl::mathfunc::min {*}$list]
  set high [tcl::mathfunc::max {*}$list]
  set mean [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}]
  return [list $low $high $mean [llength $list]]
}

proc group_line {clock group values} {
  lassign [summary $values] low high mean count
  set ordered [lsort -real -stride 2 -index 1 $values]
  format "%-8s %-16s %5d  latency %7.1f to %7.1f ps  skew %6.1f ps  earliest %s  latest %s" $clock $group $count \
    $low $high [expr {$high - $low}] [lindex $ordered 0] [lindex $ordered end-1]
}

proc subset {values names} {
  set result {}
  foreach name $names {
    if {[dict exists $values $name]} {
      dict set result $name [dict get $values $name]
    }
  }
  return $result
}

# clock pins of the registers whose data comes from these ports or goes to them
proc input_registers {ports} {
  set result {}
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      lappend result [get_full_name $clock_pin]
    }
  }
  lsort -unique $result
}

proc output_registers {ports} {
  set result {}
  foreach pin [get_fanin -to $ports -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      lappend result [get_full_name $clock_pin]
    }
  }
  lsort -unique $result
}

proc limit_check {item value limit unit {where ""}} {
  if {!$::tree_built} {
    fail $item "clocks are ideal, the clock tree is not built"
  } elseif {$value > $limit} {
    fail $item [format "%.1f %s over the limit of %.1f%s" $value $unit $limit $where]
  } else {
    pass $item [format "%.1f %s within %.1f" $value $unit $limit]
  }
}

# registers and macro pins of each clock
set clock_data {}
set sink_data {}
foreach clock {core_clk cfg_clk fwd_clk} {
  set values [arrivals $clock]
  if {[dict size $values] == 0} {
    fail "$clock registers" "no register clock pin found"
    continue
  }
  dict set clock_data $clock $values
  set macros {}
  if {[dict exists $macro_arrivals $clock]} {
    set macros [dict get $macro_arrivals $clock]
  }
  dict set sink_data $clock [dict merge $values $macros]
}

# the divider, named as excluded
if {[dict size $excluded] == 0} {
  fail "cfg_clk divider" "no register clock pin matches $divider_pattern"
}
set reason "the cfg_clk divider, source of the cfg_clk tree on its own early branch (offset entry of the sign-off)"
dict for {name entry} $excluded {
  lassign $entry clock arrival
  if {$tree_built} {
    say [format "%-8s excluded %s  latency %.1f ps  %s" $clock $name $arrival $reason]
  } else {
    say "$clock excluded $name  $reason"
  }
}
foreach clock [dict keys $macro_arrivals] {
  if {![dict exists $sink_data $clock]} {
    fail "macro clock pins" "[dict size [dict get $macro_arrivals $clock]] pins on $clock, which has no register here"
  }
}

# insertion and skew
dict for {clock values} $clock_data {
  set sinks [dict get $sink_data $clock]
  set macros [dict remove $sinks {*}[dict keys $values]]
  if {!$tree_built} {
    say [format "%-8s %5d registers, %d macro clock pins, latency not measured, ideal clock" $clock \
      [dict size $values] [dict size $macros]]
    continue
  }
  if {[dict size $macros] == 0} {
    say [group_line $clock "registers" $values]
    continue
  }
  say [group_line $clock "every sink" $sinks]
  say [group_line $clock "registers" $values]
  say [group_line $clock "macro clock pins" $macros]
}

# each macro clock pin with its gate's lead
if {$tree_built} {
  dict for {clock pins} $macro_arrivals {
    dict for {name arrival} $pins {
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
      set cell [get_cells -of_objects $driver]
      set gate_clock [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
      if {[string match ICG* [get_property $cell ref_name]] && [llength $gate_clock] == 1} {
        set gate_arrival [get_property $gate_clock arrival_max_rise]
        say [format "%-8s macro %-48s latency %7.1f ps  gate %s clock %7.1f ps  lead %5.1f ps" $clock $name $arrival \
          [get_full_name $cell] $gate_arrival [expr {$arrival - $gate_arrival}]]
      } else {
        say [format "%-8s macro %-48s latency %7.1f ps  driven by %s (%s)" $clock $name $arrival \
          [get_full_name $cell] [get_property $cell ref_name]]
      }
    }
  }
}

# limits over every sink, and over the registers alone where a clock has macro pins
# A miss names the sinks that set it.
set limits [dict create core_clk [list $core_insertion_limit $core_skew_limit] cfg_clk [list $cfg_insertion_limit {}] \
  fwd_clk [list $fwd_insertion_limit {}]]
proc sink_at {values end} {
  set ordered [lsort -real -stride 2 -index 1 $values]
  set pin [expr {$end eq "latest" ? [lindex $ordered end-1] : [lindex $ordered 0]}]
  format "%s at %.1f ps" $pin [dict get $values $pin]
}
dict for {clock sinks} $sink_data {
  lassign [dict get $limits $clock] insertion_limit skew_limit
  set registers [dict get $clock_data $clock]
  foreach {group values} [list "" $sinks " register" $registers] {
    if {$group ne "" && [dict size $sinks] == [dict size $registers]} {
      continue
    }
    lassign [summary $values] low high
    limit_check "$clock$group insertion" $high $insertion_limit ps ", latest [sink_at $values latest]"
    if {$skew_limit ne ""} {
      limit_check "$clock$group skew" [expr {$high - $low}] $skew_limit ps \
        ", earliest [sink_at $values earliest], latest [sink_at $values latest]"
    }
  }
}
# the two clocks' registers against each other
if {[dict exists $clock_data cfg_clk] && [dict exists $clock_data core_clk]} {
  lassign [summary [dict merge [dict get $clock_data core_clk] [dict get $clock_data cfg_clk]]] low high
  limit_check "cfg_clk against core_clk" [expr {$high - $low}] $cfg_core_limit ps
}

# capture registers of each lane
for {set lane 0} {$lane < 4 && [dict exists $clock_data fwd_clk]} {incr lane} {
  set ports [get_ports "lane${lane}_data* lane${lane}_ctrl"]
  if {[llength $ports] != 17} {
    fail "lane $lane capture skew" "[llength $ports] lane ports found, not 17"
    continue
  }
  set capture [subset [dict get $clock_data fwd_clk] [input_registers $ports]]
  if {[dict size $capture] == 0} {
    fail "lane $lane capture skew" "no capture register found"
    continue
  }
  lassign [summary $capture] low high mean count
  if {$tree_built} {
    say [format "lane %d   %5d capture registers  latency %7.1f to %7.1f ps" $lane $count $low $high]
  } else {
    say [format "lane %d   %5d capture registers" $lane $count]
  }
  limit_check "lane $lane capture skew" [expr {$high - $low}] $lane_skew_limit ps
}

# port registers of each clock, against their mean
set timed_inputs [get_ports [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] \
                               {^(core_clk|fwd_clk|scan_clk|scan_en|test_mode|scan_in.*)$}]]
set timed_outputs [get_ports [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] \
                                {^scan_out.*$}]]
set port_pins [lsort -unique [concat [input_registers $timed_inputs] [output_registers $timed_outputs]]]
foreach clock {core_clk cfg_clk fwd_clk} {
  if {![dict exists $clock_data $clock]} {
    continue
  }
  set registers [subset [dict get $clock_data $clock] $port_pins]
  if {[dict size $registers] == 0} {
    fail "$clock port registers" "no port register found"
    continue
  }
  lassign [summary $registers] low high mean count
  set spread [expr {max($high - $mean, $mean - $low)}]
  if {$tree_built} {
    say [format "%-8s %5d port registers  mean %7.1f ps  from %7.1f to %7.1f" $clock $count $mean $low $high]
  } else {
    say [format "%-8s %5d port registers" $clock $count]
  }
  limit_check "$clock port registers" $spread $port_spread_limit "ps from the mean"
}

# utilization and SLVT share
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [regexp {^TAPCELL} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$core_area <= 0 || $cells == 0} {
  fail "utilization" "no core area or no cells"
} else {
  set utilization [expr {$cell_area / $core_area}]
  set share [expr {double($slvt) / $cells}]
  say [format "utilization %.1f%% of the core, %d standard cells, %d SLVT" [expr {100 * $utilization}] $cells $slvt]
  if {$share > $slvt_limit} {
    fail "SLVT share" [format "%.1f%% over the limit of %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  } else {
    pass "SLVT share" [format "%.1f%% within %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  }
}

finish

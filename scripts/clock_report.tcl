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
# root by design, so it is left out of the core_clk registers, as the sign-off's offset entry does.
set offset_registers {u_clock_reset.cfg_divider*}

proc arrivals {clock} {
  global offset_registers
  set result {}
  foreach edge {rise fall} {
    set start [edge_time $clock $edge]
    foreach pin [all_registers -${edge}_clock [get_clocks $clock] -clock_pins] {
      set name [get_full_name $pin]
      set cell [get_cells -of_objects $pin]
      if {[llength [lmap pattern $offset_registers {expr {[string match $pattern [get_full_name $cell]] ? 1 : [continue]}}]]} {
        continue
      }
      # macros' clock pins are reported apart: like the sign-off, skew counts registers
      if {[string match fake* [get_property $cell ref_name]]} {
        dict set ::macro_arrivals($clock) $name [expr {[get_property $pin arrival_max_$edge] - $start}]
        continue
      }
      dict set result $name [expr {[get_property $pin arrival_max_$edge] - $start}]
    }
  }
  return $result
}

proc summary {values} {
  set list [dict values $values]
  set low [tcl::mathfunc::min {*}$list]
  set high [tcl::mathfunc::max {*}$list]
  set mean [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}]
  return [list $low $high $mean [llength $list]]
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

# insertion and skew
set clock_data {}
foreach clock {core_clk cfg_clk fwd_clk} {
  set values [arrivals $clock]
  if {[dict size $values] == 0} {
    fail "$clock registers" "no register clock pin found"
    continue
  }
  dict set clock_data $clock $values
  lassign [summary $values] low high mean count
  if {$tree_built} {
    say [format "%-8s %5d registers  latency %7.1f to %7.1f ps  skew %6.1f ps" $clock $count $low $high [expr {$high - $low}]]
    set ordered [lsort -real -stride 2 -index 1 $values]
    say "         earliest [lindex $ordered 0], latest [lindex $ordered end-1]"
    if {[info exists ::macro_arrivals($clock)]} {
      lassign [summary $::macro_arrivals($clock)] macro_low macro_high macro_mean macro_count
      say [format "%-8s %5d macro clock pins  latency %7.1f to %7.1f ps" $clock $macro_count $macro_low $macro_high]
    }
  } else {
    say [format "%-8s %5d registers  latency not measured, ideal clock" $clock $count]
  }
}

proc limit_check {item value limit unit} {
  if {!$::tree_built} {
    fail $item "clocks are ideal, the clock tree is not built"
  } elseif {$value > $limit} {
    fail $item [format "%.1f %s over the limit of %.1f" $value $unit $limit]
  } else {
    pass $item [format "%.1f %s within %.1f" $value $unit $limit]
  }
}

if {[dict exists $clock_data core_clk]} {
  lassign [summary [dict get $clock_data core_clk]] low high
  limit_check "core_clk insertion" $high $core_insertion_limit ps
  limit_check "core_clk skew" [expr {$high - $low}] $core_skew_limit ps
}
if {[dict exists $clock_data cfg_clk]} {
  lassign [summary [dict get $clock_data cfg_clk]] low high
  limit_check "cfg_clk insertion" $high $cfg_insertion_limit ps
  if {[dict exists $clock_data core_clk]} {
    lassign [summary [dict merge [dict get $clock_data core_clk] [dict get $clock_data cfg_clk]]] low high
    limit_check "cfg_clk against core_clk" [expr {$high - $low}] $cfg_core_limit ps
  }
}
if {[dict exists $clock_data fwd_clk]} {
  lassign [summary [dict get $clock_data fwd_clk]] low high
  limit_check "fwd_clk insertion" $high $fwd_insertion_limit ps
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

# arrival spread of each lane FIFO's Gray pointer buses at their first synchronizer stage, at one corner
source [file join [file dirname [info script]] measure_setup.tcl]

set spread_limit 300.0

# clock tree pins from a register back to its clock root, root side first
# The walk stops at the first cell that is neither a buffer, an inverter nor a clock gate, which is the
# domain's clock mux and common to every register of the bus.
proc clock_path {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set iterm [$inst findITerm CLK]
  set pins {}
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set pins [linsert $pins 0 "[$inst getName]/[[$driver getMTerm] getName]"]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $pins
}

# early and late arrival differ by the derates along the clock path that every launch register shares, which
# cannot move one bit against another, so that difference is credited
proc common_path_credit {registers} {
  set common [clock_path [lindex $registers 0]]
  foreach cell [lrange $registers 1 end] {
    set path [clock_path $cell]
    set shared 0
    while {$shared < [llength $common] && $shared < [llength $path]
           && [lindex $common $shared] eq [lindex $path $shared]} {
      incr shared
    }
    set common [lrange $common 0 [expr {$shared - 1}]]
  }
  if {[llength $common] == 0} {
    return 0.0
  }
  set pin [get_pins [lindex $common end]]
  expr {min([get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise],
            [get_property $pin arrival_max_fall] - [get_property $pin arrival_min_fall])}
}

# The pin arrivals carry the launch clock latency; the paths do not, because their bound ignores it. The
# spread runs from the earliest early arrival to the latest late one, so it holds the derates too.
proc bus_spread {lane launch sync} {
  set prefix "g_lane\[$lane\].u_lane.u_fifo"
  set registers {}
  foreach cell [get_cells "$prefix.${launch}*"] {
    if {[llength [get_pins -of_objects $cell -filter "is_clock == 1"]] > 0} {
      lappend registers $cell
    }
  }
  set inputs [get_pins "$prefix.$sync.meta*/D"]
  if {[llength $registers] == 0 || [llength $inputs] == 0 || [llength $registers] != [llength $inputs]} {
    fail "lane $lane $launch" "[llength $registers] pointer registers and [llength $inputs] synchronizer inputs"
    return
  }
  set earliest ""
  set latest ""
  foreach pin $inputs {
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  set credit [expr {$::tree_built ? [common_path_credit $registers] : 0.0}]
  set spread [expr {$latest - $earliest - $credit}]
  say [format "lane %d  %-10s %d bits  earliest %7.1f  latest %7.1f  common path credit %5.1f  spread %6.1f ps" \
         $lane $launch [llength $inputs] $earliest $latest $credit $spread]
  if {!$::tree_built} {
    fail "lane $lane $launch spread" "clocks are ideal, so the launch clock latency is missing"
  } elseif {$spread > $::spread_limit} {
    fail "lane $lane $launch spread" [format "%.1f ps over the limit of %.1f" $spread $::spread_limit]
  } else {
    pass "lane $lane $launch spread" [format "%.1f ps within %.1f" $spread $::spread_limit]
  }
}

for {set lane 0} {$lane < 4} {incr lane} {
  bus_spread $lane write_gray u_write_sync
  bus_spread $lane read_gray u_read_sync
}

finish

# setup and hold margin of every lane input at its capture registers, against the pin window, at one corner
source [file join [file dirname [info script]] measure_setup.tcl]

# The constraints give the lane window as input delays against the pin on both fwd_clk edges, so the slack of
# each port's path to a capture register is its margin inside the window.
proc worst_slack {port pin delay} {
  set path [find_timing_paths -from $port -to $pin -path_delay $delay]
  if {$path eq ""} {
    return ""
  }
  get_property $path slack
}

proc low {a b} {
  if {$a eq ""} {
    return $b
  }
  if {$b eq ""} {
    return $a
  }
  expr {min($a, $b)}
}

proc shown {value} {
  if {$value eq ""} {
    return [format "%8s" "-"]
  }
  format "%8.1f" $value
}

say [format "%-4s %-15s %8s %8s %8s %8s" lane input setup hold setup hold]
say [format "%-4s %-15s %17s %17s" "" "" "rising edge" "falling edge"]
set worst_setup ""
set worst_hold ""
set lane_summary {}
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_setup ""
  set lane_hold ""
  set names {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "lane${lane}_data\[$bit\]"
  }
  lappend names "lane${lane}_ctrl"
  foreach name $names {
    set port [get_ports $name]
    if {$port eq ""} {
      fail "$name" "no such port"
      continue
    }
    set margins {rise_setup "" rise_hold "" fall_setup "" fall_hold ""}
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set cell [get_cells -of_objects $pin]
      if {$cell eq "" || [get_property $pin is_port]} {
        continue
      }
      set edge [expr {[regexp {^(SDFL|DFFL)} [get_property $cell ref_name]] ? "fall" : "rise"}]
      dict set margins ${edge}_setup [low [dict get $margins ${edge}_setup] [worst_slack $port $pin max]]
      dict set margins ${edge}_hold [low [dict get $margins ${edge}_hold] [worst_slack $port $pin min]]
    }
    say [format "%-4d %-15s %s %s %s %s" $lane $name [shown [dict get $margins rise_setup]] \
           [shown [dict get $margins rise_hold]] [shown [dict get $margins fall_setup]] [shown [dict get $margins fall_hold]]]
    dict for {key value} $margins {
      if {$value eq ""} {
        fail "$name" "no timed path to a [lindex [split $key _] 0]-edge capture register"
      } elseif {[string match *setup $key]} {
        set lane_setup [low $lane_setup $value]
      } else {
        set lane_hold [low $lane_hold $value]
      }
    }
  }
  lappend lane_summary [list $lane $lane_setup $lane_hold]
  set worst_setup [low $worst_setup $lane_setup]
  set worst_hold [low $worst_hold $lane_hold]
}

say ""
say [format "%-4s %8s %8s" lane setup hold]
foreach row $lane_summary {
  lassign $row lane setup hold
  say [format "%-4d %s %s" $lane [shown $setup] [shown $hold]]
}

if {$worst_setup eq "" || $worst_hold eq ""} {
  fail "lane margins" "no margin measured"
} else {
  say [format "worst setup margin %.1f ps, worst hold margin %.1f ps" $worst_setup $worst_hold]
  if {!$tree_built} {
    fail "lane margins" "clocks are ideal, so the capture clock insertion is missing"
  } elseif {$worst_setup < 0 || $worst_hold < 0} {
    fail "lane margins" "a capture register misses the window"
  } else {
    pass "lane margins" "setup and hold met inside the window on every lane"
  }
}

finish

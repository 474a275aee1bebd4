# slew at every pin of the clock trees against the constraints' clock path limit, at one corner and mode
source [file join [file dirname [info script]] measure_setup.tcl]

# clock path limit as the constraints write it
# Only a plain number can be read here; the tightest limit is applied to every clock tree.
set limit ""
foreach file [concat [list $sdc_file] [expr {$edits_file eq "" ? {} : [list $edits_file]}]] {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
      continue
    }
    if {![regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)} $line -> value]} {
      close $handle
      fail "clock slew limit" "cannot read the value in: [string trim $line]"
      finish
    }
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  close $handle
}
if {$limit eq ""} {
  pass "clock slew" "[file tail $sdc_file] sets no set_max_transition on clock paths, so there is no limit to measure"
  finish
}
say "clock path slew limit $limit ps"
if {!$tree_built} {
  fail "clock slew" "clocks are ideal, the clock tree is not built"
  finish
}

# pins of the clock trees, from each clock source through buffers, gates and muxes down to the clock pins
set block [ord::get_db_block]
proc source_net {name} {
  set block [ord::get_db_block]
  if {[string first / $name] < 0} {
    return [[$block findBTerm $name] getNet]
  }
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  [$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet
}

set tree_pins [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [source_net [get_full_name $source]]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
}
set seen [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    dict set tree_pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        dict set tree_pins "[$inst getName]/[[$output getMTerm] getName]" 1
        lappend queue [$output getNet]
      }
    }
  }
}
if {[dict size $tree_pins] == 0} {
  fail "clock slew" "no clock tree pin found"
  finish
}

# slew at each pin
set worst 0.0
set worst_pin ""
set over 0
set unmatched 0
foreach name [dict keys $tree_pins] {
  set pin [get_pins $name]
  if {$pin eq ""} {
    incr unmatched
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 10} {
      say [format "over  %7.1f ps  %s" $slew $name]
    }
  }
}
say [format "%d clock tree pins, worst slew %.1f ps at %s" [dict size $tree_pins] $worst $worst_pin]
if {$unmatched > 0} {
  fail "clock slew" "$unmatched clock tree pins not found by the timer"
}
if {$over > 0} {
  fail "clock slew" [format "%d pins over the limit of %s ps" $over $limit]
} else {
  pass "clock slew" [format "worst %.1f ps within %s ps" $worst $limit]
}

finish

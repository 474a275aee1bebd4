# slew at every pin of the clock trees against the clock-pin, library and constraint limits, one corner and mode
source [file join [file dirname [info script]] measure_setup.tcl]

# clock-pin slew limit of the specification's clock targets, at the typical corner
# It holds the clock pins of registers and macros. A clock gate's clock pin is an inner pin of the tree, held to
# the library's limit like a buffer's input, and its worst slew is reported.
set clock_pin_limit 60.0
set clock_pin_corner tt
set clock_pin_kinds {register macro}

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
  say "[file tail $sdc_file] sets no set_max_transition on clock paths"
} else {
  say "clock path slew limit $limit ps"
}
if {!$tree_built} {
  fail "clock slew" "clocks are ideal, the clock tree is not built"
  finish
}

# pins of the clock trees, from each clock source through buffers, gates and muxes down to the clock pins
# Each input pin is marked with the kind of cell it enters, so that clock pins can be told apart below.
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
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$master isBlock]} {
      dict set tree_pins $name macro
      continue
    }
    if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      dict set tree_pins $name register
      continue
    }
    dict set tree_pins $name [expr {[string match ICG* [$master getName]] ? "gate" : "tree"}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        dict set tree_pins "[$inst getName]/[[$output getMTerm] getName]" tree
        lappend queue [$output getNet]
      }
    }
  }
}
if {[dict size $tree_pins] == 0} {
  fail "clock slew" "no clock tree pin found"
  finish
}

# slew at each pin, the clock pins told apart by their library's clock attribute
foreach kind {register gate macro} {
  set pin_count($kind) 0
  set worst_slew($kind) 0.0
  set worst_name($kind) ""
}
set worst_tree 0.0
set worst_tree_pin ""
set unmatched 0
set pin_kind [dict create]
set clock_pin_over {}
set limit_over {}
foreach name [dict keys $tree_pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr unmatched
    continue
  }
  set kind [dict get $tree_pins $name]
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_tree} {
    set worst_tree $slew
    set worst_tree_pin $name
  }
  if {$limit ne "" && $slew > $limit} {
    lappend limit_over [list $slew $name $limit]
  }

  if {![get_property $pin is_clock]} {
    set kind tree
  }
  dict set pin_kind $name $kind
  if {$kind eq "tree"} {
    continue
  }
  incr pin_count($kind)
  if {$slew > $worst_slew($kind)} {
    set worst_slew($kind) $slew
    set worst_name($kind) $name
  }
  if {$corner eq $clock_pin_corner && $kind in $clock_pin_kinds && $slew > $clock_pin_limit} {
    lappend clock_pin_over [list $slew $name $clock_pin_limit]
  }
}
set clock_pins [expr {$pin_count(register) + $pin_count(gate) + $pin_count(macro)}]
say [format "%d clock tree pins, of which %d clock pins: %d register, %d gate and %d macro" [dict size $tree_pins] \
  $clock_pins $pin_count(register) $pin_count(gate) $pin_count(macro)]
foreach kind {register gate macro} {
  say [format "worst %-8s clock pin %6.1f ps  %s" $kind $worst_slew($kind) $worst_name($kind)]
}
say [format "worst tree pin %6.1f ps  %s" $worst_tree $worst_tree_pin]

# library limits, as the timer applies them to the whole design
# The timer takes the tighter of the library's and the constraints' clock path limit, so a row at the
# constraints' limit is left to their own item below. The macro views set no max_transition on their clock
# pins and the timer applies a library's default to outputs only, so a macro clock pin is held here only
# through the output that drives it.
with_output_to_variable report {report_check_types -max_slew -violators}
set library_over {}
set rows 0
foreach line [split $report \n] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name row_limit row_slew]} {
    fail "library slew" "cannot read the timer's line: $line"
    continue
  }
  incr rows
  if {[dict exists $pin_kind $name] && ($limit eq "" || $row_limit < $limit)} {
    lappend library_over [list $row_slew $name $row_limit]
  }
}
set violations [sta::max_slew_violation_count]
if {$rows != $violations} {
  fail "library slew" "the timer counts $violations pins over their limit, its report lists $rows"
}

# pins over a limit
# Every macro clock pin over a limit is listed, and of the other pins the ten with the most slew.
proc list_over {entries label} {
  set shown 0
  foreach entry [lsort -real -decreasing -index 0 $entries] {
    lassign $entry slew name entry_limit
    if {$shown < 10 || [dict get $::pin_kind $name] eq "macro"} {
      say [format "over %7.1f ps  %-11s %6.1f ps  %s" $slew $label $entry_limit $name]
      incr shown
    }
  }
  if {[llength $entries] > $shown} {
    say "over ... and [expr {[llength $entries] - $shown}] more"
  }
}

if {$corner eq $clock_pin_corner} {
  list_over $clock_pin_over "clock pin"
  set worst_clock_pin [tcl::mathfunc::max $worst_slew(register) $worst_slew(macro)]
  if {[llength $clock_pin_over] > 0} {
    fail "clock-pin slew" [format "%d of %d register and macro clock pins over %s ps" [llength $clock_pin_over] \
      [expr {$pin_count(register) + $pin_count(macro)}] $clock_pin_limit]
  } else {
    pass "clock-pin slew" [format "worst %.1f ps within %s ps" $worst_clock_pin $clock_pin_limit]
  }
} else {
  say "clock-pin slew: the limit of $clock_pin_limit ps holds at $clock_pin_corner"
}

list_over $library_over "library"
if {[llength $library_over] > 0} {
  fail "library slew" "[llength $library_over] of [dict size $pin_kind] clock tree pins over their limit"
} else {
  pass "library slew" "no clock tree pin over its limit"
}

if {$limit ne ""} {
  list_over $limit_over "constraints"
  if {[llength $limit_over] > 0} {
    fail "clock path slew" [format "%d of %d clock tree pins over the limit of %s ps" [llength $limit_over] \
      [dict size $pin_kind] $limit]
  } else {
    pass "clock path slew" [format "worst %.1f ps within %s ps" $worst_tree $limit]
  }
}

# every macro clock pin on a tree
set macro_pins 0
set missing 0
foreach macro $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      incr macro_pins
      set name [get_full_name $pin]
      if {![dict exists $pin_kind $name] || [dict get $pin_kind $name] ne "macro"} {
        say "off the trees: $name"
        incr missing
      }
    }
  }
}
if {$macro_pins == 0} {
  fail "clock slew" "no macro clock pin found"
} elseif {$missing > 0} {
  fail "clock slew" "$missing of $macro_pins macro clock pins not reached from a clock source"
}

if {$unmatched > 0} {
  fail "clock slew" "$unmatched clock tree pins not found by the timer"
}

finish

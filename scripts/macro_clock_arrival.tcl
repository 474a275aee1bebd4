# clock arrival and slew at every macro clock pin, at one corner and mode
# With env REFERENCE, a table of the same kind from the release before the change, every pin must arrive within
# 10 ps of its arrival there.
source [file join [file dirname [info script]] measure_setup.tcl]

set most_shift 10.0

# Grid bank 5's leaf hangs on a trunk net, so in release 1.2 its pin arrived about 130 ps ahead of the other
# macro pins. The ECO moves it into the skew of every sink by design, and the clock report and its path slacks
# judge it; here its shift is printed only.
set moved_by_design {u_grid_memory.g_bank[5].u_sram.u_macro/clk}

if {!$tree_built} {
  fail "macro clock arrival" "clocks are ideal, the clock tree is not built"
  finish
}

set reference {}
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
  set handle [open [require_file $::env(REFERENCE)]]
  foreach line [split [read $handle] \n] {
    if {[regexp {^pin (\S+) arrival (\S+) ps} $line -> name time]} {
      dict set reference $name $time
    }
  }
  close $handle
  if {[dict size $reference] == 0} {
    fail "macro clock arrival" "no pin in the reference table $::env(REFERENCE)"
    finish
  }
  say "reference: $::env(REFERENCE), [dict size $reference] pins"
}

# macro clock pins by query
set pins {}
foreach inst [get_cells * -filter "is_memory == 1 || is_macro == 1"] {
  foreach pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
    lappend pins $pin
  }
}
if {[llength $pins] == 0} {
  fail "macro clock arrival" "no macro clock pin found"
  finish
}

set worst_shift 0.0
foreach pin $pins {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    fail "macro clock arrival" "$name has no clock arrival"
    continue
  }
  set line [format "pin %s arrival %.1f ps slew %.1f ps" $name $arrival $slew]
  if {[dict size $reference]} {
    if {![dict exists $reference $name]} {
      fail "macro clock arrival" "$name is not in the reference table"
      continue
    }
    set shift [expr {$arrival - [dict get $reference $name]}]
    append line [format " was %.1f ps shift %+.1f ps" [dict get $reference $name] $shift]
    if {$name in $moved_by_design} {
      say "$line, moved by design"
      continue
    }
    if {abs($shift) > abs($worst_shift)} {
      set worst_shift $shift
    }
    if {abs($shift) > $most_shift} {
      fail "macro clock arrival" [format "%s moved %+.1f ps, more than %.0f ps" $name $shift $most_shift]
    }
  }
  say $line
}
if {[dict size $reference] && [dict size $reference] != [llength $pins]} {
  fail "macro clock arrival" "[llength $pins] macro clock pins against [dict size $reference] in the reference"
}
if {$failures == 0} {
  if {[dict size $reference]} {
    pass "macro clock arrival" [format "%d pins, largest shift %+.1f ps within %.0f ps, %d moved by design" \
      [expr {[llength $pins] - [llength $moved_by_design]}] $worst_shift $most_shift [llength $moved_by_design]]
  } else {
    pass "macro clock arrival" "[llength $pins] pins"
  }
}
finish

# scan_en from its port to the scan enable pin of every scan register, in the shift constraints at one corner
# Both modes hold scan_en by case analysis, so neither times its fall into the capture cycle or its rise after
# it. Here scan_en is released and timed against the next and the same scan_clk edge, with the window that the
# integration notes give the chip's test controller: from the rising scan_clk edge at the pin to 1500 ps after
# it. That is 500 ps less than the other scan ports' budget, because the falling-edge lane registers at the
# chain heads take scan_en half a period later and the tree takes up to 876 ps at SS (run shift-1). The clock
# gates' test enables take test_mode as well, which stays 1 through capture, so they do not switch.
source [file join [file dirname [info script]] measure_setup.tcl]

if {$mode ne "shift"} {
  fail "scan enable" "the scan enable tree is timed in the shift constraints only, not in $mode"
  finish
}
if {!$tree_built} {
  fail "scan enable" "clocks are ideal, the clock tree is not built"
  finish
}

unset_case_analysis [get_ports scan_en]
set scan_ports [at_mean_arrival scan_clk]
set_input_delay {*}$scan_ports -max 1500 [get_ports scan_en]
set_input_delay {*}$scan_ports -min 0 [get_ports scan_en]

set registers [get_cells -filter "ref_name =~ SDF*"]
set enable_pins [get_pins -of_objects $registers -filter "name == SE"]
say "scan registers: [llength $registers], scan enable pins: [llength $enable_pins]"
if {[llength $enable_pins] == 0 || [llength $enable_pins] != [llength $registers]} {
  fail "scan enable" "[llength $registers] scan registers but [llength $enable_pins] scan enable pins"
  finish
}

# delay of the tree and the slack of each scan enable pin, one path to each pin
proc tree_paths {delay} {
  find_timing_paths -path_delay $delay -through [get_ports scan_en] -to $::enable_pins \
    -group_path_count 1000000 -endpoint_path_count 1
}
foreach delay {max min} {
  set reached 0
  set earliest ""
  set latest ""
  set worst ""
  foreach path_end [tree_paths $delay] {
    set points [get_property $path_end points]
    set start [get_property [lindex $points 0] arrival]
    set arrival [expr {[get_property [lindex $points end] arrival] - $start}]
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    incr reached
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $pin]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $pin]
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin]
    }
  }
  set check [dict get {max setup min hold} $delay]
  if {$reached != [llength $enable_pins]} {
    fail "scan enable $check" "scan_en reaches $reached of [llength $enable_pins] scan enable pins"
    continue
  }
  say [format "scan_en %s: delay %.1f to %.1f ps from the port, earliest %s, latest %s" $delay \
    [lindex $earliest 0] [lindex $latest 0] [lindex $earliest 1] [lindex $latest 1]]
  set text [format "worst slack %.1f ps at %s, scan_clk period %.0f ps" [lindex $worst 0] [lindex $worst 1] \
    [get_property [get_clocks scan_clk] period]]
  if {[lindex $worst 0] < 0} {
    fail "scan enable $check" $text
  } else {
    pass "scan enable $check" $text
  }
}
finish

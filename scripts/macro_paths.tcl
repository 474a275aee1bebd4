source [file join [file dirname [info script]] measure_setup.tcl]

set side [expr {$corner eq "ff" ? "min" : "max"}]
say "macro paths, $mode, corner $corner, [expr {$side eq "max" ? "setup" : "hold"}] slack"

proc worst {args} {
  set paths [find_timing_paths -path_delay $::side -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# enable of each macro clock gate at the gate's clock pin
set gates {}
foreach macro [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set gate [get_cells -of_objects $driver]
    if {![string match ICG* [get_property $gate ref_name]]} {
      fail "macro gate" "[get_full_name $pin] is driven by [get_property $gate ref_name]"
      continue
    }
    lappend gates [list [get_full_name $pin] [get_full_name $gate]]
  }
}
if {[llength $gates] != 15} {
  fail "macro gates" "[llength $gates] found, 15 expected"
}
foreach entry [lsort -index 0 $gates] {
  lassign $entry macro_pin gate
  lassign [worst -to [get_pins $gate/ENA]] slack start
  say [format "enable %-48s %8s ps  from %s" $macro_pin [expr {$slack eq "" ? "none" : [format %.1f $slack]}] $start]
  if {$slack ne "" && $slack < 0} {
    fail "enable" "[get_full_name $macro_pin] at [format %.1f $slack] ps"
  }
}

# every path into and out of each macro
foreach macro [lsort [lmap cell [get_cells -filter "ref_name =~ fake*"] {get_full_name $cell}]] {
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input && is_clock == 0"]
  lassign [worst -to $inputs] in_slack in_start in_end
  lassign [worst -from [get_cells $macro]] out_slack out_start out_end
  say [format "macro %-42s into %8.1f ps at %s  out of %8.1f ps to %s" $macro $in_slack [file tail $in_end] $out_slack $out_end]
  foreach slack [list $in_slack $out_slack] {
    if {$slack ne "" && $slack < 0} {
      fail "macro path" "$macro at [format %.1f $slack] ps"
    }
  }
}

# worst path of each clock
foreach clock {core_clk cfg_clk fwd_clk scan_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    continue
  }
  lassign [worst -path_group $clock] slack start end
  if {$slack ne ""} {
    say [format "clock %-8s %8.1f ps  %s to %s" $clock $slack $start $end]
  }
}

finish

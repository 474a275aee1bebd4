# slack at every AXI4-Lite port and sym_strobe of the hand-off netlist, parasitics and functional constraints
# of one corner, with the clock arrival at each register that their budgets count from
# (env CORNER, HANDOFF, LIBERTY, PLATFORM_DIR, FIGURES)
set figures $::env(FIGURES)
set reference_file [file rootname $figures].reference
file delete $figures $reference_file

# the read-back's session, functional mode
set ::env(MODE) func
set ::env(REPORT) [file rootname $figures].readback
source [file join [file dirname [info script]] handoff_readback.tcl]

# per-port slack
# A port's own vertex slack is no figure where nothing is timed behind it, so each comes from the worst path
# that starts or ends at the port, and a port with no path has none.
proc port_slack {port path_delay} {
  set from_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slacks [lmap path [find_timing_paths $from_to $port -path_delay $path_delay] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

set channel [open $figures w]
foreach port [get_ports {axil_* sym_strobe}] {
  puts $channel [format "block %s %s setup %s hold %s" $corner [get_full_name $port] \
    [port_slack $port max] [port_slack $port min]]
}
close $channel

# clock arrival at the reference pins of the cfg_clk budgets and at the root of cfg_clk
set channel [open $sdc]
set text [read $channel]
close $channel
set pins {}
foreach {line pin} [regexp -all -inline -line \
    {^set_(?:input|output)_delay .*-clock \[get_clocks \{cfg_clk\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  lappend pins $pin
}
if {![llength $pins]} {
  fail "no cfg_clk budget with a reference pin in $sdc"
}
if {![regexp -line {^create_generated_clock -name cfg_clk .*\[get_pins \{([^\}]+)\}\]$} $text -> root]} {
  fail "no cfg_clk in $sdc"
}
set arrivals [list root $root]
foreach pin [lsort -unique $pins] {
  lappend arrivals reference $pin
}
set channel [open $reference_file w]
foreach {kind pin} $arrivals {
  sta::redirect_string_begin
  report_arrival -digits 6 [get_pins $pin]
  set arrival [sta::redirect_string_end]
  if {![regexp {\(cfg_clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
    fail "no rising cfg_clk arrival at $pin: $arrival"
  }
  puts $channel [list $kind $pin $early $late]
}
close $channel
puts "model_check block $corner: [llength [get_ports {axil_* sym_strobe}]] ports in $figures"

# hand-off netlist, parasitics and constraints of one mode and corner, with the kit's cells and the macros
# (env MODE, CORNER, HANDOFF, LIBERTY, PLATFORM_DIR, REPORT)
set design fhc_slice
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set report $::env(REPORT)
file delete $report

proc fail {text} {
  puts "FAIL $::mode $::corner: $text"
  exit 1
}

set netlist $handoff/$design.v
set sdc $handoff/$design.$mode.$corner.sdc
set spef $handoff/$design.$corner.spef
foreach path [list $netlist $sdc $spef] {
  if {![file readable $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}

# libraries of the corner
# The sequential cells come from the copies whose clock gates pass the clock with the enable held, as in the
# sign-off's timing; the macros have a typical view only, which the constraints derate.
set kit [string toupper $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                      OA_${vt}_${kit}_nldm_211120.lib.gz SIMPLE_${vt}_${kit}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
  read_liberty $::env(LIBERTY)/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# the views
# The parasitics follow the constraints, so that the loads that these set are annotated with them.
if {[catch {
  read_verilog $netlist
  link_design $design
  read_sdc $sdc
  read_spef $spef
} message]} {
  fail "the views do not read: $message"
}

# analysis as in the sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# parasitics on every net that has a load
# Unread inputs, tie cells and unused macro outputs drive nothing, and the extraction leaves them out.
set annotation [file rootname $report].annotation
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set missing 0
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set owner ""
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  } else {
    set owner [get_full_name [get_cells -of_objects $driver]]
  }
  foreach pin [get_fanout -from $driver -levels 1 -flat] {
    if {[get_full_name $pin] ne $name && ($owner eq "" || ![string match "$owner/*" [get_full_name $pin]])} {
      puts "unannotated net with loads: $name"
      incr missing
      break
    }
  }
}
close $channel
if {$missing} {
  fail "$missing driven nets have no parasitics"
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set channel [open $report w]
puts $channel [format "readback %s %s setup %.4f hold %.4f" $mode $corner $setup $hold]
close $channel
puts [format "readback %s %s setup %.4f ps hold %.4f ps" $mode $corner $setup $hold]

source [file join [file dirname [info script]] backend.tcl]

# One mode and corner of the routed ECO layout (env MODE, CORNERS), timed on the parasitics of the open
# extractor that the sign-off uses (env SPEF), with setup or hold repair below a margin (env REPAIR).
set mode $::env(MODE)
set corner $corners
set repair $::env(REPAIR)
set label "eco2_timing $::env(PHASE) $mode $corner"
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
source $::env(TIMING_SETTINGS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
read_spef $::env(SPEF)
set block [ord::get_db_block]
set out [file dirname $::env(ECO_OUT)]

# worst slack by class
proc worst {side args} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    return none
  }
  format %.1f [get_property $path slack]
}
proc report_classes {label} {
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
    set gate [get_full_name $cell]
    if {[regexp {u_sram\.u_clock_gate|u_record_(low|high)\.u_(read|write)_gate} $gate]} {
      set pin [get_pins $gate/ENA]
      puts "$label enable $gate setup [worst max -to $pin] hold [worst min -to $pin]"
    }
  }
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ fake*"] {
    set macro [get_full_name $cell]
    set pins [get_pins $macro/*]
    puts "$label into $macro setup [worst max -to $pins] hold [worst min -to $pins]"
    puts "$label out $macro setup [worst max -from $pins] hold [worst min -from $pins]"
  }
  puts "$label design setup [worst max] hold [worst min]"
  report_tns -digits 1
}
report_classes $label

# clock arrival at the macro pins and the registers against release 1.2
# The arrivals before the change were read at the slow corner in the functional mode.
if {$mode eq "func" && $corner eq "ss"} {
  set arrival_file [open $::env(ARRIVAL_BEFORE)]
  set shifts {}
  foreach line [split [read $arrival_file] \n] {
    if {[llength $line] != 3} {
      continue
    }
    lassign $line kind name was
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set now [get_property $pin arrival_max_rise]
    if {$kind eq "macro"} {
      puts [format "%s macro %s arrival %.1f ps, was %.1f ps (%+.1f)" $label $name $now $was [expr {$now - $was}]]
    } else {
      lappend shifts [expr {$now - $was}]
    }
  }
  close $arrival_file
  puts [format "%s %d registers move %+.1f to %+.1f ps" $label [llength $shifts] \
    [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
}

if {$repair eq "none"} {
  exit
}

# repair below the margin with every placed cell held, so that repair only adds buffers
# Setup keeps 5 ps on these parasitics for the routing of the repaired nets. Hold keeps 5 ps too, as added hold
# uncertainty over the constraints' 10 ps with a margin just under 0: with a margin of 0 or more the router
# also pads every end that meets hold by less than it allows for coupling, which put 328 buffers on paths of
# release 1.2 at FF that this parasitics reading passes by 6.8 ps or more (run eco2-7).
set margin 5.0
# Repair legalizes its own buffers as it goes and moved five neighbours by a site or two (run eco2-7), so
# every placed cell is held firm from here on.
set held {}
foreach inst [$block getInsts] {
  dict set held $inst [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
global_route -start_incremental
if {$repair eq "setup"} {
  repair_timing -setup -setup_margin $margin
} else {
  foreach clock [all_clocks] {
    set_clock_uncertainty -hold [expr {10.0 + $margin}] $clock
  }
  # In shift the lane FIFO Gray buses keep their functional bound, as in the frozen shift repair.
  if {$mode eq "shift"} {
    set_max_delay 220 -ignore_clock_latency \
      -from [get_cells *u_fifo.write_gray*] -to [get_pins *u_fifo.u_write_sync.meta*/D]
    set_max_delay 220 -ignore_clock_latency \
      -from [get_cells *u_fifo.read_gray*] -to [get_pins *u_fifo.u_read_sync.meta*/D]
  }
  repair_timing -hold -hold_margin -0.001
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $held $inst]} {
    lappend added $inst
  }
}
puts "$label [llength $added] cells added by $repair repair"
set added_file [open $out/repair_${mode}_$corner.txt a]
foreach inst $added {
  puts $added_file "[$inst getName] [[$inst getMaster] getName]"
}
close $added_file

if {[llength $added]} {
  detailed_placement
  check_placement -verbose
  set changed {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed $net 1
      }
    }
  }
  foreach net [dict keys $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$label [dict size $changed] nets to route again"
  global_route -end_incremental -congestion_report_file $out/congestion_${mode}_$corner.rpt
  detailed_route -output_drc $out/drc_${mode}_$corner.rpt -droute_end_iter 64 -verbose 1
  detailed_route -check_only -output_drc $out/drc.rpt
  check_antennas -report_file $out/antenna.rpt
} else {
  global_route -end_incremental
}
dict for {inst status} $held {
  lassign $status placement dont_touch
  $inst setPlacementStatus $placement
  $inst setDoNotTouch $dont_touch
}

write_db $::env(ECO_OUT)
write_def [file rootname $::env(ECO_OUT)].def
write_verilog [file rootname $::env(ECO_OUT)].v

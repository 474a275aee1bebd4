# hold cells of the layout by the end that each serves, at one corner and mode
# A hold cell is one that hold repair inserted (its name starts with hold). Each is followed forward through
# buffers, inverters and logic to the register, clock gate, macro and port pins that it reaches, and the one of
# those with the least hold slack here is written with its class, for scripts/hold_cells.py to merge over the
# modes and corners. The table goes beside the report, with the suffix .tsv.
source [file join [file dirname [info script]] measure_setup.tcl]
source flow/scan_domains.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cone_limit 20000

proc end_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
    if {$pin eq "SI"} {
      return scan
    }
    if {[regexp {^(RESET|SET)} $pin]} {
      return reset
    }
    return data
  }
  if {[string match ICG* $master]} {
    return data
  }
  return ""
}

# every end reached from the cell's output; a cone larger than the limit sets cone_over
proc ends_of {inst} {
  set ::cone_over 0
  set ends {}
  set nets [list [[$inst findITerm Y] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[dict size $seen] > $::cone_limit} {
      set ::cone_over 1
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set kind [end_kind $iterm]
      if {$kind ne ""} {
        lappend ends [list $kind $iterm]
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $ends
}

proc end_name {kind object} {
  if {$kind eq "port"} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc hold_slack {name} {
  set pin [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || $slack > 1e6} {
    return ""
  }
  return $slack
}

# register that launches into a scan input, back through buffers and inverters
proc scan_launch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc class_of {kind object} {
  switch $kind {
    port {
      return [list "output port" ""]
    }
    macro {
      return [list "macro pin" ""]
    }
    reset {
      return [list "reset pin" ""]
    }
    scan {
      set launch [scan_launch $object]
      if {$launch eq ""} {
        return [list "scan input from a port" ""]
      }
      set capture_clock [[[$object getInst] findITerm CLK] getNet]
      set launch_clock [[$launch findITerm CLK] getNet]
      if {$capture_clock eq $launch_clock} {
        return [list "scan input, one leaf" [$launch getName]]
      }
      return [list "scan input, two leaves" [$launch getName]]
    }
    data {
      set name [end_name $kind $object]
      set path [lindex [find_timing_paths -path_delay min -to [get_pins $name]] 0]
      if {$path eq ""} {
        return [list "" "no path"]
      }
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} {
        return [list "D from an input port" [get_full_name $start]]
      }
      set launch [$::block findInst [get_full_name [get_cells -of_objects $start]]]
      set clock_pin [$launch findITerm CLK]
      if {$clock_pin eq "NULL"} {
        return [list "" "start [get_full_name $start] has no clock pin"]
      }
      set capture_pin [[$object getInst] findITerm CLK]
      if {[clock_domain $clock_pin] ne [clock_domain $capture_pin]} {
        return [list "D between domains" [$launch getName]]
      }
      return [list "other D" [$launch getName]]
    }
  }
  return [list "" "end of unknown kind"]
}

set table [open [file rootname $::env(REPORT)].tsv w]
set count 0
set unclassified 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr count
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
  set ends [ends_of $inst]
  set worst ""
  set worst_slack ""
  set reason [expr {$cone_over ? "cone over $cone_limit nets" : "no end reached"}]
  foreach end $ends {
    lassign $end kind object
    set slack [hold_slack [end_name $kind $object]]
    if {$slack eq ""} {
      set reason "no timed end"
      continue
    }
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst $end
      set worst_slack $slack
    }
  }
  set class ""
  set detail $reason
  set end_text ""
  if {$worst ne ""} {
    lassign $worst kind object
    set end_text [end_name $kind $object]
    lassign [class_of $kind $object] class detail
  }
  if {$class eq ""} {
    incr unclassified
    set worst_slack ""
  }
  puts $table [join [list [$inst getName] [$master getName] [format %.5f $area] $driver_name $end_text $class \
    $detail [expr {$worst_slack eq "" ? "" : [format %.2f $worst_slack]}]] \t]
}
puts $table "complete\t$count"
close $table

say "hold cells: $count, table [file tail [file rootname $::env(REPORT)]].tsv"
if {$count == 0} {
  fail "hold cells" "none found"
} elseif {$unclassified > 0} {
  say "hold cells without a timed end in this mode and corner: $unclassified"
}
finish

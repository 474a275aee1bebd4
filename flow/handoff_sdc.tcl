set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set design fhc_slice
set_thread_count $::env(THREADS)

# One session for each mode and corner (env MODE, CORNER), as the sign-off times them: the register that a port
# budget counts from is the one nearest the mean clock arrival at that corner, so each corner gets its own file.
set mode $::env(MODE)
set corner $::env(CORNER)

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# libraries of the corner
# The sequential cells come from the copies whose clock gates pass the clock with the enable held.
set kit [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                      OA_${vt}_${kit}_nldm_211120.lib.gz SIMPLE_${vt}_${kit}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
  read_liberty $build/liberty/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# routed layout and its parasitics
read_def $build/final/$design.def
read_spef $build/extract/$design.spef
set ::clock_tree_built 1

# calls that need a written reason
# Each call is traced to its line of the constraints and kept with the comment there and the objects that it
# names, so that the reason can be put back above what write_sdc makes of it.
namespace eval handoff {
  variable script [file normalize [info script]]
  variable calls {}
  variable source_lines {}
  variable excepted {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
                     set_case_analysis set_disable_timing set_disable_inferred_clock_gating set_clock_sense
                     set_sense set_logic_zero set_logic_one set_logic_dc}
  variable on_pins {create_clock create_generated_clock set_clock_uncertainty set_clock_latency}
}

# the comment block right above a call, past the variables that it sets up, or else right after it
proc handoff::reason {path line} {
  variable source_lines
  if {![dict exists $source_lines $path]} {
    set channel [open $path]
    dict set source_lines $path [split [read $channel] \n]
    close $channel
  }
  set lines [dict get $source_lines $path]
  set at [expr {$line - 2}]
  while {$at >= 0 && [regexp {^\s*set\s} [lindex $lines $at]]} {
    incr at -1
  }
  set block {}
  while {$at >= 0 && [regexp {^\s*#} [lindex $lines $at]]} {
    set block [linsert $block 0 [lindex $lines $at]]
    incr at -1
  }
  if {![llength $block]} {
    set at [expr {$line - 1}]
    set command [lindex $lines $at]
    while {![info complete $command\n] || [string match {*\\} $command]} {
      incr at
      append command \n [lindex $lines $at]
    }
    incr at
    while {$at < [llength $lines] && [regexp {^\s*#} [lindex $lines $at]]} {
      lappend block [lindex $lines $at]
      incr at
    }
  }
  set block [lmap text $block { string trim [regsub {^\s*#} $text {}] }]

  # A short label above the reason names the group of constraints, not the call.
  set first [lindex $block 0]
  if {[llength $block] > 1 && [regexp -all {\S+} $first] <= 5 && ![string match *. $first]} {
    set block [lrange $block 1 end]
  }
  return $block
}

# objects as "role kind:name", where the role is the path option ahead of them
proc handoff::role {word role} {
  if {[regexp {^-((rise_|fall_)?(from|to|through))$} $word -> name]} {
    return $name
  }
  if {[regexp {^-[a-z]} $word]} {
    return ""
  }
  return $role
}

proc handoff::call_objects {words} {
  set found {}
  set role ""
  foreach word $words {
    if {[regexp {^-[a-z]} $word]} {
      set role [role $word $role]
      continue
    }
    if {[catch {llength $word}]} {
      continue
    }
    foreach item $word {
      if {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
        set name [expr {$kind in {Clock LibertyCell} ? [get_name $item] : [get_full_name $item]}]
        lappend found "$role $kind:$name"
      }
    }
  }
  return [lsort -unique $found]
}

proc handoff::written_objects {text} {
  set kinds {ports Port pins Pin cells Instance clocks Clock nets Net lib_cells LibertyCell lib_pins LibertyPort}
  set found {}
  set role ""
  foreach {token option kind name} [regexp -all -inline {(?:^|\s)(-\w+)|\[get_(\w+) \{([^\}]*)\}\]} $text] {
    if {$option ne ""} {
      set role [role $option $role]
    } else {
      if {$kind eq "lib_cells"} {
        set name [lindex [split $name /] end]
      }
      lappend found "$role [dict get $kinds $kind]:$name"
    }
  }
  return [lsort -unique $found]
}

# The call is passed on with concat rather than {*}, because the timer reads the command text of each frame as a
# list when it records where an exception was set.
proc handoff::traced {command real args} {
  variable calls
  variable script
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] ne $script} {
      lappend calls [list $command [call_objects $args] [reason [dict get $frame file] [dict get $frame line]]]
      break
    }
  }
  uplevel 1 [concat [list $real] $args]
}

foreach command [concat $handoff::excepted $handoff::on_pins] {
  if {[info commands ::$command] ne ""} {
    rename ::$command ::handoff::real_$command
    interp alias {} ::$command {} ::handoff::traced $command ::handoff::real_$command
  }
}

# constraints of the mode, evaluated on the layout
set source_sdc constraints/$design.$mode.sdc
uplevel #0 [list source $source_sdc]
set_propagated_clock [all_clocks]
set target_sdc $build/final/$design.$mode.$corner.sdc
write_sdc -no_timestamp -digits 6 $target_sdc.raw

# written commands, one an entry, with the header dropped and the section titles as labels
set channel [open $target_sdc.raw]
set raw [split [read $channel] \n]
close $channel
file delete $target_sdc.raw
set commands {}
set command ""
foreach line $raw {
  if {$command eq "" && [regexp {^\s*#} $line]} {
    if {[regexp {^#\s*([A-Z][A-Za-z ]+)$} $line -> title] && $title ne "Created by write_sdc"} {
      lappend commands "# [string tolower $title]"
    }
    continue
  }
  append command $line
  if {[string match {*\\} $line]} {
    append command \n
    continue
  }
  if {[string trim $command] ne ""} {
    lappend commands $command
  }
  set command ""
}

# The timer writes the derates of library cells in the order of its own tables, which changes from run to run,
# so each run of them is sorted to keep the file equal to the committed one.
set sorted {}
set derates {}
foreach command [concat $commands [list ""]] {
  if {[string match {set_timing_derate * \[get_*} $command]} {
    lappend derates $command
    continue
  }
  lappend sorted {*}[lsort $derates]
  set derates {}
  if {$command ne ""} {
    lappend sorted $command
  }
}
set commands $sorted

# reasons
# Consecutive commands with the same reason get it once.
proc handoff::needs_reason {command objects} {
  if {$command in $::handoff::excepted} {
    return 1
  }
  if {$command ni $::handoff::on_pins} {
    return 0
  }
  foreach object $objects {
    if {[string match "* Pin:*" $object] || ($command ni {create_clock create_generated_clock} && [string match "* Port:*" $object])} {
      return 1
    }
  }
  return 0
}

proc handoff::find_reason {command objects} {
  foreach call $::handoff::calls {
    lassign $call called named reason
    if {$called ne $command || ![llength $reason]} {
      continue
    }
    set inside 1
    foreach object $objects {
      if {$object ni $named} {
        set inside 0
        break
      }
    }
    if {$inside} {
      return $reason
    }
  }
  return ""
}

set out [open $target_sdc w]
set mode_name [dict get {func "functional mode" shift "scan shift mode"} $mode]
puts $out "# $mode_name at the $corner corner, in ps and fF: $source_sdc as resolved on the routed layout by flow/handoff_sdc.tcl"
puts $out "# Port budgets count from the clock pin given by -reference_pin, the register nearest the mean clock arrival."
set previous_reason ""
set missing 0
set label ""
foreach command $commands {
  if {[string match "# *" $command]} {
    set label $command
    continue
  }
  if {$label ne ""} {
    puts $out $label
    set label ""
  }
  set joined [string map [list \\\n " "] $command]
  set name [lindex [split $joined] 0]
  set objects [handoff::written_objects $joined]
  if {[handoff::needs_reason $name $objects]} {
    set reason [handoff::find_reason $name $objects]
    if {![llength $reason]} {
      puts "handoff_sdc: no written reason for [string range $joined 0 200]"
      incr missing
    } elseif {$reason ne $previous_reason} {
      foreach text $reason {
        puts $out "# $text"
      }
    }
    set previous_reason $reason
  } else {
    set previous_reason ""
  }
  puts $out $command
}
close $out
if {$missing} {
  file delete $target_sdc
  puts "handoff_sdc: $missing commands without a written reason"
  exit 1
}
puts "handoff_sdc $mode $corner: [llength $commands] commands in $target_sdc"

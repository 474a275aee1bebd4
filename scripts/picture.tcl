set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set def $::env(BUILD)/$stage/$design.def
if {![file exists $def]} {
  error "no layout at $def"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def
set block [ord::get_db_block]

# units in legend order: key, colour, label, first levels of the instance names
set units {
  lane0       #1f77b4 "lane 0"                        {g_lane[0]}
  lane1       #17becf "lane 1"                        {g_lane[1]}
  lane2       #9467bd "lane 2"                        {g_lane[2]}
  lane3       #3a3f8f "lane 3"                        {g_lane[3]}
  td          #e377c2 "TD scheduler"                  {u_td_scheduler}
  compressor  #ff7f0e "compressor"                    {u_bfp_compressor}
  grid        #8c564b "grid control and bank mux"     {u_grid_memory}
  parser      #bcbd22 "C-plane parser, queue control" {u_cplane_parser u_section_queue}
  tracker     #2ca02c "section tracker"               {u_section_tracker}
  packetizer  #d62728 "packetizer"                    {u_packetizer}
  egress      #e6ab02 "egress FIFO"                   {u_egress_fifo}
  config      #00a087 "configuration and counters"    {u_cfg_regs u_event_counters}
  clock       #000000 "clock trees and resets"        {u_clock_reset}
}
set unit_of_level {}
foreach {key colour label levels} $units {
  foreach level $levels {
    dict set unit_of_level $level $key
  }
}

# macros by master and name
set macro_names {
  fakeram7_256x256   {{^u_grid_memory\.g_bank\[(\d)\]\.} "grid bank %s"}
  fakeregfile_128x64 {{^u_section_queue\.u_record_(low|high)\.} "section queue %s"}
  fakeram_256x64     {{^u_egress_fifo\.g_macro\[(\d)\]\.} "egress FIFO %s"}
}
set queue_index {low 0 high 1}
set macro_label {}
set unit_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $macro_names [$master getName]]} {
    error "macro $name has an unknown master [$master getName]"
  }
  lassign [dict get $macro_names [$master getName]] pattern format
  if {![regexp $pattern $name -> index]} {
    error "macro $name of [$master getName] has an unknown name"
  }
  if {[dict exists $queue_index $index]} {
    set index [dict get $queue_index $index]
  }
  dict set macro_label $inst [format $format $index]
  dict set unit_of $inst [dict get $unit_of_level [lindex [split $name .] 0]]
}
set expected {
  "grid bank 0" "grid bank 1" "grid bank 2" "grid bank 3" "grid bank 4" "grid bank 5" "grid bank 6"
  "grid bank 7" "grid bank 8" "section queue 0" "section queue 1" "egress FIFO 0" "egress FIFO 1"
}
foreach label $expected {
  if {[lsearch -exact [dict values $macro_label] $label] < 0} {
    error "macro $label is missing"
  }
}
if {[dict size $macro_label] != [llength $expected]} {
  error "[dict size $macro_label] macros where [llength $expected] are expected"
}

# cells by name
# Registers, clock gates and other instantiated cells keep their unit's name. Cells of the optimizer and the
# tree builder have generated names, and those that drive a clock net are taken as clock tree.
set cells {}
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  lappend cells $inst
  set name [string map {\\ ""} [$inst getName]]
  if {[string first . $name] > 0} {
    set level [lindex [split $name .] 0]
    if {![dict exists $unit_of_level $level]} {
      error "cell $name is of no known unit"
    }
    dict set unit_of $inst [dict get $unit_of_level $level]
    continue
  }
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    dict set unit_of $inst clock
  } else {
    lappend free $inst
  }
}
set named [dict size $unit_of]

# logic cells by their neighbours
# A cell joins a unit when every neighbour with a unit on its signal nets has that same unit. Nets of more than
# 32 pins and the scan pins (SE, SI) are passed over, because enable trees and scan paths run across the units.
# Clock tree cells pass on no unit, because the enable logic of a cloned clock gate belongs to the gate's unit.
set neighbours {}
foreach inst $free {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getMTerm] getName] ni {SE SI}} {
        lappend list [$other getInst]
      }
    }
  }
  dict set neighbours $inst $list
}
for {set round 1} {[llength $free]} {incr round} {
  set joined {}
  set left {}
  foreach inst $free {
    set found {}
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $unit_of $other] && [dict get $unit_of $other] ne "clock"} {
        dict set found [dict get $unit_of $other] 1
      }
    }
    if {[dict size $found] == 1} {
      lappend joined $inst [dict keys $found]
    } else {
      lappend left $inst
    }
  }
  if {![llength $joined]} {
    break
  }
  set unit_of [dict merge $unit_of $joined]
  set free $left
  puts "round $round: [expr {[llength $joined] / 2}] cells joined, [llength $free] left"
}

# cell count by unit
set count {}
foreach inst $cells {
  if {[dict exists $unit_of $inst]} {
    dict incr count [dict get $unit_of $inst]
  }
}
foreach {key colour label levels} $units {
  if {![dict exists $count $key]} {
    error "unit $label has no cells"
  }
  puts [format "%-32s %6d cells" $label [dict get $count $key]]
}
puts [format "%-32s %6d cells" "no unit" [llength $free]]
puts [format "%-32s %6d cells, %d by name" "total" [llength $cells] [expr {$named - [dict size $macro_label]}]]

# shapes for the drawing
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$::env(BUILD)/$stage/$design.png"}]
set shapes [file rootname $picture]_shapes.txt
set out [open $shapes w]
proc box {rect} {
  return "[$rect xMin]\t[$rect yMin]\t[$rect xMax]\t[$rect yMax]"
}
puts $out "dbu\t[[ord::get_db_tech] getDbUnitsPerMicron]"
puts $out "die\t[box [$block getDieArea]]"
puts $out "core\t[box [$block getCoreArea]]"
foreach {key colour label levels} $units {
  puts $out "unit\t$key\t$colour\t$label"
}
dict for {inst label} $macro_label {
  puts $out "macro\t$label\t[box [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out "pin\t[box [$bterm getBBox]]"
}
foreach inst $cells {
  set key [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "none"}]
  puts $out "cell\t$key\t[box [$inst getBBox]]"
}
close $out

puts [exec python3 [file join [file dirname [info script]] picture.py] $shapes $picture 2>@stderr]

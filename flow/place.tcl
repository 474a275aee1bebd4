source [file join [file dirname [info script]] setup.tcl]

read_db $build/floorplan/$design.odb
read_sdc constraints/$design.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# lane bands and the configuration corner
# Each lane (capture, FIFO, aligner, demapper) stays in its own quarter of the west band, beside the lane's
# pins, lane 0 to the north. The cfg_clk domain stays in the south-east corner below the east band, beside the
# axil_ pins, so that its tree is compact and its registers are clocked together (its registers spread over
# 120 um of the east side in run signoff-12, and the last was clocked 43 ps after the first). Only registers
# keep their unit's name, so a logic cell joins a lane or the corner when every register or joined cell beside
# it on its signal nets belongs there, and no port or macro is beside it. Wide nets (clocks, resets, enables)
# are passed over. Three rounds take the logic up to three cells from the registers; further rounds reached
# into logic that the lanes share.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# cfg_clk registers, found from the cfg_clk mux through clock gates and buffers
set cfg_registers {}
set clock_nets [list [$block findNet cfg_clk_root]]
while {[llength $clock_nets]} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      dict set cfg_registers $inst 1
    } elseif {[string match ICG* [$master getName]] || [regexp {^(BUF|INV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend clock_nets [$output getNet]
        }
      }
    }
  }
}
if {[dict size $cfg_registers] < 100} {
  error "only [dict size $cfg_registers] cfg_clk registers found behind cfg_clk_root"
}

# wide signals
# Synthesis splits a wide signal such as the core reset into inverter copies of a few loads each, and one copy
# can serve a lane and the section queue at once, which carried the queue's enable logic into lane 3's band.
# A net therefore counts as wide when the buffer and inverter tree that it belongs to has more than 32 pins.
set root_of {}
set tree_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set root $net
  while {1} {
    set driver ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      break
    }
    set root $input
  }
  dict set root_of $net $root
  dict incr tree_pins $root [llength [$net getITerms]]
}
set wide_nets {}
dict for {net root} $root_of {
  if {[dict get $tree_pins $root] > 32} {
    dict set wide_nets $net 1
  }
}

set domain_of {}
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^g_lane\\?\[(\d)\\?\]} [$inst getName] -> index]} {
    dict set domain_of $inst lane$index
  } elseif {[dict exists $cfg_registers $inst]} {
    dict set domain_of $inst cfg
  } elseif {[$master isSequential] || ![string match _* [$inst getName]]} {
    dict set domain_of $inst none
  } else {
    lappend free $inst
  }
}
for {set pass 0} {$pass < 3 && [llength $free]} {incr pass} {
  set joined {}
  set left {}
  foreach inst $free {
    set domains {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $wide_nets $net]} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        dict set domains none 1
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $domain_of $neighbour]} {
          dict set domains [dict get $domain_of $neighbour] 1
        } elseif {[[$neighbour getMaster] isBlock]} {
          dict set domains none 1
        }
      }
    }
    if {[dict size $domains] == 1 && [lindex [dict keys $domains] 0] ne "none"} {
      lappend joined $inst [lindex [dict keys $domains] 0]
    } else {
      lappend left $inst
    }
  }
  if {![llength $joined]} {
    break
  }
  dict for {inst domain} $joined {
    dict set domain_of $inst $domain
  }
  set free $left
}

set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / 4}]
set band_x1 [expr {[$core xMin] + int(($lane_band - $macro_halo) * $dbu)}]
foreach lane {0 1 2 3} {
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType INCLUSIVE
  set top [expr {[$core yMax] - $lane * $band_height}]
  odb::dbBox_create $region [$core xMin] [expr {$top - $band_height}] $band_x1 $top
  odb::dbGroup_create $region lane$lane
}

# the corner: east of the grid, below the lowest east band macro
set grid_east [$core xMin]
set band_bottom [$core yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { set grid_east [expr {max($grid_east, [$box xMax])}] }
    fakeram_256x64 - fakeregfile_128x64 { set band_bottom [expr {min($band_bottom, [$box yMin])}] }
  }
}
set halo [expr {int($macro_halo * $dbu)}]
set region [odb::dbRegion_create $block cfg]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$grid_east + $halo}] [$core yMin] [$core xMax] [expr {$band_bottom - $halo}]
odb::dbGroup_create $region cfg

dict for {inst domain} $domain_of {
  if {$domain ne "none"} {
    [$block findGroup $domain] addInst $inst
  }
}
foreach domain {lane0 lane1 lane2 lane3 cfg} {
  set group [$block findGroup $domain]
  set area 0.0
  foreach inst [$group getInsts] {
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  puts [format "%s: %d cells in its region, %.0f%% of it" $domain [llength [$group getInsts]] \
    [expr {100.0 * $area / ([$box getDX] * double([$box getDY]))}]]
}

# macro clock gates beside their pins
# The wrapper's ICGx1 gives a 357 ps transition into a macro clock pin of 25 fF at SS, over the library's limit.
# Each gate whose output drives a macro clock pin becomes ICGx8DC, which kept the pins within 10 ps of their
# old leaf buffers' arrival at SS and FF where ICGx5 came 12 to 22 ps late, and is fixed in the channel beside
# the pin, so that the placer brings the enable logic to it and the pin's wire stays a few microns long.
set macro_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set macro_gates {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate ""
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal]} {
        set gate [$source getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$macro getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    lappend macro_gates [list $gate $macro $iterm]
  }
}
set gap [expr {int($macro_halo * $dbu)}]
foreach entry $macro_gates {
  lassign $entry gate macro iterm
  $gate swapMaster $macro_gate_master
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set width [$macro_gate_master getWidth]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - $width}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set row ""
  foreach candidate [$block getRows] {
    set row_box [$candidate getBBox]
    if {$pin_y >= [$row_box yMin] && $pin_y < [$row_box yMax] && $x + $width > [$row_box xMin] && $x < [$row_box xMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "no row beside [$macro getName]/[[$iterm getMTerm] getName]"
  }
  set row_box [$row getBBox]
  set x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - $width)}]
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y
  set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
  $gate setOrient [$row getOrient]
  $gate setLocation $x $row_y
  # off any tap cell of the row
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $gate && [$other isFixed] && [$other_box yMin] == $row_y &&
        [$other_box xMin] < $x + $width && $x < [$other_box xMax]} {
      set x [expr {$x < $pin_x ? [$other_box xMin] - $width : [$other_box xMax]}]
      $gate setLocation $x $row_y
    }
  }
  $gate setPlacementStatus FIRM
  puts [format "macro gate %s at %.2f %.2f for %s/%s" [$gate getName] [expr {$x / double($dbu)}] \
    [expr {$row_y / double($dbu)}] [$macro getName] [[$iterm getMTerm] getName]]
}
if {[llength $macro_gates] != 15} {
  error "[llength $macro_gates] macro clock gates found, 15 expected"
}

# first global placement, for the scan order
global_placement -timing_driven -routability_driven -density $place_density

# scan chains by location, and a buffer tree for scan_en
source [file join [file dirname [info script]] scan_stitch.tcl]

# the macro gates keep their size, now that the test enable trees reach them
foreach entry $macro_gates {
  set_dont_touch [get_cells [[lindex $entry 0] getName]]
}

# cfg_clk source kept out of repair
# The divider's output and its inverter carry the cfg_clk source, which the tree stage places beside the cfg_clk
# mux and sizes, and frees again. Setup repair on ideal clocks took it for data and buffered it once the cfg_phase
# pin moved.
set divider [$block findInst {u_clock_reset.cfg_divider$_DFF_P_}]
set source_nets [list [[$divider findITerm QN] getNet]]
foreach load [[lindex $source_nets 0] getITerms] {
  if {[$load isInputSignal] && [string match INV* [[[$load getInst] getMaster] getName]]} {
    lappend source_nets [[[$load getInst] findITerm Y] getNet]
  }
}
if {[llength $source_nets] != 2} {
  error "the cfg_clk divider drives no inverter"
}
foreach net $source_nets {
  set_dont_touch [get_nets [$net getName]]
}
global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
# a buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# port buffers in the region of their pin
# The legalizer keeps every cell that is not a member out of a region, so the buffers of the lane, scan and
# axil_ pins landed 35 to 75 um from their pins. Each port buffer joins the region that holds its pin.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set group ""
  foreach region [$block getRegions] {
    set region_box [lindex [$region getBoundaries] 0]
    if {$x >= [$region_box xMin] && $x <= [$region_box xMax] && $y >= [$region_box yMin] && $y <= [$region_box yMax]} {
      set group [$block findGroup [$region getName]]
    }
  }
  if {$group eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
}

# test_mode and scan_en are held by case analysis in the functional mode; -case_ports buffers their nets too.
repair_design -case_ports

# legal placement, then setup repair on estimated wires with ideal clocks
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# every supply in one piece
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply $net is not connected"
  }
}

# every macro inside the core, on the manufacturing grid, apart from the others
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$macro getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "macro [$macro getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$macro getName] and [$other getName] overlap"
    }
  }
}
puts "[llength $macros] macros legal, supplies connected"

write_db $build/place/$design.odb
write_def $build/place/$design.def
write_verilog $build/place/$design.v

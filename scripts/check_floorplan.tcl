# placed design and flow settings against the floorplan and scan targets
# Reads the placed database; env(CHECK_EDITS) may name a script that changes it first. Exits 1 on any miss.
source flow/settings.tcl
set build $::env(BUILD)
source $build/floorplan/outline.tcl
source flow/scan_domains.tcl

read_db $build/place/$design.odb
if {[info exists ::env(CHECK_EDITS)]} {
  source $::env(CHECK_EDITS)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# targets of the specification and the plan
set target_utilization 0.56
set target_aspect 1.25
set target_margin 2.16
set target_top_layer M7
set target_chain_ports 16
set target_chain_limit 1000
set grid_orient {MY R0 MY R0 MY}
# core and die of the outline frozen with the RTL of release 2.0
set frozen_core {273.24 218.70}
set frozen_die {277.56 223.02}

# settings
check [expr {$core_utilization == $target_utilization}] "starting utilization setting $core_utilization"
check [expr {$core_aspect == $target_aspect}] "aspect setting $core_aspect"
check [expr {$max_routing_layer eq $target_top_layer}] "top routing layer $max_routing_layer"
set layers [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
check [expr {[lsearch $layers $min_routing_layer] <= [lsearch $layers $max_routing_layer]}] \
  "routing layers $min_routing_layer to $max_routing_layer"
check [expr {$scan_chain_limit <= $target_chain_limit}] "scan chain limit setting $scan_chain_limit"
check [expr {[tcl::mathop::+ {*}[dict values $scan_chains]] == $target_chain_ports}] "scan chains in the settings: $scan_chains"

# outline
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
check [expr {abs($core_width / $core_height - $target_aspect) < 0.01}] \
  [format "core %.2f x %.2f um, long edges north and south" $core_width $core_height]

set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set rule_area [expr {($outline_cell_area + $macro_area) / $target_utilization}]
set rule_width [expr {ceil(sqrt($rule_area * $target_aspect) / $site_width) * $site_width}]
set rule_height [expr {ceil($rule_width / $target_aspect / $row_height) * $row_height}]
check [expr {abs($core_width - $rule_width) < 0.001 && abs($core_height - $rule_height) < 0.001}] \
  [format "core %.3f x %.3f um, %.3f x %.3f um by the rule from %.1f um2 of cells of the netlist that froze the outline" \
    $core_width $core_height $rule_width $rule_height $outline_cell_area]
set die [$block getDieArea]
set die_width [expr {[um [$die xMax]] - [um [$die xMin]]}]
set die_height [expr {[um [$die yMax]] - [um [$die yMin]]}]
check [expr {abs($die_width - $rule_width - 2 * $target_margin) < 0.001 && abs($die_height - $rule_height - 2 * $target_margin) < 0.001}] \
  [format "die %.3f x %.3f um, the rule's core with a margin of %.2f um" $die_width $die_height $target_margin]
if {[llength $frozen_core]} {
  check [expr {abs($core_width - [lindex $frozen_core 0]) < 0.001 && abs($core_height - [lindex $frozen_core 1]) < 0.001}] \
    [format "core %.3f x %.3f um, frozen outline %s" $core_width $core_height $frozen_core]
  check [expr {abs($die_width - [lindex $frozen_die 0]) < 0.001 && abs($die_height - [lindex $frozen_die 1]) < 0.001}] \
    [format "die %.3f x %.3f um, frozen outline %s" $die_width $die_height $frozen_die]
}

set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# A later netlist keeps the frozen outline, so it may start above the target but never below it.
set start [expr {($synthesized_cell_area + $macro_area) / ($core_width * $core_height)}]
set frozen_start [expr {($outline_cell_area + $macro_area) / ($core_width * $core_height)}]
check [expr {abs($frozen_start - $target_utilization) < 0.005}] \
  [format "utilization at the floorplan %.3f with the netlist that froze the outline" $frozen_start]
check [expr {$start > $target_utilization - 0.005}] \
  [format "utilization at the floorplan %.3f with the present netlist (%.1f um2 of cells)" $start $synthesized_cell_area]
set placed [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
check [expr {$placed < 0.75}] [format "utilization after placement %.3f" $placed]

# macros: inside the core, on the manufacturing grid, apart
set grid_step [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid_step == 0 && [$box yMin] % $grid_step == 0}]
  check [expr {$inside && $on_grid && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] inside the core, on grid, fixed"
}

# grid: two rows against the south edge, five columns, pins facing channels
set grid {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend grid $inst
  }
}
check [expr {[llength $grid] == 9}] "nine grid macros"
set columns {}
set bottom_row 0
foreach inst $grid {
  set box [$inst getBBox]
  dict lappend columns [$box xMin] $inst
  if {[$box yMin] == [$core yMin]} {
    incr bottom_row
  }
}
check [expr {$bottom_row == 5}] "five grid macros flush with the south edge"
set column_x [lsort -integer [dict keys $columns]]
check [expr {[llength $column_x] == 5}] "grid in five columns"
foreach x $column_x orient $grid_orient {
  foreach inst [dict get $columns $x] {
    check [expr {[$inst getOrient] eq $orient}] "[$inst getName] orientation [$inst getOrient], pins facing a channel"
  }
}
# Each pin edge needs a channel of at least ten microns before the next macro.
foreach x $column_x orient $grid_orient {
  set inst [lindex [dict get $columns $x] 0]
  set box [$inst getBBox]
  set gap 1e9
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$orient eq "R0" && [$other_box xMax] <= [$box xMin]} {
      set gap [expr {min($gap, [um [expr {[$box xMin] - [$other_box xMax]}]])}]
    }
    if {$orient eq "MY" && [$other_box xMin] >= [$box xMax]} {
      set gap [expr {min($gap, [um [expr {[$other_box xMin] - [$box xMax]}]])}]
    }
  }
  check [expr {$gap >= 10.0}] [format "channel at the pins of column x=%.2f: %.2f um" [um $x] $gap]
}

# east band: register files and egress macros flush with the east edge, pins facing west
foreach inst $macros {
  if {[[$inst getMaster] getName] in {fakeregfile_128x64 fakeram_256x64}} {
    set box [$inst getBBox]
    check [expr {[$box xMax] == [$core xMax] && [$inst getOrient] eq "R0"}] "[$inst getName] flush with the east edge, pins west"
  }
}

# configuration corner: every cfg_clk register east of the grid and below the east band
set grid_east [$core xMin]
set band_bottom [$core yMax]
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { set grid_east [expr {max($grid_east, [[$inst getBBox] xMax])}] }
    fakeregfile_128x64 - fakeram_256x64 { set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}] }
  }
}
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
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG|BUF|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend clock_nets [$output getNet]
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend cfg_registers $inst
    }
  }
}
set outside {}
foreach inst $cfg_registers {
  set box [$inst getBBox]
  if {[$box xMin] < $grid_east || [$box yMax] > $band_bottom} {
    lappend outside [$inst getName]
  }
}
check [expr {[llength $cfg_registers] > 100 && [llength $outside] == 0}] \
  "cfg_clk registers in the south-east corner: [llength $outside] of [llength $cfg_registers] outside [lrange $outside 0 2]"

# keep-outs: no standard cell within the halo of a macro
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [expr {int($macro_halo * $dbu) - 1}]
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      incr intruders
      break
    }
  }
}
check [expr {$intruders == 0}] "standard cells inside macro halos: $intruders"

# pins by edge
set die [$block getDieArea]
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_edge {name} {
  global die
  lassign [pin_place $name] x y
  if {$x <= [$die xMin] + 100} { return west }
  if {$x >= [$die xMax] - 100} { return east }
  if {$y <= [$die yMin] + 100} { return south }
  if {$y >= [$die yMax] - 100} { return north }
  return inside
}
set edge_of {
  lane* west fwd_clk west fwd_rst_n west
  fft_* north core_clk north
  cp_* east up_* east
  axil_* south sym_strobe south cfg_phase south core_rst_n south cfg_rst_n south
  scan_* south test_mode south
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern edge} $edge_of {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {[pin_edge $name] ne $expected} {
    lappend wrong "$name ([pin_edge $name], not $expected)"
  }
}
check [expr {[llength $wrong] == 0}] "pins on their edges [lrange $wrong 0 5]"
set lane_y {}
foreach lane {0 1 2 3} {
  set ys [lmap bit {15 0} {lindex [pin_place "lane${lane}_data\[$bit\]"] 1}]
  lappend lane_y [tcl::mathfunc::max {*}$ys] [tcl::mathfunc::min {*}$ys]
}
check [expr {$lane_y eq [lsort -integer -decreasing $lane_y]}] "lanes 0 to 3 north to south"
set fwd_y [lindex [pin_place fwd_clk] 1]
check [expr {$fwd_y < [lindex $lane_y 3] && $fwd_y > [lindex $lane_y 4]}] "fwd_clk between lanes 1 and 2"
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
check [expr {abs([lindex [pin_place core_clk] 0] - $middle) < $dbu}] "core_clk at the middle of the north edge"

# pin order of release 1.3.1
# Every pin keeps its edge and its place along that edge as the committed pin table gives them (north and south
# west to east, east and west north to south); only the positions follow the outline.
set order_table views/fhc_slice.pins.csv
set committed_order {}
set table [open $order_table]
foreach line [split [read $table] \n] {
  if {[regexp {^(north|east|south|west),(\d+),([^,]+),} $line -> edge position name]} {
    dict lappend committed_order $edge $name
  }
}
close $table
set placed_order {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_place $name] x y
  set edge [pin_edge $name]
  set along [expr {$edge in {north south} ? $x : -$y}]
  dict lappend placed_order $edge [list $along $name]
}
set moved {}
foreach edge {north east south west} {
  set names [lmap entry [lsort -integer -index 0 [dict get $placed_order $edge]] {lindex $entry 1}]
  set expected [dict get $committed_order $edge]
  if {$names ne $expected} {
    set index 0
    while {[lindex $names $index] eq [lindex $expected $index]} {
      incr index
    }
    lappend moved "$edge at place [expr {$index + 1}]: [lindex $names $index], not [lindex $expected $index]"
  }
}
check [expr {[llength $moved] == 0}] "pin order of $order_table on every edge $moved"

# scan chains: follow each from scan_in to scan_out
# Repair may put buffers or inverter pairs on the links, so the search passes through both.
proc next_in_chain {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$port\]"] >= 0} {
      return end
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set domains_found {}
for {set port 0} {[$block findBTerm "scan_in\[$port\]"] ne "NULL"} {incr port} {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  set domains {}
  set edges ""
  set last ""
  set next [next_in_chain $net $port]
  while {$next ne "" && $next ne "end" && $length <= $scan_flops} {
    incr length
    set last $next
    dict set domains [clock_domain [$next findITerm CLK]] 1
    append edges [string index [[$next getMaster] getName] 3]
    set next [next_in_chain [[$next findITerm QN] getNet] $port]
  }
  incr chained $length
  lappend domains_found [dict keys $domains]
  set clean_end [expr {$last ne "" && ![regexp {sync[^.]*\.meta} [$last getName]]}]
  check [expr {$next eq "end" && $length <= $target_chain_limit && [dict size $domains] == 1 && $clean_end}] \
    "scan chain $port: $length flops, [dict keys $domains], [expr {$next eq "end" ? "ends at scan_out" : "open"}]"
  check [regexp {^L*H*$} $edges] "scan chain $port: falling-edge flops first"
}
check [expr {$chained == $scan_flops}] "scan flops in chains: $chained of $scan_flops"
set expected_domains {}
dict for {domain count} $scan_chains {
  lappend expected_domains {*}[lrepeat $count $domain]
}
check [expr {$domains_found eq $expected_domains}] "chain domains as the constraints give them"

# scan_en: every scan enable reached from the port through buffers, no net with more than 64 loads
set scan_enable [[$block findBTerm scan_en] getNet]
set worst 0
set unreached 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set worst [expr {max($worst, [llength [$net getITerms]] - 1)}]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set net NULL
    } else {
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {$net eq "NULL"} {
    incr unreached
  }
}
set worst [expr {max($worst, [llength [$scan_enable getITerms]])}]
check [expr {$worst <= 64 && $unreached == 0}] "scan_en tree: $unreached scan enables off the tree, at most $worst loads on a net"

puts "$failures failed"
exit [expr {$failures > 0}]

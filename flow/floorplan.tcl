source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/synth/$design.v
link_design $design

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# outline from the frozen netlist's area
# The core holds the standard cells and the macros at the starting utilization, in a 1.25:1 rectangle with the
# long edges north and south. Width and height are rounded up to whole sites and rows.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {($outline_cell_area + $macro_area) / $core_utilization}]
set core_width [expr {ceil(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $core_aspect / $row_height) * $row_height}]
puts [format "outline: cells %.1f um2 (%.1f um2 frozen), macros %.1f um2, core %.2f x %.2f um, starting utilization %.4f" \
  $cell_area $outline_cell_area $macro_area $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

file mkdir $build/floorplan
set outline [open $build/floorplan/outline.tcl w]
puts $outline "set synthesized_cell_area $cell_area"
close $outline

set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $die_margin}]
set die_y1 [expr {$core_y1 + $die_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# grid macros against the south edge
# Five columns of two rows. The columns stand in back-to-back pairs (2 and 3, 4 and 5) so that every pin
# edge faces a channel: column 1 and 2 share the west channel, 3 and 4 the middle one, and column 5 faces
# the east band. Bank 8, whose read data passes through the fewest mux levels, sits alone in column 3, and
# the free slot above it holds the read register, in the middle of the bank mux. Back-to-back columns keep a
# small gap, because abutted obstructions left the router spacing markers between them.
set grid [macros_of fakeram7_256x256]
if {[llength $grid] != 9} {
  error "expected 9 grid macros, found [llength $grid]"
}
set grid_master [[[$block findInst [lindex $grid 0]] getMaster] getName]
set grid_width [expr {[[[$block findInst [lindex $grid 0]] getMaster] getWidth] / double($dbu)}]
set grid_height [expr {[[[$block findInst [lindex $grid 0]] getMaster] getHeight] / double($dbu)}]
set row_pitch [expr {ceil($grid_height / $row_height) * $row_height}]

set column_x [list [expr {$core_x0 + $lane_band}]]
lappend column_x [expr {[lindex $column_x 0] + $grid_width + $grid_channel}]
lappend column_x [expr {[lindex $column_x 1] + $grid_width + $macro_gap}]
lappend column_x [expr {[lindex $column_x 2] + $grid_width + $grid_channel}]
lappend column_x [expr {[lindex $column_x 3] + $grid_width + $macro_gap}]
set column_orient {MY R0 MY R0 MY}

# bank index: {column row}
set grid_slots {0 {0 0} 1 {0 1} 2 {1 0} 3 {1 1} 8 {2 0} 4 {3 0} 5 {3 1} 6 {4 0} 7 {4 1}}
foreach name $grid {
  if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    error "no bank index in $name"
  }
  lassign [dict get $grid_slots $bank] column row
  set x [snap [lindex $column_x $column] $site_width]
  set y [expr {$core_y0 + $row * $row_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $column_orient $column]
}
set grid_east [expr {[lindex $column_x 4] + $grid_width}]

# east band: egress FIFO above the configuration corner, section queue above it
# Both stand flush with the east edge, pins facing west to their logic and the cp_ and up_ pins.
set y [expr {$core_y0 + $corner_height}]
foreach name [concat [lreverse [macros_of fakeram_256x64]] [lreverse [macros_of fakeregfile_128x64]]] {
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {ceil($y / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list [expr {$core_x1 - $width}] $y] -orientation R0
  set y [expr {$y + $height + $macro_gap}]
}
if {$y > $core_y1} {
  error "east band macros reach [format %.2f $y], above the core top [format %.2f $core_y1]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins by edge
proc bus {name msb lsb} {
  set bits {}
  for {set i $msb} {$i >= $lsb} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set placed_pins {}
proc spread_pins {names edge from to} {
  global die_x1 die_y1 pin_layer_vertical pin_layer_horizontal placed_pins
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set at $from
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $at]; set layer $pin_layer_horizontal }
      east  { set location [list $die_x1 $at]; set layer $pin_layer_horizontal }
      north { set location [list $at $die_y1]; set layer $pin_layer_vertical }
      south { set location [list $at 0]; set layer $pin_layer_vertical }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed_pins $name
    set at [expr {$at + $step}]
  }
}

# west: the quad's lanes north to south, fwd_clk between lanes 1 and 2
set west {}
foreach lane {0 1 2 3} {
  if {$lane == 2} {
    lappend west fwd_clk
  }
  lappend west {*}[bus lane${lane}_data 15 0] lane${lane}_ctrl
}
lappend west fwd_rst_n
spread_pins $west west [expr {$core_y1 - 4.0}] [expr {$core_y0 + 4.0}]

# north: time-domain output west of core_clk, frequency-domain input east of it
set middle [expr {$die_x1 / 2.0}]
set td [concat fft_td_valid [bus fft_td_tag 2 0] [bus fft_td_i 15 0] [bus fft_td_q 15 0] fft_td_sof]
set fd [concat fft_fd_valid [bus fft_fd_tag 2 0] [bus fft_fd_iq 63 0] fft_fd_first]
spread_pins $td north [expr {$core_x0 + 10.0}] [expr {$middle - 3.0}]
spread_pins core_clk north $middle $middle
spread_pins $fd north [expr {$middle + 3.0}] [expr {$core_x1 - 10.0}]

# east: C-plane beside the section queue, U-plane beside the egress FIFO
set stream {}
foreach prefix {cp up} {
  lappend stream {*}[bus ${prefix}_tdata 63 0] {*}[bus ${prefix}_tkeep 7 0] ${prefix}_tlast ${prefix}_tvalid ${prefix}_tready
}
spread_pins $stream east [expr {$core_y1 - 4.0}] [expr {$core_y0 + $corner_height + 2.0}]

# south: resets and scan below the lane band, AXI4-Lite with cfg_phase in the south-east corner
# cfg_phase leads the AXI4-Lite group, the nearest place on the south edge to the cfg_clk divider that its
# register feeds.
set test [concat core_rst_n cfg_rst_n test_mode scan_en scan_clk [bus scan_in 15 0] [bus scan_out 15 0]]
spread_pins $test south [expr {$core_x0 + 1.0}] [expr {$core_x0 + $lane_band - 1.0}]
set axil {cfg_phase}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {[string match axil_* $port] || $port eq "sym_strobe"} {
    lappend axil $port
  }
}
spread_pins $axil south [expr {$grid_east + 2.0}] [expr {$core_x1 - 2.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0 && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

# scan-ready flops become scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# taps and power grid
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source [file join [file dirname [info script]] pdn.tcl]

report_design_area
write_db $build/floorplan/$design.odb
write_def $build/floorplan/$design.def

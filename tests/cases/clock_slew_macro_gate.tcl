# The memory wrapper's own gate (ICGx1, RVT) driving the clock pin of grid bank 0 alone. A layout that gates the
# macro clocks has its sized gate swapped to that master, and any other layout gets one between the pin and its
# driver.
set macro_pin [get_pins -of_objects [get_cells {u_grid_memory.g_bank[0].u_sram.u_macro}] \
  -filter "is_clock == 1"]
if {[llength $macro_pin] != 1} {
  error "expected one clock pin on grid bank 0, found [llength $macro_pin]"
}
set driver_pin [get_pins -of_objects [get_nets -of_objects $macro_pin] -filter "direction == output"]
if {[llength $driver_pin] != 1} {
  error "expected one driver of [get_full_name $macro_pin], found [llength $driver_pin]"
}
set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
set unsized [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]

if {[string match ICG* [[$driver getMaster] getName]]} {
  say "edits: [$driver getName] ([[$driver getMaster] getName]) swapped to [$unsized getName]"
  $driver swapMaster $unsized
} else {
  set block [ord::get_db_block]
  set pin [sta::sta_to_db_pin $macro_pin]
  set parent_net [$pin getNet]
  set gate [odb::dbInst_create $block $unsized macro_clock_gate_unsized]
  set gated_net [odb::dbNet_create $block macro_clock_gate_unsized_net]
  $gated_net setSigType CLOCK

  # enable pins stay open, since only the clock arc is timed
  $pin disconnect
  [$gate findITerm CLK] connect $parent_net
  [$gate findITerm GCLK] connect $gated_net
  $pin connect $gated_net

  set box [$pin getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  say "edits: [$gate getName] ([$unsized getName]) inserted after [$driver getName] ([[$driver getMaster] getName])"
}

# A placed design's clock nets are taken as a built tree, so that the check measures them.
set tree_built 1

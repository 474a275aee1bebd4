# a floorplan that breaks its targets: a grid macro turned with its pins to the back of its pair, a lane pin
# moved to the north edge, a configuration register moved out of its corner, and a die 1 um wider than the
# outline
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [$inst getOrient] eq "R0"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    break
  }
}
set die [$block getDieArea]
place_pin -pin_name {lane0_data[0]} -layer M5 -location [list 20.0 [expr {[$die yMax] / 1000.0}]] -force_to_die_boundary
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 1000}] [$die yMax]]
set register [$block findInst {u_cfg_regs.axil_arready$_DFF_P_}]
$register setLocation [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}]

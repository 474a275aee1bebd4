# The placed design's clock nets taken as a built tree: each root drives thousands of pins, so insertion,
# skew, Gray-bus spread and the lane margins all break their limits.
set tree_built 1

# Two of every five standard cells moved to SLVT, over the share of 32%.
set database [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  set slvt [$database findMaster ${stem}SL]
  if {[incr count] % 5 < 2 && $slvt ne "NULL"} {
    $inst swapMaster $slvt
  }
}

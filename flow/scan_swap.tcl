# scan swap
# Every flop with a scan twin of the same edge and size takes it, under its own name. SE goes to scan_en at
# once, and SI stays open until the chains are stitched after the first global placement. Flops with an
# asynchronous clear have no twin and stay out of the chains.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

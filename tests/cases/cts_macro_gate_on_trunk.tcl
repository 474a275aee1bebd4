# Grid bank 4's macro clock gate moved from its leaf's parent net to the trunk net three buffers nearer the
# root, as grid bank 5's leaf hung in release 1.2, so that its macro pin arrives far ahead of the registers
set block [ord::get_db_block]
set gate [$block findInst {u_grid_memory.g_bank\[4\].u_sram.u_clock_gate.u_icg}]
set clock_pin [$gate findITerm CLK]
set net [$clock_pin getNet]
for {set level 0} {$level < 3} {incr level} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "no buffer drives [$net getName]"
  }
  set net [[$driver findITerm A] getNet]
}
$clock_pin disconnect
$clock_pin connect $net
say "edits: [$gate getName]/CLK moved to the trunk net [$net getName]"

# Grid bank 4's macro clock gate stays on the clock net while the tree is built and is left out of the join that
# follows, so that its macro pin keeps the branch that the tree builder gives it.
set name {u_grid_memory.g_bank\[4\].u_sram.u_clock_gate.u_icg}
lassign [dict get $macro_gates $name] gate macro_pin clock_net
[$gate findITerm CLK] connect $clock_net
$gate setDoNotTouch 1
dict unset macro_gates $name
puts "edits: macro pin [string map {\\ {}} [[$macro_pin getInst] getName]]/[[$macro_pin getMTerm] getName] left on the builder's branch"

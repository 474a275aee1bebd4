# Grid bank 0's clock pin made 200 ps late by the wire from its driver, as a macro left on a long branch would
# be, so that insertion and skew over every sink break their limits while the registers alone keep theirs.
set macro_pin [get_pins -of_objects [get_cells {u_grid_memory.g_bank[0].u_sram.u_macro}] -filter "is_clock == 1"]
if {[llength $macro_pin] != 1} {
  error "expected one clock pin on grid bank 0, found [llength $macro_pin]"
}
set driver_pin [get_pins -of_objects [get_nets -of_objects $macro_pin] -filter "direction == output"]
if {[llength $driver_pin] != 1} {
  error "expected one driver of [get_full_name $macro_pin], found [llength $driver_pin]"
}
set_assigned_delay -net -from $driver_pin -to $macro_pin 200
say "edits: wire from [get_full_name $driver_pin] to [get_full_name $macro_pin] set to 200 ps"

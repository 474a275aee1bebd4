# One lane capture register's scan enable pin taken off the scan_en tree, as a register left out of the tree
# would be, so that scan_en reaches one scan enable pin fewer than there are scan registers.
set pin [get_pins {g_lane[0].u_lane.u_capture.fall_data[0]$_DFF_N_/SE}]
if {[llength $pin] != 1} {
  error "expected the scan enable pin of lane 0's falling-edge data bit 0"
}
disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
say "edits: [get_full_name $pin] disconnected from the scan_en tree"

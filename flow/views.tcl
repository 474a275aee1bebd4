source [file join [file dirname [info script]] backend.tcl]

# One corner a session (env CORNERS): with several loaded, the fast view takes the slow clock-to-output.
read_db $build/final/$design.odb
set ::clock_tree_built 1

# constraints without the port drivers
# A driving cell on the clock ports would count into every arc of the model, so the model is written from a copy
# of the constraints without it, and the top level gives its own drivers.
set source [open constraints/$design.func.sdc]
set copy [open $build/final/views_$corners.sdc w]
set constraints_dir [file normalize constraints]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $copy [string map [list {[file dirname [info script]]} $constraints_dir] $line]
  }
}
close $source
close $copy
read_sdc $build/final/views_$corners.sdc
set_propagated_clock [all_clocks]
# The hand-off's parasitics, from the open extractor: with the router's own, which give the vias no
# resistance, the models' AXI4-Lite slack was up to 15 ps from the sign-off's.
read_spef $build/extract/$design.spef
report_corners views
report_clock_trees views
report_clock_slew views

# timing model
write_timing_model -corner $corners -library_name ${design}_$corners $build/final/$design.$corners.lib

# abstract, from the typical session alone
if {$corners eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $build/final/$design.lef
}

source [file join [file dirname [info script]] backend.tcl]

read_db $build/eco/$design.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
file mkdir $build/final

# fill every row
# The taps stay where the floorplan put them. Decap cells take the wide gaps, which keeps the count of fill
# instances low, and fillers of the neighbours' threshold flavour the rest.
set fill_cells {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# checks of the routed layout
check_antennas -report_file $build/final/antenna.rpt
detailed_route -check_only -output_drc $build/final/drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# layout and netlist, written ahead of extraction
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final/$design.v
write_sdc $build/final/$design.sdc

# parasitics
# The kit has one set of extraction rules, so each corner's file holds the same parasitics under its name.
extract_parasitics
foreach corner {ss tt ff} {
  write_spef $build/final/$design.$corner.spef
}
extract_for_timing
report_corners final
report_clock_trees final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

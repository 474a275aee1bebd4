set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set design fhc_slice
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
# another layout than the final one, such as an ECO's routed stage, comes in by env EXTRACT_DEF and EXTRACT_SPEF
set def [expr {[info exists ::env(EXTRACT_DEF)] ? $::env(EXTRACT_DEF) : "$build/final/$design.def"}]
set spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "$build/extract/$design.spef"}]
read_def $def

# cut resistance
# The technology LEF gives the vias no resistance, so each cut layer takes the kit's value per cut from the
# platform's wire settings, in kilohms there and in ohms here.
set settings [open $platform/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    puts [format "cut %s %.1f ohm" $layer [expr {$kilohms * 1000.0}]]
  }
}
close $settings

# parasitics, one set for every corner
# The kit has one set of extraction rules, so the three corners share the file.
file mkdir [file dirname $spef]
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef

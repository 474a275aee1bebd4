# layout at one corner and mode for the measurement scripts, from env CORNER, MODE, DEF, SPEF and REPORT
set report_channel ""
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  file mkdir [file dirname $::env(REPORT)]
  set report_channel [open $::env(REPORT) w]
}

proc say {text} {
  puts $text
  if {$::report_channel ne ""} {
    puts $::report_channel $text
    flush $::report_channel
  }
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    say "FAIL environment: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    say "FAIL input: $path is missing or empty"
    exit 1
  }
  return $path
}

set platform [require_env PLATFORM_DIR]
set corner [string tolower [require_env CORNER]]
set mode [require_env MODE]
set def_file [require_file [require_env DEF]]
set sdc_file [require_file constraints/fhc_slice.$mode.sdc]
set spef_file ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef_file [require_file $::env(SPEF)]
}
set_thread_count [require_env THREADS]

# technology and cells, every threshold voltage
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# liberty of the corner
# The sequential cells come from the copies that make timing_libs writes, as the sign-off reads them.
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
set lib_dir $platform/lib/NLDM
set seq_dir [require_env BUILD]/liberty
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                      OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
  read_liberty [require_file $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib]
}
# The macros have only a typical view, which serves every corner; the constraints derate it.
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

read_def $def_file

# wires
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# clock tree present
# Before the tree is built every register clock pin of a domain hangs on one root or gate net, so a clock net
# that drives more sinks than a tree leaf ever does marks the clocks as ideal.
set leaf_limit 100
proc clock_tree_built {} {
  set largest 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set sinks [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {$sinks > $largest} {
      set largest $sinks
    }
  }
  set ::largest_clock_fanout $largest
  expr {$largest <= $::leaf_limit}
}
set tree_built [clock_tree_built]
if {$tree_built} {
  set ::clock_tree_built 1
}

set wires [expr {[info exists ::env(WIRES)] && $::env(WIRES) eq "global_route" ? "a global route" : "placement"}]
say "corner $corner, mode $mode, [file tail $def_file][expr {$spef_file eq "" ? ", wires estimated from $wires" : ", [file tail $spef_file]"}]"

read_sdc $sdc_file

# The constraints stop scan_clk at the clock muxes in the functional mode, but the timer may still carry it on
# as data to the register clock pins and beyond, where its arrivals would mix with the functional ones. The
# measurements therefore hold it low, as a functional system does.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_clk]
}

# Without parasitics the wires are estimated as the layout stages estimate them, from the extraction rules,
# either from the placement or, with env(WIRES) global_route, from a global route of the loaded layout. On
# the clock tree database the placement estimate read the core_clk registers about 40 ps earlier than the
# global route did.
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  source [require_env LAYOUT_HOOKS]
  load_extraction_rules $platform/rcx_patterns.rules
  if {[info exists ::env(WIRES)] && $::env(WIRES) eq "global_route"} {
    source flow/settings.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    global_route
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# MEASURE_EDITS names a file of changes to the loaded design, used to show that a script rejects a bad one
set edits_file ""
if {[info exists ::env(MEASURE_EDITS)] && $::env(MEASURE_EDITS) ne ""} {
  set edits_file [require_file $::env(MEASURE_EDITS)]
  say "edits: $edits_file"
  source $edits_file
}

if {$tree_built} {
  set_propagated_clock [all_clocks]
  say "clocks: propagated"
} else {
  say "clocks: ideal, the clock tree is not built (a clock net drives $largest_clock_fanout register pins)"
}

set failures 0
proc fail {item text} {
  say "FAIL $item: $text"
  incr ::failures
}
proc pass {item text} {
  say "PASS $item: $text"
}
proc finish {} {
  if {$::failures > 0} {
    say "RESULT FAIL $::failures"
    exit 1
  }
  say "RESULT PASS"
  exit 0
}

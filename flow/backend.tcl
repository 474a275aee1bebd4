source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# corners of the session
# Repair loads the slow and the fast corner together; each view and each judgement of timing takes one corner
# alone (env CORNERS), because a generated clock mixes the corners' latencies in a session that holds several.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff"}]
set corner_files {ss SS tt TT ff FF}
define_corners {*}$corners

# technology and cells, RVT and LVT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# libraries by corner
# The macros have a typical view only, read at every corner; the constraints derate it by 10%.
# The sequential cells come from the copies that make timing_libs writes, which the sign-off and the hand-off
# read-back also read. In the kit's own files the clock gates' CLK to GCLK arc carries a condition on ENA and
# SE, and with the test enable held at 1 the open timer leaves the registers behind the gates unclocked in scan
# shift. The router's timer timed them with either files (run shift-1), but the flow need not rest on that.
# env SEQ_LIBERTY names another folder of them.
set lib_dir $platform/lib/NLDM
set seq_dir [expr {[info exists ::env(SEQ_LIBERTY)] ? $::env(SEQ_LIBERTY) : "$build/liberty"}]
set corner_libs {}
foreach corner $corners {
  set kit [dict get $corner_files $corner]
  foreach vt {RVT LVT} {
    foreach group [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                        OA_${vt}_${kit}_nldm_211120.lib.gz SIMPLE_${vt}_${kit}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$group
      dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_$group
    }
    set sequential $seq_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    read_liberty -corner $corner $sequential
    dict lappend corner_libs $corner $sequential
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
    dict lappend corner_libs $corner $lib_dir/$macro.lib
  }
}

# The constraints that a script reads time the functional mode; add_shift_mode puts scan shift beside it.
set_mode func

# cells kept out of repair
# The Q-output flip-flops have no scan twin, and the smallest sizes crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# wires
source $platform/setRC.tcl
# The platform's clock wire value assumes thin layers; the tree is routed on M5 and above.
set_wire_rc -clock -layer M5
load_extraction_rules $platform/rcx_patterns.rules

# worst slack by path group at each corner
proc report_corners {label} {
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach side {max min} {
      puts "$label $scene $side"
      report_checks -path_delay $side -scenes $scene -format slack_only -digits 1
    }
  }
  report_tns -digits 1
}

# scan shift beside the functional mode, a scene for each corner (shift_ss, shift_ff)
# Repair then sees the slack of both modes at once: a hold buffer for shift cannot take setup that a functional
# path needs, nor the reverse. Repaired in sessions of their own, shift hold buffers on up_tready took its
# functional setup to -0.88 ps (run signoff-17). The scenes are defined before the wires are estimated or
# extracted, since a scene defined later has none. Commands go back to the functional mode at the end.
proc add_shift_mode {} {
  set_mode shift
  foreach corner $::corners {
    define_scene shift_$corner -mode shift -liberty [dict get $::corner_libs $corner]
  }
  read_shift_constraints
  set_mode func
}

# The shift constraints also time the capture cycle, in which every domain captures on the same scan_clk
# pulse, so their hold on the lane inputs, the crossings and the other inputs is capture hold.
proc read_shift_constraints {} {
  set_mode shift
  read_sdc -mode shift constraints/$::design.shift.sdc
  set_propagated_clock [all_clocks]

  # The AXI4-Lite and strobe inputs meet registers on the cfg_clk branch, the latest in shift. With the port
  # reference taken on the wires, the router's extraction still read their hold up to 8.5 ps above the
  # sign-off's at FF on the routed layout (6.4 ps on average, 2 ps of it from a reference register shared by
  # both corners), against 1 to 5 ps at the other inputs, and the routed repair keeps 5 ps of margin. They
  # are repaired as if they started 10 ps sooner (run shift-2).
  set cfg_in [get_ports -filter "direction == input" {axil_* sym_strobe}]
  set scan_ports [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_ports -min -10 -add_delay $cfg_in
  puts "shift scan_clk: ports referred to [get_full_name [lindex $scan_ports end]]"
}

# constraints of both modes again, once the wires are estimated or extracted
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick as they
# are read. Read before the wires, the flow referred the shift ports to a cfg_clk register whose clock came
# 12 ps later on the wires than the sign-off's reference at FF, and the core_clk ports to one 7 ps late, so
# that hold at the ports read better in the flow than at sign-off (run shift-2).
proc read_constraints_on_wires {} {
  set_mode func
  read_sdc constraints/$::design.func.sdc
  set_propagated_clock [all_clocks]
  puts "func core_clk: ports referred to [get_full_name [lindex [at_mean_arrival core_clk] end]]"
  read_shift_constraints
  set_mode func
}

# registers on port paths, by their clock pins
proc port_registers {} {
  set found {}
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[get_full_name [get_property $clock sources]]
  }
  foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] in $sources} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_sequential]} {
        dict set found [get_full_name $cell] 1
      }
    }
  }
  foreach port [get_ports * -filter "direction == output"] {
    foreach pin [get_fanin -to $port -startpoints_only] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_sequential]} {
        dict set found [get_full_name $cell] 1
      }
    }
  }
  return [dict keys $found]
}

# insertion, skew and port register spread of each clock at each corner
proc report_clock_trees {label} {
  set at_ports [port_registers]
  set dividers {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        continue
      }
      foreach start [get_fanin -to $source -startpoints_only -levels 3] {
        lappend dividers [get_full_name [get_cells -of_objects $start]]
      }
    }
  }
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    dict for {corner pins} [::clock_arrival::sinks $name] {
      set spread 0.0
      set port_count 0
      foreach pin [dict keys $pins] {
        if {[[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
          set pins [dict remove $pins $pin]
        } elseif {[get_full_name [get_cells -of_objects $pin]] in $dividers} {
          puts [format "%s %s %s: divider %s at %.1f ps" $label $name $corner [get_full_name $pin] [dict get $pins $pin]]
          set pins [dict remove $pins $pin]
        }
      }
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict for {pin time} $pins {
        if {[lsearch -exact $at_ports [get_full_name [get_cells -of_objects $pin]]] >= 0} {
          set spread [expr {max($spread, abs($time - $mean))}]
          incr port_count
        }
      }
      puts [format "%s %s %s: %d sinks, latency %.1f to %.1f ps, mean %.1f, skew %.1f, %d port registers within %.1f ps of the mean" \
        $label $name $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        $mean [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $port_count $spread]
    }
  }
}

# slowest edge at a register clock pin, for a session with one corner
proc report_clock_slew {label} {
  set worst 0.0
  set where ""
  foreach pin [all_registers -edge_triggered -clock_pins] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  puts [format "%s clock pin slew at most %.1f ps, at %s" $label $worst $where]
}

# test enable trees split where their loads spread
# The scan_en tree was grouped by location before the last placement, and some of its leaves, like those of the
# clock gates' test enable, now reach pins up to 100 um apart, with an edge of over 400 ps at the slow corner.
# Both nets are held in both modes, so repair sees no slew on them: each net of the two trees whose loads spread
# over more than 40 um gets one buffer for each half of its loads, halving again until every net is compact.
proc load_span {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
set released_enable_buffers {}
# A net is split where its loads spread over more than 40 um or, with the argument, where it has more loads.
proc split_test_enables {{most_loads 100000}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set span 40.0
  set leaves {}
  set nets [list [[$block findBTerm scan_en] getNet]]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm SE] getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
      # The buffers of the scan_en and test enable trees are held so that repair leaves them, and so are the
      # buffers that the tree builder puts before the test enables of the clock gates that it copies, but their
      # inputs are loads like any other: 33 of the latter on one net reached 324 ps of slew at SS (run
      # signoff-11), and a scan_en net whose 16 buffers spread over 97 um reached 320.6 ps (build r20).
      set inst [$iterm getInst]
      if {[regexp {^(clkgate_enable|scan_enable_[0-9]|test_enable_[0-9])} [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::released_enable_buffers $inst
      }
      if {![$inst isDoNotTouch]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] > 1} {
      lappend leaves $loads
    }
  }
  set split_count 0
  set added {}
  while {[llength $leaves]} {
    set loads [lindex $leaves 0]
    set leaves [lrange $leaves 1 end]
    lassign [load_span $loads] x0 y0 x1 y1
    if {(($x1 - $x0 + $y1 - $y0) / double($dbu) <= $span && [llength $loads] <= $most_loads) || [llength $loads] < 2} {
      continue
    }
    set driver ""
    foreach iterm [[$block findNet [get_full_name [get_nets -of_objects [lindex $loads 0]]]] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set axis [expr {$x1 - $x0 > $y1 - $y0 ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap pin $loads {
      list $pin [lindex [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] $axis]
    }]]
    set half [expr {[llength $sorted] / 2}]
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set pins [lmap entry $part {lindex $entry 0}]
      lassign [load_span $pins] a0 b0 a1 b1
      set x [expr {($a0 + $a1) / 2.0}]
      set y [expr {($b0 + $b1) / 2.0}]
      # Halfway from the driver, so that neither the driver nor the new buffer has the whole way to go.
      if {$driver ne ""} {
        lassign [$driver getLocation] dx dy
        set x [expr {($x + $dx) / 2.0}]
        set y [expr {($y + $dy) / 2.0}]
      }
      set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name scan_enable_split -net_name scan_enable_split]
      lappend added $buffer
      incr split_count
      lappend leaves $pins
    }
  }
  # Repair takes out buffers on held nets, which it sees as doing nothing, so these are kept.
  foreach buffer $added {
    set_dont_touch $buffer
  }
  foreach inst $::released_enable_buffers {
    $inst setDoNotTouch 1
  }
  set ::released_enable_buffers {}
  puts "test enable nets split: $split_count buffers"
}

# scan chains stitched again by clock leaf
# Placement stitched the chains by location before any clock tree stood, so consecutive flops often hung on
# different leaves, and every such hop needed hold delay for the skew and OCV between the two branches. Each
# domain's flops keep their chains' lengths and ports, and are ordered leaf by leaf: the leaves along the
# serpentine path of placement by their centres, and each leaf's flops along the same path. Falling-edge flops
# still start their chain, no chain ends on the first stage of a synchronizer, and the cfg_clk divider never
# takes its scan input from the port.
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_domains.tcl]

# scan inputs and scan_out ports that a link net reaches, through the buffers and inverters that repair put on it
proc link_loads {net} {
  set loads {}
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $iterm
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && ![string match divider_scan* [$inst getName]]} {
        lappend cells $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  list $loads $cells
}

# net that carries a flop's scan output: QN, or the divider's own scan buffer
proc scan_output {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match divider_scan* [[$iterm getInst] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# flops of one chain in order from its scan_in port, the net of its first scan input, its scan_out port and the
# cells on its links
proc trace_chain {port} {
  set block [ord::get_db_block]
  set head [[$block findBTerm "scan_in\[$port\]"] getNet]
  set flops {}
  set link_cells {}
  set net $head
  set head_net ""
  set tail ""
  while {1} {
    lassign [link_loads $net] loads cells
    lappend link_cells {*}$cells
    set next ""
    foreach load $loads {
      if {[string match scan_out* [$load getName]]} {
        set tail $load
      } else {
        set next $load
      }
    }
    if {$tail ne ""} {
      break
    }
    if {$next eq ""} {
      set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "the port"}]
      set names [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
      error "scan chain $port is open after [llength $flops] flops, at $last: [$net getName] reaches $names"
    }
    if {$head_net eq ""} {
      set head_net [$next getNet]
    }
    lappend flops [$next getInst]
    set net [scan_output [$next getInst]]
  }
  list $flops $head_net $tail $link_cells
}

# the load that carries the chain's end to scan_out: the port itself, or the input of the first cell of the
# path to it that drives nothing else
# A repair inverter on the last flop's output can feed logic as well as the path to scan_out, and moving its
# input to the new last flop changed 34 registers' next states (run signoff-24), so only the cells that
# serve the port alone move.
proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc tail_load {bterm last} {
  set net [$bterm getNet]
  set last_net [scan_output $last]
  set load $bterm
  if {[net_loads $net] != 1} {
    error "scan_out port [$bterm getName] shares its net"
  }
  while {$net ne $last_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      error "scan_out port [$bterm getName] is not driven from its chain"
    }
    set input [[$driver getInst] findITerm A]
    set load $input
    set net [$input getNet]
    if {[net_loads $net] != 1} {
      break
    }
  }
  return $load
}

proc serpentine_key {x y} {
  set strip [expr {10 * 270}]
  set band [expr {$y / $strip}]
  list $band [expr {$band % 2 ? -$x : $x}]
}

proc leaf_order {flops} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    set inner {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend inner [list {*}[serpentine_key $x $y] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $inner]] {lindex $item 2}]
    set count [llength $members]
    lappend keyed [list {*}[serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $ordered]
  }
  concat {*}[lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc is_sync_first_stage {inst} {
  regexp {sync[^.]*\.meta} [$inst getName]
}

# chains as placement left them, grouped by domain in port order
set chains {}
set port 0
while {[$block findBTerm "scan_in\[$port\]"] ne "NULL"} {
  lappend chains [trace_chain $port]
  incr port
}
set port 0
set plan {}
dict for {domain count} $scan_chains {
  set flops {}
  set lengths {}
  for {set c 0} {$c < $count} {incr c} {
    set chain [lindex $chains [expr {$port + $c}]]
    foreach inst [lindex $chain 0] {
      if {[clock_domain [$inst findITerm CLK]] ne $domain} {
        error "[$inst getName] on chain [expr {$port + $c}] is not in $domain"
      }
    }
    lappend flops {*}[lindex $chain 0]
    lappend lengths [llength [lindex $chain 0]]
  }

  # new order, cut into the same lengths
  set ordered [leaf_order $flops]
  set first 0
  for {set c 0} {$c < $count} {incr c} {
    set part [lrange $ordered $first [expr {$first + [lindex $lengths $c] - 1}]]
    incr first [lindex $lengths $c]
    set falling {}
    set rising {}
    foreach inst $part {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set part [concat $falling $rising]
    if {[is_sync_first_stage [lindex $part end]]} {
      for {set k [expr {[llength $part] - 2}]} {$k >= 0} {incr k -1} {
        set inst [lindex $part $k]
        if {![is_sync_first_stage $inst] && ![string match SDFL* [[$inst getMaster] getName]]} {
          set part [concat [lreplace $part $k $k] [list $inst]]
          break
        }
      }
    }
    if {[llength $part] > 1 && [string match *cfg_divider* [[lindex $part 0] getName]]} {
      set part [concat [lrange $part 1 1] [lrange $part 0 0] [lrange $part 2 end]]
    }
    dict set plan [expr {$port + $c}] $part
  }
  incr port $count
}

# links made again
set hops 0
set shared 0
set link_cells {}
dict for {port part} $plan {
  lassign [lindex $chains $port] old head_net bterm cells
  lappend link_cells {*}$cells
  set tail [tail_load $bterm [lindex $old end]]
  set from $head_net
  set previous ""
  foreach inst $part {
    # the divider is kept from repair, which the change of its scan input must pass
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $from
    $inst setDoNotTouch $held
    if {$previous ne ""} {
      incr hops
      if {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
        incr shared
      }
    }
    set from [scan_output $inst]
    set previous $inst
  }
  if {$tail eq $bterm} {
    $bterm connect $from
  } else {
    $tail disconnect
    $tail connect $from
  }
}

# link buffers and inverters that no longer drive anything
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $link_cells {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend kept $inst
      continue
    }
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
    set changed 1
  }
  set link_cells $kept
}
puts "scan chains stitched by clock leaf: $hops hops, $shared on one leaf, $removed link cells removed"

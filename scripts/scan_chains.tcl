# scan chains of a flat netlist, from scan_in through SI and QN to scan_out: NETLIST OUT_DIR
if {[llength $argv] != 2} {
  puts stderr "usage: scan_chains.tcl NETLIST OUT_DIR"
  exit 2
}
lassign $argv netlist out_dir
file mkdir $out_dir
file delete -force $out_dir/chains.txt $out_dir/chains.svh
if {![file readable $netlist] || [file size $netlist] == 0} {
  puts "FAIL input: $netlist is missing or empty"
  exit 1
}

proc normal {name} {
  string trimleft [string trim $name] "\\"
}

# instances, ports and aliases
set handle [open $netlist]
set text [read $handle]
close $handle

set masters [dict create]
set pins [dict create]
set sinks [dict create]
set alias [dict create]
set inputs {}
set outputs {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction range high low name]} {
    lappend ${direction}s [list $name [expr {$range eq "" ? 0 : $high - $low + 1}]]
    continue
  }
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
    dict set alias [normal $right] [normal $left]
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> master inst connections]} {
    continue
  }
  set inst [normal $inst]
  dict set masters $inst $master
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
    set net [normal $net]
    dict set pins $inst $pin $net
    dict lappend sinks $net [list $inst $pin]
  }
}
if {[dict size $masters] == 0} {
  puts "FAIL input: no cell instances in $netlist"
  exit 1
}

proc is_scan_flop {inst} {
  string match SDF* [dict get $::masters $inst]
}

# next register after a net, through buffers and inverters; returns {inst parity} or {port name parity}
proc next_stage {net parity} {
  set found {}
  if {[dict exists $::alias $net]} {
    lappend found [list port [dict get $::alias $net] $parity]
  }
  if {[regexp {^scan_out\[\d+\]$} $net]} {
    lappend found [list port $net $parity]
  }
  if {![dict exists $::sinks $net]} {
    return $found
  }
  foreach sink [dict get $::sinks $net] {
    lassign $sink inst pin
    set master [dict get $::masters $inst]
    if {$pin eq "SI" && [is_scan_flop $inst]} {
      lappend found [list flop $inst $parity]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
      lappend found {*}[next_stage [dict get $::pins $inst Y] $parity]
    } elseif {$pin eq "A" && [regexp {^(INV|CKINV)} $master]} {
      lappend found {*}[next_stage [dict get $::pins $inst Y] [expr {!$parity}]]
    }
  }
  return $found
}

# chains
set chain_count 0
foreach port $inputs {
  if {[lindex $port 0] eq "scan_in"} {
    set chain_count [lindex $port 1]
  }
}
if {$chain_count == 0} {
  puts "FAIL input: no scan_in port"
  exit 1
}

# the split by domain, which names the clock of each chain
source [file join [file dirname [info script]] .. constraints scan_chains.tcl]
set chain_domains {}
dict for {domain count} $scan_chains {
  lappend chain_domains {*}[lrepeat $count $domain]
}
if {[llength $chain_domains] != $chain_count} {
  puts "FAIL input: the split gives [llength $chain_domains] chains for $chain_count scan ports"
  exit 1
}

set failures 0
set chained [dict create]
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set net "scan_in\[$c\]"
  set parity 0
  set members {}
  while {1} {
    set next [next_stage $net $parity]
    if {[llength $next] != 1} {
      puts "FAIL chain $c: [llength $next] successors after [expr {[llength $members] ? [lindex $members end 0] : $net}]"
      incr failures
      break
    }
    lassign [lindex $next 0] kind name parity
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$c\]"} {
        puts "FAIL chain $c: ends at $name"
        incr failures
      }
      break
    }
    if {[dict exists $chained $name]} {
      puts "FAIL chain $c: $name is already in chain [dict get $chained $name]"
      incr failures
      break
    }
    dict set chained $name $c
    # parity from scan_in to the register's QN, which inverts its SI
    set parity [expr {!$parity}]
    lappend members [list $name $parity]
    set net [dict get $pins $name QN]
  }
  lappend chains [list $members $parity]
}

# scan flops outside every chain
set loose 0
dict for {inst master} $masters {
  if {[string match SDF* $master] && ![dict exists $chained $inst]} {
    incr loose
    if {$loose <= 5} {
      puts "FAIL scan flop outside every chain: $inst"
    }
  }
}
if {$loose > 0} {
  puts "FAIL $loose scan flops outside every chain"
  incr failures
}

# falling-edge registers first, and the chain list with one line a register
set order_failures 0
set longest 0
set report [open $out_dir/chains.txt w]
for {set c 0} {$c < $chain_count} {incr c} {
  lassign [lindex $chains $c] members parity
  set length [llength $members]
  set falling 0
  set rising_seen 0
  set order_ok 1
  foreach member $members {
    set edge [expr {[string match SDFL* [dict get $masters [lindex $member 0]]] ? "fall" : "rise"}]
    if {$edge eq "fall"} {
      incr falling
      if {$rising_seen} {
        set order_ok 0
      }
    } else {
      set rising_seen 1
    }
  }
  # The testbench is still written, so that the simulation shows what the order does to the chain.
  if {!$order_ok} {
    puts "FAIL chain $c: a falling-edge register follows a rising-edge one"
    incr order_failures
  }
  if {$length == 0} {
    puts "FAIL chain $c: no registers"
    incr failures
  }
  if {$length > $scan_chain_limit} {
    puts "FAIL chain $c: $length registers, over the limit of $scan_chain_limit"
    incr failures
  }
  if {$length > $longest} {
    set longest $length
  }
  puts [format "chain %2d %-8s %4d registers, %3d falling-edge first, output parity %d" $c [lindex $chain_domains $c] $length $falling $parity]
  set p 0
  foreach member $members {
    lassign $member inst qn_parity
    puts $report [format "%2d %4d %-24s %d %s" $c $p [dict get $masters $inst] $qn_parity $inst]
    incr p
  }
}
close $report
if {$failures > 0} {
  puts "RESULT FAIL $failures"
  exit 1
}

# testbench include
proc bits {values width} {
  set text ""
  for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
    append text [expr {$i < [llength $values] ? [lindex $values $i] : 0}]
  }
  return "${width}'b$text"
}
proc escaped {inst} {
  return "\\$inst "
}

set out [open $out_dir/chains.svh w]
puts $out "localparam int CHAINS = $chain_count;"
puts $out "localparam int LONGEST = $longest;"
set lengths {}
set parities {}
set qn_parities {}
set edges {}
foreach chain $chains {
  lassign $chain members parity
  lappend lengths [llength $members]
  lappend parities $parity
  lappend qn_parities [bits [lmap m $members {lindex $m 1}] $longest]
  lappend edges [bits [lmap m $members {string match SDFL* [dict get $masters [lindex $m 0]]}] $longest]
}
puts $out "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $out "localparam bit OUT_PARITY \[CHAINS\] = '{[join $parities {, }]};"
puts $out "localparam bit \[LONGEST-1:0\] QN_PARITY \[CHAINS\] = '{\n  [join $qn_parities ",\n  "]};"
puts $out "localparam bit \[LONGEST-1:0\] FALLING \[CHAINS\] = '{\n  [join $edges ",\n  "]};"

# the design, with every functional input on one vector
set special {scan_clk scan_en test_mode scan_in scan_out core_clk fwd_clk core_rst_n cfg_rst_n fwd_rst_n}
set in_width 0
set out_width 0
set connections {}
foreach port $inputs {
  lassign $port name width
  set span [expr {max($width, 1)}]
  if {$name in $special} {
    lappend connections ".$name\($name\)"
  } else {
    lappend connections ".$name\(functional_in\[[expr {$in_width + $span - 1}]:$in_width\]\)"
    incr in_width $span
  }
}
foreach port $outputs {
  lassign $port name width
  set span [expr {max($width, 1)}]
  if {$name in $special} {
    lappend connections ".$name\($name\)"
  } else {
    lappend connections ".$name\(functional_out\[[expr {$out_width + $span - 1}]:$out_width\]\)"
    incr out_width $span
  }
}
puts $out "localparam int FUNCTIONAL_INPUTS = $in_width;"
puts $out "logic \[FUNCTIONAL_INPUTS-1:0\] functional_in;"
puts $out "wire \[$out_width-1:0\] functional_out;"
puts $out "fhc_slice dut (\n  [join $connections ",\n  "]);"

# register pins by chain and position
puts $out "wire \[LONGEST-1:0\] chain_qn \[CHAINS\];"
puts $out "wire \[LONGEST-1:0\] chain_d \[CHAINS\];"
set c 0
foreach chain $chains {
  set p 0
  foreach member [lindex $chain 0] {
    set name [escaped [lindex $member 0]]
    puts $out "assign chain_qn\[$c\]\[$p\] = dut.${name}.QN;"
    puts $out "assign chain_d\[$c\]\[$p\] = dut.${name}.D;"
    incr p
  }
  if {$p < $longest} {
    puts $out "assign chain_qn\[$c\]\[LONGEST-1:$p\] = '0;"
    puts $out "assign chain_d\[$c\]\[LONGEST-1:$p\] = '0;"
  }
  incr c
}
close $out
if {$order_failures > 0} {
  puts "RESULT FAIL $order_failures"
  exit 1
}
puts "RESULT PASS $chain_count chains, longest $longest"

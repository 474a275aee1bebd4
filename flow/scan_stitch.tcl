# scan stitching by location
# Chains never cross a clock domain, and each domain's flops are cut into chains of equal length along a
# serpentine path over the die. Falling-edge flops start their chain, so each bit moves from a falling to a
# rising edge within one shift cycle, and no chain ends on the first stage of a synchronizer.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_domains.tcl]

# scan flops by domain
set members {fwd_clk {} cfg_clk {} core_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {![dict exists $members $domain]} {
    error "no clock domain for [$inst getName]"
  }
  dict lappend members $domain $inst
}

# chains per domain, as the settings and the constraints give them
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {[tcl::mathop::+ {*}[dict values $scan_chains]] != $chain_count} {
  error "the settings give [tcl::mathop::+ {*}[dict values $scan_chains]] chains for $chain_count scan ports"
}
dict for {domain flops} $members {
  if {[llength $flops] == 0} {
    continue
  }
  if {[dict get $scan_chains $domain] == 0} {
    error "$domain has [llength $flops] scan flops and no chain"
  }
  # A chain over the limit is reported here and fails the floorplan check, but does not stop the flow.
  set longest [expr {int(ceil(double([llength $flops]) / [dict get $scan_chains $domain]))}]
  if {$longest > $scan_chain_limit} {
    puts "warning: $domain has [llength $flops] scan flops, [dict get $scan_chains $domain] chains of up to $longest"
  }
}

# serpentine order: strips of ten rows, west to east and back
proc serpentine {flops} {
  set strip [expr {10 * 270}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

proc is_sync_first_stage {inst} {
  regexp {sync[^.]*\.meta} [$inst getName]
}

# stitch
set port 0
set report {}
foreach domain {fwd_clk cfg_clk core_clk} {
  set flops [serpentine [dict get $members $domain]]
  set count [dict get $scan_chains $domain]
  set total [llength $flops]
  for {set c 0} {$c < $count} {incr c} {
    set first [expr {$c * $total / $count}]
    set last [expr {($c + 1) * $total / $count - 1}]
    set chain {}
    set rising {}
    foreach inst [lrange $flops $first $last] {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend chain $inst
      } else {
        lappend rising $inst
      }
    }
    lappend chain {*}$rising
    if {[is_sync_first_stage [lindex $chain end]]} {
      for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
        set inst [lindex $chain $k]
        if {![is_sync_first_stage $inst] && ![string match SDFL* [[$inst getMaster] getName]]} {
          set chain [concat [lreplace $chain $k $k] [list $inst]]
          break
        }
      }
    }

    # The cfg_clk divider is clocked on an early branch of its own, far ahead of the core_clk registers' mean
    # arrival that the scan input budget counts from, so it never takes its scan input from the port.
    if {[llength $chain] > 1 && [string match *cfg_divider* [[lindex $chain 0] getName]]} {
      set chain [concat [lrange $chain 1 1] [lrange $chain 0 0] [lrange $chain 2 end]]
    }

    set in [$block findBTerm "scan_in\[$port\]"]
    set from [$in getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block "scan_in_$port"]
      $in connect $from
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $from
      set from [[$inst findITerm QN] getNet]
      if {$from eq "NULL"} {
        set from [odb::dbNet_create $block "scan_link_[$inst getId]"]
        [$inst findITerm QN] connect $from
      }
    }

    # the last flop drives scan_out in place of its tie cell
    set out [$block findBTerm "scan_out\[$port\]"]
    set tied [$out getNet]
    $out connect $from
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $driver
          break
        }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    lappend report [format "chain %2d %-8s %4d flops" $port $domain [llength $chain]]
    incr port
  }
}
puts [join $report \n]

# scan_en buffer tree
# Four levels: a buffer for each 16 scan enables along the serpentine path, one for each 16 of those, one for
# each 8 of those, and a root at the port. scan_en is held by case analysis in the functional mode, where repair
# leaves its net alone, so the tree is built here and kept. With 32 enables a leaf, the far enables of one leaf
# reached 325 ps of slew at SS in sign-off's timer (limit 320 ps), where the router's timer read 207 ps; with 32
# leaf buffers on each buffer above them, 26 leaf inputs reached 350 ps at 29 entries (run signoff-10).
proc buffer_group {loads master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # the net takes its own name, since netlist readers refuse a cell and a wire of one name
  set net [odb::dbNet_create $block ${name}_net]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

set enables {}
foreach inst [serpentine [concat {*}[dict values $members]]] {
  lappend enables [$inst findITerm SE]
}
set level 0
foreach {master group} {BUFx4f_ASAP7_75t_R 16 BUFx8_ASAP7_75t_R 16 BUFx12f_ASAP7_75t_R 8} {
  set inputs {}
  for {set i 0} {$i < [llength $enables]} {incr i $group} {
    lappend inputs [buffer_group [lrange $enables $i [expr {$i + $group - 1}]] $master scan_enable_${level}_[expr {$i / $group}]]
  }
  set enables $inputs
  incr level
}
set root [buffer_group $enables BUFx12f_ASAP7_75t_R scan_enable_root]
$root connect [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

# test enable buffer trees
# The clock gates' test enable (test_mode or scan_en) is constant in both modes, so repair leaves its nets
# alone, and their far gates saw slow edges. Each such net gets a buffer for the gates in each 40 um square.
set bin_size [expr {40.0 * $dbu}]
set test_enable_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && [lsearch -exact $test_enable_nets $net] < 0} {
      lappend test_enable_nets $net
    }
  }
}
set tree 0
foreach test_enable_net $test_enable_nets {
  set bins [dict create]
  foreach iterm [$test_enable_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend bins "[expr {int($x / $bin_size)}],[expr {int($y / $bin_size)}]" $iterm
  }
  set groups {}
  set index 0
  foreach bin [dict keys $bins] {
    set loads [dict get $bins $bin]
    for {set i 0} {$i < [llength $loads]} {incr i 32} {
      lappend groups [buffer_group [lrange $loads $i [expr {$i + 31}]] BUFx4f_ASAP7_75t_R test_enable_${tree}_$index]
      incr index
    }
  }
  set root [buffer_group $groups BUFx12f_ASAP7_75t_R test_enable_${tree}_root]
  $root connect $test_enable_net
  incr tree
}
foreach inst [$block getInsts] {
  if {[string match test_enable_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
puts "test enable trees: $tree"

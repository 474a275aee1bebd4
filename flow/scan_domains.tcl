# clock domain of a clock pin
# Back through clock gates and buffers to the root cell (a clock mux), then to the port behind its inputs; a
# root with neither core_clk nor fwd_clk behind it is the cfg_clk mux.
set clock_domains {}

proc port_behind {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0
}

proc clock_domain {iterm} {
  global clock_domains
  set net [$iterm getNet]
  while {1} {
    if {[dict exists $clock_domains [$net getName]]} {
      return [dict get $clock_domains [$net getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [port_behind $net]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set domain cfg_clk
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [port_behind [$input getNet]] in {core_clk fwd_clk}} {
      set domain [port_behind [$input getNet]]
    }
  }
  dict set clock_domains [[$iterm getNet] getName] $domain
  return $domain
}

# slack at every AXI4-Lite pin and sym_strobe of the timing model of one corner, in a top that puts every pin
# of the block on a port and drives it as the block's own constraints drive that port
# (env CORNER, HANDOFF, PLATFORM_DIR, TOP, EXCEPTIONS, REFERENCE, FIGURES)
set design fhc_slice
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set figures $::env(FIGURES)
file delete $figures

proc fail {text} {
  puts "FAIL model $::corner: $text"
  exit 1
}

set model $handoff/$design.$corner.lib
set sdc $handoff/$design.func.$corner.sdc
set exceptions $::env(EXCEPTIONS)
foreach path [list $model $sdc $exceptions $::env(TOP) $::env(REFERENCE)] {
  if {![file readable $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}

# the model, and the kit's buffer for the port drivers
set kit [string toupper $corner]
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kit}_nldm_220122.lib.gz
if {[catch {
  read_liberty $model
  read_verilog $::env(TOP)
  link_design ${design}_top
} message]} {
  fail "the model does not read: $message"
}
set block [get_cells -filter "ref_name == $design"]
if {[llength $block] != 1} {
  fail "the top holds [llength $block] instances of $design"
}

# clock arrival at the block's reference registers
# The block's budgets count from the cfg_clk arrival at a register inside it, which the model hides, so the
# top's budgets add that arrival as the block's own session reads it, the late one to -max and the early one
# to -min. At an input the sign-off also removes the pessimism of cfg_clk's path from core_clk to its root,
# which the reference register shares with the capturing one and the model cannot, so there the shared part
# counts at the capturing register's value: the early one to -max and the late one to -min.
set reference {}
set channel [open $::env(REFERENCE)]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 4 || [lindex $line 0] ni {root reference} ||
      ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
    fail "unread line in $::env(REFERENCE): $line"
  }
  lassign $line kind pin early late
  if {$kind eq "root"} {
    set shared [expr {$late - $early}]
  } else {
    dict set reference $pin -min $early
    dict set reference $pin -max $late
  }
}
close $channel
if {![info exists shared] || ![dict size $reference]} {
  fail "$::env(REFERENCE) gives no root or reference arrival"
}

# ports of the block timed on cfg_clk
set cfg_pins [get_pins -of_objects $block -filter "name =~ axil_*"]
lappend cfg_pins {*}[get_pins -of_objects $block -filter "name == sym_strobe"]
set cfg_ports {}
foreach pin $cfg_pins {
  dict set cfg_ports [get_property $pin name] $pin
}

# clocks, budgets, drivers and loads from the block's constraints
# The AXI4-Lite master's clock is the chip's divide-by-two of core_clk, in phase with the block's cfg_clk. A
# virtual clock of the divided period with its rising edge on core_clk's stands for it, because the top has
# no divider and its edges are those of a divide-by-two at the port. It takes cfg_clk's uncertainty, also
# towards core_clk, since the block applies cfg_clk's to every transfer on these ports. core_clk must be
# propagated: with an ideal clock the open timer takes the model's clock tree path off every arc.
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set budgets {}
set divide 0
foreach line $lines {
  if {[regexp {^create_clock -name core_clk -period ([0-9.]+) \[get_ports \{core_clk\}\]$} $line -> period]} {
    eval $line
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) core_clk$} $line]} {
    eval $line
  } elseif {$line eq {set_propagated_clock [get_clocks {core_clk}]}} {
    eval $line
  } elseif {[regexp {^create_generated_clock -name cfg_clk -source \[get_ports \{core_clk\}\] -divide_by ([0-9]+) } $line -> divide]} {
    continue
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) cfg_clk$} $line -> check value]} {
    lappend cfg_uncertainty $check $value
  } elseif {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{cfg_clk\}\] (-min|-max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
                 $line -> direction value bound pin port]} {
    if {[dict exists $cfg_ports $port]} {
      if {![dict exists $reference $pin $bound]} {
        fail "no clock arrival at the reference pin $pin"
      }
      set offset [dict get $reference $pin $bound]
      if {$direction eq "input"} {
        set offset [expr {$bound eq "-max" ? $offset - $shared : $offset + $shared}]
        dict set budgets $port $bound [expr {$value + $offset}]
      } else {
        dict set budgets $port $bound [expr {$value - $offset}]
      }
      dict set budgets $port direction $direction
    }
  } elseif {[regexp {^set_(driving_cell|load) .* \[get_ports \{([^\}]+)\}\]$} $line -> command port]} {
    if {$port eq "core_clk" || [dict exists $cfg_ports $port]} {
      eval $line
    }
  } elseif {[regexp {cfg_clk|axil_|sym_strobe} $line] && [regexp {^set_(input|output)_delay } $line]} {
    fail "unread line in $sdc: $line"
  }
}
if {![info exists period] || $divide == 0 || ![info exists cfg_uncertainty]} {
  fail "$sdc gives no core_clk, cfg_clk or cfg_clk uncertainty"
}
create_clock -name cfg_master -period [expr {$divide * $period}] -waveform [list 0 $period]
foreach {check value} $cfg_uncertainty {
  set_clock_uncertainty -$check $value [get_clocks cfg_master]
  set_clock_uncertainty -$check $value -from [get_clocks cfg_master] -to [get_clocks core_clk]
}
dict for {port budget} $budgets {
  foreach bound {-min -max} {
    if {![dict exists $budget $bound]} {
      fail "$port has no $bound budget on cfg_clk in $sdc"
    }
    set_[dict get $budget direction]_delay [dict get $budget $bound] -clock cfg_master $bound -add_delay [get_ports $port]
  }
}

# the chip-level exceptions that go with the model
if {[catch { read_sdc $exceptions } message]} {
  fail "$exceptions does not read: $message"
}

# per-pin slack
# A port's own vertex slack is no figure where nothing is timed behind it, so each comes from the worst path
# that starts or ends at the port, and a port with no path has none.
proc port_slack {port path_delay} {
  set from_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slacks [lmap path [find_timing_paths $from_to $port -path_delay $path_delay] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

set channel [open $figures w]
dict for {port pin} $cfg_ports {
  if {![dict exists $budgets $port]} {
    fail "$port has no budget on cfg_clk in $sdc"
  }
  puts $channel [format "model %s %s setup %s hold %s" $corner $port \
    [port_slack [get_ports $port] max] [port_slack [get_ports $port] min]]
}
close $channel
puts "model_check model $corner: [dict size $cfg_ports] pins in $figures"

# router commands that the layout and measurement scripts reach through these procs

# extraction rules of the kit, for estimated and extracted wires
proc load_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# parasitics of the routed wires for timing
proc extract_for_timing {} {
  extract_parasitics -for_timing
}

# hold repair to the margin given; the router's repair would also pad ends that meet it narrowly
proc repair_hold {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# repair rounds on extracted wires: setup at the slow corner, hold at both in both modes with the margin given,
# with no padding beyond it, and the slew and load limits; each round routes the touched nets again and
# extracts, and a round that loses is undone
proc repair_on_routes {rounds hold_margin} {
  repair_routed_timing -rounds $rounds -hold_margin $hold_margin -hold_args {-hold_missed_only} \
    -design_args {-case_ports}
}

# timing of the placed design in one mode, on estimated wires: env(MODE) is func or shift
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
set report_base $build/place/timing_$mode

read_db $build/place/$design.odb
read_sdc constraints/$design.$mode.sdc
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_base.max.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_base.min.txt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 > $report_base.ends.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
check_setup -verbose > $report_base.check_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_base.electrical.txt
report_design_area

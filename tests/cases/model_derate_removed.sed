/^set_timing_derate /d

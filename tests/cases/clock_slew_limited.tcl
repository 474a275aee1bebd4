# A clock path slew limit of 60 ps on the placed design's clock nets taken as a built tree, whose roots drive
# thousands of pins.
set_max_transition 60 -clock_path [all_clocks]
set tree_built 1

# two neighbouring pins of the north edge exchange places, each still on its edge
set block [ord::get_db_block]
set first [[lindex [[$block findBTerm {fft_td_i[1]}] getBPins] 0] getBBox]
set second [[lindex [[$block findBTerm {fft_td_i[0]}] getBPins] 0] getBBox]
set first_x [expr {([$first xMin] + [$first xMax]) / 2000.0}]
set second_x [expr {([$second xMin] + [$second xMax]) / 2000.0}]
set top [expr {[[$block getDieArea] yMax] / 1000.0}]
place_pin -pin_name {fft_td_i[1]} -layer M5 -location [list $second_x $top] -force_to_die_boundary
place_pin -pin_name {fft_td_i[0]} -layer M5 -location [list $first_x $top] -force_to_die_boundary

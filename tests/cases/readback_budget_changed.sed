# The output budget of fft_td_valid raised from 362 ps to 962 ps, past the core_clk period.
s/^set_output_delay [0-9.]+ (-clock \[get_clocks \{core_clk\}\] -max .*\[get_ports \{fft_td_valid\}\])$/set_output_delay 962.000000 \1/

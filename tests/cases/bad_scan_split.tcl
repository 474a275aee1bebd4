# a split that the stitched chains do not follow: one fwd_clk chain more and one core_clk chain fewer, so
# that scan port 6 would be timed on fwd_clk while it carries cfg_clk registers
set scan_chains {fwd_clk 7 cfg_clk 1 core_clk 8}

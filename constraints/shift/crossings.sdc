# Crossings between clk and pclk in scan shift

# Chains never mix the clocks, so only the functional crossings remain, and
# they keep the bound of functional operation. Every path between the clocks
# is bounded by one core period and has no hold check.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

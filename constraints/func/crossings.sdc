# Crossings between clk and pclk

# The clocks are asynchronous. Every path between them ends at a synchronizer
# or at held data that a synchronized toggle qualifies, so each is bounded by
# one core period and has no hold check.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

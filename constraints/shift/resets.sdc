# Asynchronous resets in scan shift

# With test_mode high the synchronizers are bypassed and each reset pin reaches
# its registers directly. The pins stay asynchronous to the tester clocks, so
# each path is bounded by one shift period and has no hold or removal check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

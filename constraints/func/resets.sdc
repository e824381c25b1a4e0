# Asynchronous resets

# rst_n and presetn are asynchronous and reach only the first two stages of
# their reset synchronizers. Each is bounded by one period of the clock it is
# synchronized to, and has no hold or removal check.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

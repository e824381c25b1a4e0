# Scan ports in functional operation

# With scan_en held at 0 the scan inputs reach no register, and each scan
# output only repeats the last register of its chain, which nothing samples in
# this mode. Neither has a budget here, so both are bounded like asynchronous
# ports: one core period from scan_in and to scan_out, with no hold check.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 1111 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Functional mode

# Scan and test are off in functional operation. Holding test_mode keeps the
# reset synchronizers in circuit, and holding scan_en selects the functional
# data at every scan flop and lets the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan shift mode

# The tester holds test_mode and scan_en high for the whole shift. test_mode
# bypasses the reset synchronizers, and scan_en selects the scan input at every
# scan flop and forces every clock gate open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

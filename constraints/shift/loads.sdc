# Port drivers and loads

# every input, the clocks too
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# the board loads of functional operation
set_load 5 [get_ports {s_axis_a_tready s_axis_b_tready}]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_load 5 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_load 5 [get_ports {scan_out[*]}]

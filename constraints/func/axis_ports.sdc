# Sample and output streams on clk

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sample ports, beside the ADC interface
set sample_inputs [get_ports {s_axis_a_tdata[*] s_axis_a_tvalid s_axis_b_tdata[*] s_axis_b_tvalid}]
set_input_delay {*}$outside -max 445 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_output_delay {*}$outside -max 445 [get_ports {s_axis_a_tready s_axis_b_tready}]
set_output_delay {*}$outside -min 0 [get_ports {s_axis_a_tready s_axis_b_tready}]

# equalized output to the demapper
set_output_delay {*}$outside -max 555 [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid}]

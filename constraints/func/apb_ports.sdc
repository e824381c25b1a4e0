# APB port on pclk

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pclk]

# requests
set requests [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$outside -max 2250 $requests
set_input_delay {*}$outside -min 0 $requests

# responses, driven from flops
set responses [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside -max 2250 $responses
set_output_delay {*}$outside -min 0 $responses

source /opt/signoff/sdc.tcl

# SCAN_CLK: CHAIN PORTS AND SCAN ENABLE
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 20.0 $scan_inputs
set_input_delay  {*}$outside -min 0.0  $scan_inputs
set_output_delay {*}$outside -max 20.0 $scan_outputs
set_output_delay {*}$outside -min 0.0  $scan_outputs

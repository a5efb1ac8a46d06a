# Scan ports in functional mode, read after blt.sdc

set_load 5 [get_ports {scan_en scan_in[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports scan_out[*]]
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 400 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

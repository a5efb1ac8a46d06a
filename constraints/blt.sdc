# blt functional constraints, times in ps and capacitances in fF

# Core clock. The period is the mode variable BLT_PERIOD_PS: 888.8 ps for the
# 1.125 GHz grade (the default) and 800 ps for the 1.25 GHz grade, one layout
# judged at both
if {[info exists ::env(BLT_PERIOD_PS)] && $::env(BLT_PERIOD_PS) ne ""} {
  set blt_period_ps $::env(BLT_PERIOD_PS)
} else {
  set blt_period_ps 888.8
}
if {![string is double -strict $blt_period_ps] || $blt_period_ps < 700 || $blt_period_ps > 888.8} {
  error "BLT_PERIOD_PS must be a period in ps from 700 to 888.8, not '$blt_period_ps'"
}
create_clock -name clk -period $blt_period_ps [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {cmd_* cpl_* pb_*}]
set_load 10 [get_ports {ld_* st_*}]
set_load 5 [get_ports {clk rst_n}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Command stream and completion tokens
set command_inputs [get_ports {cmd_valid cmd_data[*] cmd_last cpl_ready}]
set command_outputs [get_ports {cmd_ready cpl_valid cpl_token[*]}]
set_input_delay {*}$outside -max 400 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
set_output_delay {*}$outside -max 400 $command_outputs
set_output_delay {*}$outside -min 0 $command_outputs

# Pixel backend write port, adjacent neighbour
set backend_inputs [get_ports {pb_valid pb_addr[*] pb_data[*]}]
set backend_outputs [get_ports pb_ready]
set_input_delay {*}$outside -max 310 $backend_inputs
set_input_delay {*}$outside -min 0 $backend_inputs
set_output_delay {*}$outside -max 310 $backend_outputs
set_output_delay {*}$outside -min 0 $backend_outputs

# Tile load and store
set memory_inputs [get_ports {ld_req_ready ld_valid ld_data[*] ld_tag[*] ld_last st_ready}]
set memory_outputs [get_ports {ld_req_valid ld_req_tile[*] ld_req_rows[*] ld_req_words[*] ld_req_tag[*] ld_ready st_valid st_data[*] st_first st_last st_tile[*]}]
set_input_delay {*}$outside -max 445 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 445 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# Reset, registered at its port
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

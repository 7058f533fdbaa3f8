# fbc_top functional mode

source /opt/signoff/sdc.tcl

# Clock

create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls

# Hold scan_en and test_mode low, because the functional mode runs with scan off,
# the root clock gates under scheduler control and the reset through its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Board drivers and loads

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# RX and configuration stream, west

set rx_inputs [get_ports {rx_valid rx_data[*] rx_tag rx_last}]
set rx_outputs [get_ports rx_ready]
set_input_delay {*}$outside -max 3.4 $rx_inputs
set_input_delay {*}$outside -min 0.0 $rx_inputs
set_output_delay {*}$outside -max 3.4 $rx_outputs
set_output_delay {*}$outside -min 0.0 $rx_outputs

# Reference stream, east

set ref_inputs [get_ports {ref_valid ref_data[*]}]
set ref_outputs [get_ports ref_ready]
set_input_delay {*}$outside -max 3.8 $ref_inputs
set_input_delay {*}$outside -min 0.0 $ref_inputs
set_output_delay {*}$outside -max 3.8 $ref_outputs
set_output_delay {*}$outside -min 0.0 $ref_outputs

# Residual and status stream, east

set out_inputs [get_ports out_ready]
set out_outputs [get_ports {out_valid out_data[*] out_tag out_last}]
set_input_delay {*}$outside -max 3.0 $out_inputs
set_input_delay {*}$outside -min 0.0 $out_inputs
set_output_delay {*}$outside -max 3.0 $out_outputs
set_output_delay {*}$outside -min 0.0 $out_outputs

# Reset and test ports, south

set test_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 3.8 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 3.8 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

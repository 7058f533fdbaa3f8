# fbc_top scan shift mode

source /opt/signoff/sdc.tcl

# Clock

create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls

# Hold scan_en and test_mode high, because shift selects the scan inputs of every flop,
# opens every clock gate and drives the resets straight from rst_n.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Board drivers and loads

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Every port

set inputs [get_ports {rx_valid rx_data[*] rx_tag rx_last ref_valid ref_data[*] out_ready rst_n scan_en test_mode scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 20.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

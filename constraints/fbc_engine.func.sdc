# Engine constraints, functional mode

source /opt/signoff/sdc.tcl

# clock
set period 7.5
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Hold scan_en and test_mode low, as the top does in its functional mode, so that both
# levels time the same mode at the boundary.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Give the top 55% of the period outside the engine, counted from the mean clock arrival
# at the engine registers, because every port is registered on the engine side.
set outside [expr {0.55 * $period}]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival clk] -max $outside $data_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $data_inputs
set_output_delay {*}[at_mean_arrival clk] -max $outside [all_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [all_outputs]

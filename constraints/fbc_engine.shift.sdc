# Engine constraints, scan shift mode

source /opt/signoff/sdc.tcl

# clock
set period 50.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Hold the tester's shift state, so that every flop takes its scan input and every
# inferred clock gate stays open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# tester ports
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival clk] -max 20.0 $tester_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $tester_inputs
set_output_delay {*}[at_mean_arrival clk] -max 20.0 [all_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [all_outputs]

name,figure,value
fbc_engine,bench_late_ref_rx_to_residual_ns,4995
fbc_engine,bench_rx_msps,18.713
fbc_engine,bench_rx_to_residual_ns,4590
fbc_engine,cell_area_um2,984143
fbc_engine,core_area_um2,1.7755e+06
fbc_engine,die_area_um2,1.80376e+06
fbc_engine,excepted_endpoints,0
fbc_engine,exceptions,2
fbc_engine,hold_slack_ns,0.032339
fbc_engine,period_ns,7.5
fbc_engine,power_mw,62.5793
fbc_engine,setup_slack_ns,0.034616
fbc_engine,synth_cells,60212
fbc_engine,timed_endpoints,37866
fbc_engine,wire_length_um,4.05522e+06
fbc_top,bench_late_ref_rx_to_residual_ns,4995
fbc_top,bench_rx_msps,18.713
fbc_top,bench_rx_to_residual_ns,4590
fbc_top,cell_area_um2,2.01338e+06
fbc_top,core_area_um2,1.72913e+07
fbc_top,die_area_um2,1.76646e+07
fbc_top,excepted_endpoints,0
fbc_top,exceptions,4
fbc_top,hold_slack_ns,-0.551029
fbc_top,period_ns,7.5
fbc_top,power_mw,438.761
fbc_top,setup_slack_ns,-3.08205
fbc_top,synth_cells,166577
fbc_top,timed_endpoints,54854
fbc_top,wire_length_um,9.91489e+06

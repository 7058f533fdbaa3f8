run,block,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,die_um,record,note
engine_place_1,fbc_engine,4_place,-3.018,-1922.58,0.089,,,764962,,fbc_engine_place.rst,
engine_place_2,fbc_engine,4_place,-2.709,-2548.94,0.087,,,846572,,fbc_engine_place.rst,
engine_place_3,fbc_engine,4_place,-2.646,-2600.74,0.087,,,764236,,fbc_engine_place.rst,
top_fp1,fbc_top,floorplan,,,,,,,2570.40x1606.50,fbc_top_floorplan.rst,macros only on a 645 um placeholder engine; channel check failed at 30.24 um
top_fp2,fbc_top,floorplan,,,,,,1543964,2570.40x1606.50,fbc_top_floorplan.rst,first netlist; effective utilization 0.999 so the die was grown
top_place1,fbc_top,place,-1.221,-31.52,-0.291,,,1652788,4469.76x2793.42,fbc_top_trial_route.rst,1077.6 um placeholder engine; ideal clocks; hold before the tree
top_groute1,fbc_top,global route,-3.084,-715.79,-0.290,4052,,1652788,4469.76x2793.42,fbc_top_trial_route.rst,12 overflow iterations; overflow in the centre band and bank 1 and 2 channel ends
top_early1,fbc_top,early signoff,,,,,,1652788,4469.76x2793.42,fbc_top_trial_route.rst,SIGNOFF PARTIAL: lock sdc constrained exceptions passed
top_place2,fbc_top,place (failed),,,,,,1419893,4469.76x2793.42,fbc_top_trial_route.rst,newer netlist (84521 cells); DPL-0036 on two port buffers; rows under 20 um now cut
top_place3,fbc_top,place,-0.420,-13.05,-0.289,,,1517470,4457.76x2785.86,fbc_top_place_current.rst,"bench-passing netlist, placed engine abstract, ideal clocks"
engine_place_4,fbc_engine,place (repair stopped),-9.926,-1989.2,,,,761975,1157.76x1157.76,fbc_engine_current_repair.rst,reworked engine RTL; WNS at the start of repair after global placement
engine_gpl_1,fbc_engine,global place (CI stage),-9.728,-8392.55,0.089,,,936236,1157.76x1157.76,fbc_engine_current_repair.rst,"reworked engine RTL; utilization 0.711 fails the 0.70 check; early sign-off passes lock, sdc, constrained, exceptions"
engine_route_1,fbc_engine,global route (failed),-11.135,-9513.57,0.024,7472 congested cells,,1044350,1157.76x1157.76,fbc_engine_first_route.rst,"values after the tree; bounded repair; utilization 0.793 at 58% start"
top_place4,fbc_top,place (failed),,,,,,,4723.68x2952.18,fbc_top_place_pins.rst,DPL-0036 on the rst_n and one more port buffer between the south delay lines
engine_place_5,fbc_engine,4_place,0.017,0.00,0.088,,,899690,1343.04x1343.04,fbc_engine_place_registered_pick.rst,"registered pick RTL; 48% start; ideal clocks"
engine_route_2,fbc_engine,global route (failed),-0.101,-0.32,0.030,49 congested cells,,1039542,1343.04x1343.04,fbc_engine_first_route.rst,"registered pick v6; values after the tree; bounded repair; Metal3 horizontal near the pin edge"
top_cts1,fbc_top,5_cts (invalid floorplan),-1.195,-169.54,0.017,,,1834269,4723.68x2952.18,fbc_top_clock_tree.rst,"commit 3998399 RTL; die sized for the 1157.76 um engine, engines overlap; rebuffer chains removed; flat hold -0.798 (estimate)"
top_place5,fbc_top,4_place,-0.821,-42.38,-0.470,,,1569891,5316.48x3322.62,fbc_top_place_frozen.rst,"frozen RTL cecae8b; WNS and TNS timed with the test ports held at 0; -1.549 / -4382 with them free as placed"
engine_place_6,fbc_engine,4_place,0.082,0.00,0.095,,,864462,1343.04x1343.04,fbc_engine_full_pass.rst,"final engine RTL c4c516c; die held; ideal clocks"
engine_cts_6,fbc_engine,5_cts,-0.024,-0.02,0.030,,,1004657,1343.04x1343.04,fbc_engine_full_pass.rst,"insertion 2.154/2.499/2.758 ns, skew 0.603 ns (estimate)"
engine_grt_6,fbc_engine,5_grt,-0.251,-2.63,0.031,0,,1006560,1343.04x1343.04,fbc_engine_full_pass.rst,"Metal3 adjustment 0.05; early sign-off passes lock sdc constrained exceptions"
engine_route_6,fbc_engine,detailed route (unfinished),,,,,137 after 36 iterations,,1343.04x1343.04,fbc_engine_full_pass.rst,"stopped by the end of the pass; Metal2 and Metal3 shorts"
engine_grt_7a,fbc_engine,global route (failed),,,,158 congested cells,,999598,1343.04x1343.04,fbc_engine_route_pins.rst,"pins over 600 um; density 0.68; adjustments Metal2 0.65 Metal3 0.15 Metal4 0.15; overflow east of x 800 um"
engine_place_7,fbc_engine,4_place,0.120,0.00,0.087,,,871436,1343.04x1343.04,fbc_engine_route_pins.rst,"pins over 600 um; placement density 0.60"
engine_cts_7,fbc_engine,5_cts,-0.002,-0.00,0.029,,,1012453,1343.04x1343.04,fbc_engine_route_pins.rst,
engine_grt_7,fbc_engine,5_grt,-0.238,-0.73,0.027,0,,1016309,1343.04x1343.04,fbc_engine_route_pins.rst,"Metal3 adjustment 0.05; 0.10 read -0.709 and 0.15 overflowed"
top_place5b,fbc_top,4_place,-1.680,-10.14,-0.284,,,1563124,5316.48x3322.62,fbc_top_place_registered.rst,"frozen RTL, engine pins over 600 um, scan_en buffered; bounded repair"
top_place6,fbc_top,4_place,-0.211,-0.65,-0.405,,,1565127,5316.48x3322.62,fbc_top_place_registered.rst,"registered readies and residual ports; full repair"
top_cts2,fbc_top,5_cts,-1.673,-215.32,0.028,,,1857193,5316.48x3322.62,fbc_top_place_registered.rst,"frozen RTL; setup skew 3.14 ns between the engines' root gates and the registers"
top_grt2,fbc_top,global route (stopped),,,,7152,,1857193,5316.48x3322.62,fbc_top_place_registered.rst,"frozen RTL; 12 overflow iterations in 6 min; overflow in the spine x 2250-3000 um y 1000-2250 um, mostly vertical; stopped in repair for the new RTL"
engine_place_8a,fbc_engine,4_place,0.004,0.00,,,,,1343.04x1343.04,fbc_engine_route_padding.rst,"placement blockage of 45% over x 760-1040 y 160-640 um: region emptied (density 0.574 to 0.000)"
engine_cts_8a,fbc_engine,5_cts,-0.681,-29.21,,,,,1343.04x1343.04,fbc_engine_route_padding.rst,"blockage variant; u_cmac.partial[3] paths over long wires; dropped"
engine_place_8,fbc_engine,4_place,0.100,0.00,0.087,,,858059,1343.04x1343.04,fbc_engine_route_padding.rst,"cells in x 760-1040 y 160-640 um padded one site a side (4154 cells)"
engine_cts_8,fbc_engine,5_cts,-0.084,-0.40,0.031,,,979337,1343.04x1343.04,fbc_engine_route_padding.rst,
engine_grt_8,fbc_engine,5_grt,-0.054,-0.29,0.023,0,,981616,1343.04x1343.04,fbc_engine_route_padding.rst,"antenna repair with a 20% ratio margin: 132 diodes"
engine_route_8,fbc_engine,6_route,1.044,0.00,-0.061,,0 after 21 iterations,981616,1343.04x1343.04,fbc_engine_route_padding.rst,"47 min at 9 threads; 28 antenna nets; figures on estimated parasitics"
top_place7a,fbc_top,4_place,-0.497,-0.68,-0.286,,,,5316.48x3322.62,fbc_top_route_floorplan.rst,"channels 80 um, band 360 um, density 0.55"
top_groute7a,fbc_top,trial global route,,,,4808,,,5316.48x3322.62,fbc_top_route_floorplan.rst,"3360 cells over capacity"
top_place7b,fbc_top,4_place,-1.743,-20.82,-0.276,,,1598501,5316.48x3322.62,fbc_top_route_floorplan.rst,"channels 120 um, band 480 um, density 0.35; rebuffer chain on ref_bin_data"
top_groute7b,fbc_top,trial global route,,,,364,,1598501,5316.48x3322.62,fbc_top_route_floorplan.rst,"mouths of the inner bank channels"
top_place7,fbc_top,4_place,0.001,0.00,-0.279,,,1604129,5316.48x3322.62,fbc_top_route_floorplan.rst,"channels 160 um, band 480 um, density 0.35, rebuffer chains removed"
top_groute7,fbc_top,trial global route,,,,2,,1604129,5316.48x3322.62,fbc_top_route_floorplan.rst,"2 cells over capacity, on Metal5"
engine_cts_9,fbc_engine,5_cts,-0.088,-0.43,0.100,,,,1343.04x1343.04,fbc_engine_route_padding.rst,"hold margin 0.10; no scan chains (stitching dropped)"
engine_grt_9,fbc_engine,5_grt,-0.066,-0.30,0.100,0,,985221,1343.04x1343.04,fbc_engine_route_padding.rst,"no scan chains"
engine_route_9,fbc_engine,6_route,-0.710,,,,0 after 19 iterations,985488,1343.04x1343.04,fbc_engine_route_padding.rst,"0 antenna nets after two rounds; setup read with the extracted SPEF; no scan chains; stopped sign-off run -0.679"
top_cts7,fbc_top,5_cts,-1.768,-244.28,0.058,,,1955459,5316.48x3322.62,fbc_top_route_floorplan.rst,"engine views from its global-route stage; gated-branch skew"
top_grt7,fbc_top,global route (failed),,,,9,,,5316.48x3322.62,fbc_top_route_floorplan.rst,"stopped in antenna repair, GRT-0232"
engine_grt_10,fbc_engine,5_grt,-0.467,-2.45,0.099,0,,1024472,1343.04x1343.04,fbc_engine_scan_route.rst,"scan chains; kit RC; no slew repair at global route"
engine_grt_10a,fbc_engine,5_grt,-1.557,-584.48,-0.572,0,,1046943,1343.04x1343.04,fbc_engine_scan_route.rst,"engine RC; Metal2 0.50 held back; detours"
engine_grt_10b,fbc_engine,5_grt,-0.171,-0.73,0.097,0,,,1343.04x1343.04,fbc_engine_scan_route.rst,"engine RC; Metal2 0.25 held back"
engine_route_10b,fbc_engine,6_route (stopped),,,,,4226 after 10 passes,,1343.04x1343.04,fbc_engine_scan_route.rst,"stopped; Metal2 crowded"
engine_grt_10c,fbc_engine,5_grt,-0.125,-0.78,0.098,0,,1035725,1343.04x1343.04,fbc_engine_scan_route.rst,"engine RC; Metal2 0.40 held back"
top_grt_p1,fbc_top,5_grt,-3.524,-1178.40,-0.632,9,,1970507,5316.48x3322.62,fbc_top_first_route.rst,"not repaired; engine views without scan arcs"
top_final_p1,fbc_top,6_final,-3.234,-809.98,-0.599,,0,1970894,5316.48x3322.62,fbc_top_first_route.rst,"routed in 37 min, 0 antenna nets; extracted"
top_grt_p2,fbc_top,5_grt,-3.426,-4846.18,-0.602,102,,2026603,5316.48x3322.62,fbc_top_second_route.rst,"repaired at global route; test_mode free; recovery group from the test-mode reset bypass"
top_final_p2,fbc_top,6_final,-2.805,-686.67,-0.363,,0,2026919,5316.48x3322.62,fbc_top_second_route.rst,"routed in 51 min at 4 threads, 0 antenna nets; extracted; engine views without scan arcs"
engine_grt_10d,fbc_engine,5_grt,-0.125,-0.78,0.098,0,,1035725,1343.04x1343.04,fbc_engine_scan_route.rst,"run 10c rebuilt from synthesis; same figures"
engine_route_10d,fbc_engine,6_route (stopped),,,,,441 after 25 passes,,1343.04x1343.04,fbc_engine_scan_route.rst,"stopped in the first antenna round at 1751; shorts in three windows"
engine_grt_10e,fbc_engine,global route (failed),,,,GRT-0116,,,1343.04x1343.04,fbc_engine_scan_route.rst,"Metal2 0.65, Metal3 and Metal4 0.15 held back"
engine_route_10f,fbc_engine,6_route (stopped),-0.197,,0.096,0,47584 after 1 pass,1035933,1343.04x1343.04,fbc_engine_scan_route.rst,"three hot windows padded; stopped after the first pass; figures at global route"
engine_grt_10g,fbc_engine,5_grt,-0.169,-0.53,0.095,0,,981924,1343.04x1343.04,fbc_engine_scan_route.rst,"buf_4 clock leaves, buf_16 only at the root; antenna margin 40% at global route"
engine_final_10g,fbc_engine,6_final,0.170,0.00,0.062,,391 after 25 passes,981924,1343.04x1343.04,fbc_engine_scan_route.rst,"detailed route 2 h 59 min at 9 threads; antenna rounds skipped (71 nets over); extracted"
top_grt_p3,fbc_top,5_grt,-1.672,-1030.17,-0.354,0 at first route,,2013100,5316.48x3322.62,fbc_top_third_route.rst,"engine planning views with scan arcs; memory pins and slow register clock pins buffered"
top_final_p3,fbc_top,6_final,-2.456,-195.22,-0.387,,0,2013378,5316.48x3322.62,fbc_top_third_route.rst,"routed in 5 passes, 0 antenna nets after two rounds; extracted; engine of run 10g"
engine_grt_v1,fbc_engine,5_grt,-0.051,-0.06,0.096,,,983474,1343.04x1343.04,fbc_engine_density.rst,"place_density 0.53; 3 threads"
engine_route4_v1,fbc_engine,6_route,,,,,4384 after 4 passes,983474,1343.04x1343.04,fbc_engine_density.rst,"place_density 0.53; route_end_iteration 3 (trial)"
engine_grt_v2,fbc_engine,5_grt,-0.061,-0.32,0.075,,,987288,1343.04x1343.04,fbc_engine_density.rst,"place_density 0.53, pins over 1100 um; 3 threads"
engine_route4_v2,fbc_engine,6_route,,,,,5770 after 4 passes,987288,1343.04x1343.04,fbc_engine_density.rst,"place_density 0.53, pins over 1100 um; route_end_iteration 3 (trial)"
top_cts_p4,fbc_top,5_cts,-1.606,-536.10,0.056,,,2034460,5316.48x3322.62,fbc_top_clock_gates.rst,"trial: clock gates moved to their sinks; data slew 0.75 ns in the tree stage's repair"
top_grt_p4,fbc_top,5_grt,-1.917,-1471.82,-0.330,0 at first route,,2069976,5316.48x3322.62,fbc_top_clock_gates.rst,"trial, not adopted: worse than p3 at global route"
engine_final_v1,fbc_engine,6_final,0.079,0.00,0.065,,6 after 25 passes,983474,1343.04x1343.04,fbc_engine_density.rst,"place_density 0.53; detailed route 1 h 31 min at 8 threads; antenna rounds skipped (74 nets over); extracted"
engine_eco_v1,fbc_engine,6_final,0.079,0.00,0.065,,0 after route_eco (21 passes),983474,1343.04x1343.04,fbc_engine_density.rst,"route_eco on the density 0.53 engine; 74 antenna nets left; extracted"
engine_antenna_v1,fbc_engine,6_final,0.085,0.00,0.062,,0 after the antenna stage (0 antenna nets),983973,1343.04x1343.04,fbc_engine_density.rst,"antenna stage on V1: three diode rounds with placed cells locked (90 diodes), one net split by a buffer; extracted"
engine_eco_m003,fbc_engine,6_final,-0.017,-0.09,0.054,,0 after eco and antenna (0 antenna nets),984121,1343.04x1343.04,fbc_engine_eco.rst,"eco stage, 0.03 ns margin, then antenna; sign-off-aligned extraction (C x1.12 slow); sign-off --only: setup passes, recovery -0.0166 ns"
engine_eco_m008,fbc_engine,6_final,-0.050,-0.58,0.054,,0 after eco and antenna (0 antenna nets),,1343.04x1343.04,fbc_engine_eco.rst,"eco stage, 0.08 ns margin, then antenna; not adopted"
top_final_v1,fbc_top,6_final,-2.456,-195.23,,,0 (kit DRC deck clean),2013378,5316.48x3322.62,fbc_top_signoff.rst,"third routed top finished with the engine after its antenna stage; flow extraction at nominal C before the corner change"
engine_eco_clock_slew,fbc_engine,6_eco,,,,,13 after 64 passes (9 antenna nets),,1343.04x1343.04,fbc_engine_eco.rst,"antenna then eco with the port-skew buffers and six leaf clock buffers upsized for slew; reroute of 147 nets did not converge; not adopted"
engine_eco_after_antenna,fbc_engine,6_final,0.035,0.00,0.032,,0 (0 antenna nets),984143,1343.04x1343.04,fbc_engine_eco.rst,"antenna then eco (port-skew buffers on two clock gates, 38 cells upsized, pin grown); extracted at the corner extremes; sign-off timing: setup +0.0346 ns, hold +0.0323 ns, port skew passes"
engine58_a0,fbc_engine,5_grt,-0.182,-0.20,0.096,0,,989244,1191.84x1191.84,fbc_engine_start58.rst,"58% start, place_density 0.64; 4 threads (8 threads gave the same figures)"
engine58_a1,fbc_engine,5_grt,-0.848,-1.24,0.089,0,,996040,1191.84x1191.84,fbc_engine_start58.rst,"A0 with Metal1 signals, pins over 900 um, clock wires capped at 200 um; 4 threads; not adopted"
engine58_b,fbc_engine,5_grt,-1.144,-18.42,-0.009,0,,,1191.84x1191.84,fbc_engine_start58.rst,"A0 with clock wires capped at 200 um and chain removal after the tree and at global route; 8 threads; not adopted"
engine58_c,fbc_engine,5_grt,-0.439,-2.42,0.070,0,,,1191.84x1191.84,fbc_engine_start58.rst,"B with the congested band padded by one site; 4 threads; not adopted"
engine58_d,fbc_engine,5_grt,-0.165,-0.27,0.084,0,,,1191.84x1191.84,fbc_engine_start58.rst,"A0 with the congested band padded by one site; 3 threads; not adopted"
engine58_e,fbc_engine,5_grt,-0.223,-0.29,0.094,0,,,1191.84x1191.84,fbc_engine_start58.rst,"A0 with clock wires capped at 400 um; 3 threads, and 8 threads in the main build with the same figures; adopted"
engine58_f250,fbc_engine,5_grt,0.011,0.00,0.098,0,,,1191.84x1191.84,fbc_engine_start58.rst,"E with clock branches buffered every 250 um; insertion 2.183 / 2.521 / 2.751 ns; 4 threads, and 8 threads in the main build with the same figures; adopted"
engine58_f400,fbc_engine,5_grt,-0.825,-1.04,0.084,0,,,1191.84x1191.84,fbc_engine_start58.rst,"E with clock branches buffered every 400 um; insertion 1.955 / 2.349 / 2.687 ns; 4 threads; not adopted"
top_clock_plan_c,fbc_top,5_cts,-1.939,-1196.03,0.078,,,1848852,5316.48x3322.62,fbc_top_clock_plan.rst,"trunk to a gate beside each engine pin, register tree delayed to the engine registers (routed engine views); test_mode 0: setup -1.203 ns, hold +0.048 ns"
top_clock_plan_c_grt,fbc_top,5_grt,-1.247,-637.21,-0.190,,,1903150,5316.48x3322.62,fbc_top_clock_plan.rst,"run C through global route with setup repair keeping its buffers (scratch copy of the stage script; the stage itself stops at GRT-0229); test_mode 0: setup -0.856 ns, hold -0.188 ns"
top58_place,fbc_top,4_place,-1.134,-10.95,-0.917,,,1608983,4832.64x3020.22,fbc_top_clock_plan.rst,"placed around the engine at 58%, planning views from its global route with routed wire estimates; ideal clocks; 6 threads"
top58_cts,fbc_top,5_cts,-1.510,-524.69,0.066,,,1846457,4832.64x3020.22,fbc_top_clock_plan.rst,"tree of run C: 12,059 of 12,063 registers within 0.25 ns of the engine registers' mean; -1.367 ns setup with test_mode at 0; 6 threads"
engine58_route1,fbc_engine,6_route,,,,,9648 after 9 passes (stopped),,1191.84x1191.84,fbc_engine_start58.rst,"E with 250 um between tree buffers, signals on Metal2 to Metal4; 8 threads; stopped"
top58_grt,fbc_top,5_grt,-1.144,-497.43,-0.073,0,,,4832.64x3020.22,fbc_top_clock_plan.rst,"tree of run C, setup repair keeping its buffers; -1.006 ns setup and -0.119 ns hold (fast) with test_mode at 0; 6 threads"
engine58_route_m1,fbc_engine,6_route,,,,,12542 after 4 passes (running),,1191.84x1191.84,fbc_engine_start58.rst,"as engine58_route1 with Metal1 open to signals (adjustment 0.3); -0.060 ns setup and +0.050 ns hold at global route; 8 threads; adopted"
top58_cts_routed,fbc_top,5_cts,-1.397,-545.63,0.075,,,1844272,4832.64x3020.22,fbc_top_clock_routed_balance.rst,"tree of run C balanced on a global route in three passes: 11,897 of 12,078 sinks within 0.25 ns on that route; 2 threads"
top58_grt_routed,fbc_top,5_grt,-1.544,-377.36,-0.014,0,,1891468,4832.64x3020.22,fbc_top_clock_routed_balance.rst,"on its saved route 11,700 of 12,063 registers within 0.25 ns (6,886 for top58_grt), setup -1.544 ns and hold -0.014 ns with test_mode at 0; 8,125 on a new route; 2 threads"
top58_v2_grt,fbc_top,5_grt,-3.133,-891.60,-0.131,0,,1891332,4832.64x3020.22,fbc_top_clock_routed_balance.rst,"engine views from its global route at 55% Metal2, written with the test inputs held; reset bypass leg dropped in the flow; tree balanced on placement estimates; hold repair allowed to break setup (five dlygate4sd3_1 on the worst path); 6 threads"
top58_v3_cts,fbc_top,5_cts,-0.404,-0.75,0.067,,,1839557,4832.64x3020.22,fbc_top_clock_routed_balance.rst,"as top58_v2 with the tree balanced on a global route: 12,032 of 12,078 sinks within 0.25 ns on that route; 6 threads"
top58_v3_grt,fbc_top,5_grt,-0.207,-8.86,-0.155,0,,1882975,4832.64x3020.22,fbc_top_clock_routed_balance.rst,"hold repair keeps setup: 17 hold buffers, worst hold ref_data[31] input at the fast corner; 6 threads"
engine58_grt055,fbc_engine,5_grt,-0.009,-0.01,0.099,0,,974971,1191.84x1191.84,fbc_engine_start58.rst,"Metal1 open, 55% of Metal2 held back at global route (40%: -0.060 and +0.050; 65%: -0.199 and +0.052); 8 threads"
engine58_route055,fbc_engine,6_route,,,,,44 after 24 passes,974971,1191.84x1191.84,fbc_engine_start58.rst,"detailed route of engine58_grt055 in 2 h 52 min at 8 threads; route_eco takes up the 44"
top58_v3_route,fbc_top,6_route,,,,,0 after 8 passes,1883345,4832.64x3020.22,fbc_top_58_route.rst,"detailed route of top58_v3 with two antenna rounds; 6 threads"
top58_v3_eco,fbc_top,6_eco,0.038,0.00,-0.100,,0,1883999,4832.64x3020.22,fbc_top_58_route.rst,"extracted, engine planning views; -0.619 ns before the slew-driven upsizing (28 cells); 38 scan inputs delayed for shift hold; 82 functional hold paths left at the fast corner into u_history_writer; 6 threads"
top58_v4_eco,fbc_top,6_eco,0.038,0.00,-0.017,,0,1885359,4832.64x3020.22,fbc_top_58_route.rst,"extracted, engine planning views; hold pass on functional and scan inputs where setup allows: 131 flop inputs delayed in two passes; 6 threads"
engine58_route_on,fbc_engine,6_route_eco,,,,,12 after 12 passes (stopped),974971,1191.84x1191.84,fbc_engine_start58.rst,"route_eco routing on from engine58_route055 with every wire kept: 44 44 44 43 43 33 30 13 13 13 12 12; not saved; 8 threads"
top58_v5_final,fbc_top,6_final,0.028,0.00,-0.017,,0,1885368,4832.64x3020.22,fbc_top_58_route.rst,"eco and finish on the engine views from its 6_route (44 routing violations); hold pass on flop inputs, 3 passes; 6 threads"
top58_v6_final,fbc_top,6_final,0.017,0.00,-0.011,,0,1885414,4832.64x3020.22,fbc_top_58_route.rst,"as top58_v5 with memory inputs in the hold pass; 8 threads"
top58_v7_final,fbc_top,6_final,0.017,0.00,0.023,,0,1886444,4832.64x3020.22,fbc_top_58_route.rst,"as top58_v6 with the hold pass at 0.03 ns; 8 threads"
engine58_pad4_route,fbc_engine,6_route,1.210,0.00,-0.073,,53 after 24 passes,974799,1191.84x1191.84,fbc_engine_start58.rst,"scratch trial: cells within 20 um of the four places padded by one site a side at placement; grt +0.016 / +0.049; detailed route 3 h 8 min at 6 threads; not committed"
engine58_p1_route,fbc_engine,6_route,,,,0,"7,461 after 4 passes (stopped)",,1191.84x1191.84,fbc_engine_start58.rst,"cells padded by one site in x 730-1020 y 120-580 um, pins over 580 um; grt -0.307 / +0.012 (TNS -0.44); 8 threads; stopped after pass 3 in favour of engine58_p2"
engine58_p2_route,fbc_engine,6_route,1.219,0.00,-0.099,0,20 after 24 passes,970034,1191.84x1191.84,fbc_engine_start58.rst,"as engine58_p1 with the pins over 1,047 um (pin_span 1100); grt -0.212 / +0.075 (TNS -1.61); detailed route about 2 h 25 min at 6 threads; route figures without parasitics"
top58_fanout_cts,fbc_top,5_cts,-0.509,-0.91,0.080,,,,4832.64x3020.22,fbc_top_58_route.rst,"scratch tree stage from top58_v7's placement with clock nets over 8 loads split (24 buffers); 1 thread; spread and slew splits tried beside it and not taken"
top58_p2_antenna,fbc_top,6_antenna,0.873,0.00,-0.505,0,0,1884528,4832.64x3020.22,fbc_top_58_route.rst,"top rebuilt on engine58_p2's planning views with the fanout split; place +0.018 / -0.486, tree -0.938 / +0.075, grt -0.311 / -0.181 (TNS -8.48); antenna stage figures without parasitics; 8 threads; eco and finish wait for the routed engine"
top58_scratch_final,fbc_top,6_final,-0.092,-0.09,0.002,,,,4832.64x3020.22,fbc_top_58_route.rst,"scratch: top58_fanout_cts routed at 8 threads on the engine views of top58_v7, eco stage with the capacitance pass, one buffer after each unsizable driver over the slew limit and sizing by delay once none is over it (-0.923 ns before those two changes)"
engine58_p3_grt,fbc_engine,5_grt,-0.267,-3.25,0.098,0,,,1191.84x1191.84,fbc_engine_start58.rst,"as engine58_p2 with the padding moved to x 280-580 y 260-620 um (weight registers); 8 threads; scratch build, not routed, not committed"
top58_p2_final,fbc_top,6_final,-0.486,-7.85,-0.000,,0,1891358,4832.64x3020.22,fbc_top_58_route.rst,"top58_p2_antenna taken through eco and finish on the engine views from engine58_p2's 6_route (20 violations); eco input -1.215 / -0.147; worst paths into u_rx_analysis.group_part_re and rx_bin_data with 0.556 ns between launch and capture clocks; 8 threads"
engine58_p2_route_eco,fbc_engine,6_route_eco,1.219,0.00,-0.099,0,15 after 8 more passes,970034,1191.84x1191.84,fbc_engine_start58.rst,"make route_eco on engine58_p2_route at 6 threads, 1 h 34 min; passes 20 20 20 20 16 16 15 15 15; stage figures without parasitics"
engine58_route_fix,fbc_engine,6_route_fix,,,,,"445 after 9 passes (stopped)",,1191.84x1191.84,fbc_engine_start58.rst,"route_fix stage of commit 59762e0 on engine58_p2_route_eco (15): 17 cells padded, 34 moved, reroute 1389 789 739 592 482 477 476 455 445; 6 threads; reverted"
engine58_p2_eco,fbc_engine,6_eco,0.035,0.00,0.048,,"578 after 5 passes (stopped)",,1191.84x1191.84,fbc_engine_start58.rst,"eco stage of commit 8dd3ae6 on engine58_p2_route_eco: extracted -0.043 / +0.048, three gates delayed for port skew, no sizing; reroute of 29 nets 3662 1374 1148 639 578; 6 threads; stopped"
engine58_p3_route,fbc_engine,6_route,1.199,0.00,-0.057,0,61 after 24 passes,970377,1191.84x1191.84,fbc_engine_start58.rst,"engine58_p3_grt routed at 6 threads in a scratch build, about 3 h 25 min beside other runs; stage figures without parasitics; not committed"
top58_eco_trial1,fbc_top,6_final,-0.440,-5.05,0.001,,0,,4832.64x3020.22,fbc_top_58_route.rst,"scratch: eco and finish of top58_p2_antenna on top58_p2_final's engine views, flip-flops may grow and 4 passes by delay of their own; eco -1.141; 3 threads"
top58_eco_trial2,fbc_top,6_final,-0.252,-1.21,0.011,,0,1892065,4832.64x3020.22,fbc_top_58_route.rst,"scratch: as top58_eco_trial1 and, by delay, an unsizable output over 0.4 ns of slew buffered (commit 66b64b8); eco -1.028; 3 threads"
top58_p2_eco2,fbc_top,6_final,0.020,0.00,0.027,,0,1892631,4832.64x3020.22,fbc_top_58_route.rst,"top58_p2_antenna through the two-round eco stage (commit 90bd1ad) and finish on the engine views from engine58_p2_route (20 violations); round 2 from -0.252 to +0.019; 9 threads"
engine58_p4a_place,fbc_engine,4_place,,,,,,,1191.84x1191.84,fbc_engine_start58.rst,"as engine58_p2 with -routability_use_grt -routability_target_rc_metric 0.95 on the timing-driven placement; estimate 1.0029 at best; OpenROAD signal 8 in dpl::Opendp::pointOffMacro under insert_buffer; 8 threads; scratch"
engine58_p4b_grt,fbc_engine,5_grt,-0.062,-0.10,0.097,0,,,1191.84x1191.84,fbc_engine_start58.rst,"as engine58_p2 with -routability_target_rc_metric 0.95 (estimate 0.990); place +0.059, tree -0.040 / +0.100; 6,674 routing cells over 90% (P2 6,840), 2,612 of 3,441 in the weight registers' area (P2 2,658); 8 threads; scratch, not routed, not committed"
engine58_rb8_grt,fbc_engine,5_grt,-0.259,-1.87,0.094,0,,948498,1191.84x1191.84,fbc_engine_start58.rst,"P2 from its placement with buf_8 as the tree's root buffer (commit d3c604b): 0 buf_16 in the tree (1,099 before); tree -0.101 / +0.099; 6,590 routing cells over 90% (P2 6,840); insertion 2.261 / 2.616 / 2.935 ns and clock pin slew 145.4 ps at typ (estimates); 8 threads"
top58_rb8_antenna,fbc_top,6_antenna,0.788,0.00,-0.526,0,0,1881995,4832.64x3020.22,fbc_top_58_route.rst,"top rebuilt from placement on engine58_rb8's planning views (LEF unchanged, so floorplan and grid kept); place -0.320 / -0.507, tree -1.146 / +0.079 with the engine pins at 1.797 ns and 11,283 of 12,078 sinks within 0.25 ns, grt -0.313 / -0.193 (TNS -8.69); routed clean; antenna stage figures without parasitics; 6 threads"
engine58_rb8_route,fbc_engine,6_route,1.308,0.00,-0.065,,95,948498,1191.84x1191.84,fbc_engine_start58.rst,"engine58_rb8_grt routed: 37493 ... 112 112 112 112 95; 86 of the 95 at x 300-350 y 300-400 um (weight registers); stage figures without parasitics; 8 threads; root buffer back to buf_16 (commit 52d425e)"
top58_eco_trial3,fbc_top,6_final,0.016,0.00,-0.004,,0,,4832.64x3020.22,fbc_top_58_route.rst,"scratch: top58_p2_antenna through the eco stage with the clock slew split (eco_clock_slew_ns 0.19, two rounds) and finish on the engine views from engine58_p2_route; 6 nets split; sign-off --only slack,clocks: hold -0.004221 ns at one SRAM input, clock slew 140.26 ps at most; 6 threads"
top58_p2_eco3,fbc_top,6_final,0.037,0.00,0.030,,0,1892766,4832.64x3020.22,fbc_top_58_route.rst,"top58_p2_antenna through the eco stage with the clock slew split and three rounds (commit 7de751a) and finish, on the engine views from engine58_p2_route (20 violations); round 3 from +0.016 / -0.004; 11 threads"
engine_v2_place,fbc_engine,4_place,0.064,0.00,0.075,,,879046,1343.04x1343.04,fbc_engine_return.rst,"current synthesis (commit 52a4cb6) on the 1,343.04 um die, pins over 586 um, density 0.53, region x 760-1040 y 160-640 um padded (3431 cells), Metal2 to Metal4, 40% of Metal2 held back; 8 threads"
engine_v2_cts,fbc_engine,5_cts,-0.047,-0.05,0.098,,,967395,1343.04x1343.04,fbc_engine_return.rst,
engine_v2_grt,fbc_engine,5_grt,-0.083,-0.11,0.017,0,,985343,1343.04x1343.04,fbc_engine_return.rst,"226 + 12 diodes at global route"
top_v8_place,fbc_top,4_place,-0.279,-1.16,-0.790,,,1612203,5316.48x3322.62,fbc_engine_return.rst,"RTL with the refill zero flag and the reply changes, on engine_v2_grt's planning views; ideal clocks; 6 threads"
top_v8_cts,fbc_top,5_cts,-1.969,-13.48,0.060,,,1852833,5316.48x3322.62,fbc_engine_return.rst,"engine pins at 1.837 ns, view insertion 2.955 ns, register target 4.792 ns; worst a clock gate's enable"
top_v8_grt,fbc_top,5_grt,-1.468,-56.39,-0.064,3,,1897763,5316.48x3322.62,fbc_engine_return.rst,"worst 20 endpoints behind a chain of 30 rebuffer sg13g2_buf_1 (u_scheduler.d_band[1] to hist_data), which the top's global route stage leaves in"
engine_v2_route,fbc_engine,6_route,1.194,0.00,-0.107,0,1059 after 24 passes,985343,1343.04x1343.04,fbc_engine_return.rst,"48864 ... 1986 1969 6654 2527 1803 1542 1377 1250 1247; 840 shorts and 219 spacing at x 700-1000 y 200-700 um (padded region behind the pins), 257 naming w_reg; stage figures without parasitics; 8 threads, about 3 h 5 min"
engine_t1_grt,fbc_engine,5_grt,0.023,0.00,0.100,0,,,1343.04x1343.04,fbc_engine_return.rst,"trial T1: engine_v2 with the synthesis's generic step run whole, Yosys's memory pass included (49,261 cells without buffers); scratch build, not committed; 4 threads"
top_v8_antenna,fbc_top,6_antenna,0.647,0.00,-0.567,3,0,1898089,5316.48x3322.62,fbc_engine_return.rst,"routed clean, 0 nets over the antenna ratio; stage figures without extraction"
top_v8_final,fbc_top,6_final,0.004,0.00,0.031,,0,1904469,5316.48x3322.62,fbc_engine_return.rst,"eco stage with the rebuffer chains taken out (62 cells) and three rounds (-1.587 ns read at its start), on engine views from engine_v2's detailed route as it ended; flow's extraction; 7 threads"
engine_t1_route,fbc_engine,6_route,1.165,0.00,-0.073,0,102 after 24 passes,981752,1343.04x1343.04,fbc_engine_return.rst,"trial T1 routed: 39127 23420 21162 5747 ... 136 125 108 108; 71 shorts and 31 spacing at x 900-1100 y 100-300 um, 37 naming w_reg; stage figures without parasitics; scratch build, not committed; 8 threads, about 2 h"
top_v9_place,fbc_top,4_place,-0.122,-2.11,-0.776,,,1633423,5316.48x3322.62,fbc_top_writes_behind_reads.rst,"RTL with the reply mends of 0e5cb37, top_v8's settings, on engine_v2_grt's planning views; ideal clocks; 10 threads"
top_v9_cts,fbc_top,5_cts,-1.537,-2.33,0.044,,,1873809,5316.48x3322.62,fbc_top_writes_behind_reads.rst,"engine pins at 1.900 ns, register target 4.855 ns, 9,038 of 12,272 sinks within 0.25 ns; latest sinks in the receive filterbank at 5.40 ns"
top_v9_grt,fbc_top,5_grt,-0.890,-166.23,-0.034,0,,1921190,5316.48x3322.62,fbc_top_writes_behind_reads.rst,"-3.266 ns before repair; kit's layer RC"
top_v9_antenna,fbc_top,6_antenna,0.889,0.00,-0.486,0,0,1921582,5316.48x3322.62,fbc_top_writes_behind_reads.rst,"routed clean, 0 nets over the antenna ratio; stage figures without extraction"
top_v9_final,fbc_top,6_final,-1.697,-132.78,0.028,,0,1932857,5316.48x3322.62,fbc_top_writes_behind_reads.rst,"eco stage -2.420 ns extracted at its start, three rounds to -1.679 ns; 154 of 180 failing endpoints in the receive filterbank's accumulators; flow's extraction"
top_v10_place,fbc_top,4_place,-1.107,-17.76,-0.789,,,1659672,5316.48x3322.62,fbc_top_writes_behind_reads.rst,"top's estimates as the engine's calibration (capacitance 1.2 times, LEF wire resistance, 20 ohms a via); 10 threads"
top_v10_cts,fbc_top,5_cts,-1.277,-22.70,0.058,,,1890411,5316.48x3322.62,fbc_top_writes_behind_reads.rst,"engine pins at 1.855 ns, register target 4.809 ns, 10,851 of 12,272 sinks within 0.25 ns"
top_v10_grt,fbc_top,5_grt,-0.662,-105.2,,,,,5316.48x3322.62,fbc_top_writes_behind_reads.rst,"failed: setup repair reached -0.662 ns (about 90 minutes), then legalization after hold repair failed on four wire buffers (DPL-0036); figures from the repair's last line"
top_v9b_final,fbc_top,6_final,-1.711,-139.14,0.030,,0,1932840,5316.48x3322.62,fbc_top_writes_behind_reads.rst,"eco and finish stages of 183c41b run by hand on top_v9's antenna database; clock slew pass split 11 nets by distance; sign-off slack -1.7114 ns (214 endpoints), electrical 19 of 19, clocks stopped unfinished"
top_v11a_place,fbc_top,4_place,-0.444,-4.77,-0.738,,,1635569,5316.48x3322.62,fbc_top_filterbank_regions.rst,"placement density 0.5, no regions, calibrated estimates, RTL of 0e5cb37; 5 threads"
top_v11a_groute,fbc_top,4_groute,-2.449,-504.36,,0,,1635569,5316.48x3322.62,fbc_top_filterbank_regions.rst,"trial global route of top_v11a_place (make top-global-route, 12 congestion iterations, 5 threads): Metal2 24.74%, Metal3 30.52%, ideal clocks"
top_v11a_cts,fbc_top,5_cts,-0.903,-8.24,-0.077,,,1849588,5316.48x3322.62,fbc_top_filterbank_regions.rst,"engine pins at 1.863 ns, register target 4.818 ns, 11,746 of 12,272 sinks within 0.25 ns; 4 threads"
top_v11a_grt,fbc_top,5_grt,-0.316,-25.0,,,,,5316.48x3322.62,fbc_top_filterbank_regions.rst,"failed: -2.238 ns (TNS -586.3 ns) before repair, setup repair to -0.316 ns, hold repair, then legalization at the default reach failed on one wire buffer (DPL-0036); figures from the setup repair's last line; 4 threads"
top_v11b_place,fbc_top,4_place,-1.466,-225.85,-0.801,,,1823759,5316.48x3322.62,fbc_top_filterbank_regions.rst,"filterbank regions in global placement at density 0.35; 5 threads"
top_v11c_place,fbc_top,4_place,-0.255,-1.40,-0.729,,,1791996,5316.48x3322.62,fbc_top_filterbank_regions.rst,"filterbank regions in global placement at density 0.5; 5 threads"
top_v11c_cts,fbc_top,5_cts,-0.848,-39.38,0.074,,,2021962,5316.48x3322.62,fbc_top_filterbank_regions.rst,"engine pins at 1.950 ns, register target 4.904 ns, 9,467 of 12,272 sinks within 0.25 ns; 5 threads"
top_v11c_grt,fbc_top,5_grt,-4.277,-950.0,,,,,5316.48x3322.62,fbc_top_filterbank_regions.rst,"stopped in setup repair; figures before repair; rx_bin_data registers in bank 0's pin channel, nets round the memory"
top_v11d_place,fbc_top,4_place,-8.334,-3412.62,-0.768,,,1690801,5316.48x3322.62,fbc_top_filterbank_regions.rst,"receive filterbank's region alone at density 0.5; global placement reverted to its routability snapshot seven times; dropped"
top_v11_grt,fbc_top,5_grt,-0.756,-36.94,-0.035,0,,1917403,5316.48x3322.62,fbc_top_filterbank_regions.rst,"global-route stage of commit 9bf8d40's flow run by hand on top_v11a's tree database, 5 threads: -2.238 ns before repair, setup repair to -0.316 ns, hold repair to -0.049 ns, legalization over the whole die; calibrated estimates"
top_v11_final,fbc_top,6_final,-0.341,-2.70,0.030,,0,1920127,5316.48x3322.62,fbc_top_filterbank_regions.rst,"route (14 threads, 0 violations after 5 passes; 0.519 ns before extraction), route_eco, antenna, three-round eco stage (-0.339 ns, 9 clock nets split) and finish of 9bf8d40's flow by hand; flow's extraction; no sign-off run"
top_v11_signoff,fbc_top,6_final,-0.341,-2.70,0.030,,0,1920127,5316.48x3322.62,fbc_top_gate_drive.rst,"signoff --only slack,clocks,electrical -j 4 on top_v11: setup -0.34136 ns (15 endpoints, TNS -2.703 ns), hold +0.030411 ns, electrical 19 of 19, clocks 9 of 11 (port skew 0.6031 ns against 0.5; clock-pin slew passes); SIGNOFF FAIL"
engine_v3_place,fbc_engine,4_place,0.011,0.00,0.088,,,881332,1343.04x1343.04,fbc_engine_return.rst,"flow of commit d629b54: memory-pass synthesis (49,261 cells without buffers), second padding region x 880-1120 y 100-330 um (1,330 cells, density 0.479); 8 threads"
engine_v3_grt,fbc_engine,5_grt,0.013,0.00,0.100,0,,981648,1343.04x1343.04,fbc_engine_return.rst,"utilization 0.553; 8 threads"
engine_v3_route,fbc_engine,6_route,,,,,123 after 25 of 24 passes,981648,1343.04x1343.04,fbc_engine_return.rst,"stopped unfinished for the landing: 38737 23018 21725 6268 4072 2713 2343 2025 1833 1619 1247 1018 738 544 497 450 427 1229 503 366 202 170 160 160 123; 8 threads"
top_v12_place,fbc_top,4_place,-0.022,-0.03,-0.559,,,1637148,5316.48x3322.62,fbc_top_gate_drive.rst,"flow of commit d629b54 from synthesis on engine_v3's planning views, calibrated estimates; 7 threads"
top_v12_cts,fbc_top,5_cts,-0.976,-63.73,0.065,,,1853092,5316.48x3322.62,fbc_top_gate_drive.rst,"engine pins at 1.863 ns, view insertion 2.669 ns, register target 4.532 ns, 10,520 of 12,272 sinks within 0.25 ns; 7 threads"
top_v12_grt,fbc_top,5_grt,-1.057,-264.56,-0.270,0,,1914299,5316.48x3322.62,fbc_top_gate_drive.rst,"-2.817 ns before repair, setup repair to -0.880 ns, hold repair to -0.135 ns; 7 threads"
top_v12_route,fbc_top,6_route,,,,0,0 after 5 passes,,5316.48x3322.62,fbc_top_gate_drive.rst,"25461 3730 2365 11 0; antenna repair rounds from 15 and 1 nets, rerouted 238 31 13 0; stopped in the stage's last antenna round for the landing; 7 threads"
engine_v4_route,fbc_engine,6_route,,,,,34 after 25 passes,981837,1343.04x1343.04,layout_current_rtl.rst,"memory-pass synthesis, tree fanout split; 8 threads to the first tree stage, 14 from the tree stage on"
engine_v4_route_eco,fbc_engine,6_route_eco,,,,,14 after 9 passes,981837,1343.04x1343.04,layout_current_rtl.rst,"34 34 34 33 33 15 15 14 14 in 87 minutes; 12 shorts and 2 spacing at five places; 8 threads"
engine_v4_antenna,fbc_engine,6_antenna,,,,,13 after 6 passes,982278,1343.04x1343.04,layout_current_rtl.rst,"65 nets over the ratio, round 1: 81 diodes, 0 nets over after it; reroute 1005 150 126 19 19 13; 8 threads"
engine_v4_eco,fbc_engine,6_eco,,,,,,,1343.04x1343.04,layout_current_rtl.rst,"stopped in its first reroute: 21668 11677 10777; the incremental global route had taken the wires off 872 untouched nets; 8 threads"
top_v13_place,fbc_top,4_place,-0.912,-14.75,-0.603,,,1636190,5316.48x3322.62,layout_current_rtl.rst,"current RTL and flow from synthesis, on the planning views of engine_v4's global route; 7 threads"
top_v13_cts,fbc_top,5_cts,-1.107,-18.57,0.078,,,1850407,5316.48x3322.62,layout_current_rtl.rst,"engine pins at 1.868 ns, view insertion 2.668 ns, register target 4.536 ns, 10,244 of 12,272 sinks within 0.25 ns; 7 threads"
top_v13_grt,fbc_top,5_grt,-0.332,-28.93,-0.004,0,,1912285,5316.48x3322.62,layout_current_rtl.rst,"-2.722 ns before repair; 7 threads"
top_v13_route,fbc_top,6_route,,,,,0 after 7 passes,1912421,5316.48x3322.62,layout_current_rtl.rst,"11057 3423 2477 5 1 1 0; two antenna rounds rerouted to 0; route_eco and antenna stages: 0 violations, 0 nets over the ratio; stops before the eco stage, which needs the routed engine's views; 7 threads"
engine_v4_place,fbc_engine,4_place,0.011,0.00,0.088,,,881332,1343.04x1343.04,layout_current_rtl.rst,"memory-pass synthesis, two padding regions, ideal clocks; 8 threads"
engine_v4_cts,fbc_engine,5_cts,-0.015,-0.01,0.100,,,968855,1343.04x1343.04,fbc_engine_signoff_items.rst,"tree fanout split: 9 buffers copied, 0 fanout violations; 14 threads"
engine_v4_grt,fbc_engine,5_grt,0.018,0.00,0.098,0,,981837,1343.04x1343.04,fbc_engine_signoff_items.rst,"14 threads"
engine_v5_place,fbc_engine,4_place,0.011,0.00,0.088,,,881332,1343.04x1343.04,layout_padded_gates.rst,"engine_v4's flow with the 97 clock gates padded by two sites a side; 8 threads"
engine_v5_cts,fbc_engine,5_cts,-0.060,-0.06,0.100,,,968991,1343.04x1343.04,layout_padded_gates.rst,"gates padded again for the tree's legalization; 14 threads"
engine_v5_grt,fbc_engine,5_grt,-0.051,-0.05,0.097,,,981919,1343.04x1343.04,layout_padded_gates.rst,"14 threads"
engine_v5_route,fbc_engine,6_route,,,,,99 after 25 passes,981919,1343.04x1343.04,layout_padded_gates.rst,"81 of 99 at x = 1000 to 1050 um, y = 150 to 350 um; 16 with a clock gate within 3 um; 3 h 17 min at 8 threads"
top_v14_place,fbc_top,4_place,-0.952,-13.12,-0.602,,,1638285,5316.48x3322.62,layout_padded_gates.rst,"current RTL and flow from synthesis, on the planning views of engine_v5's global route; 7 threads"
top_v14_cts,fbc_top,5_cts,-1.040,-16.21,0.080,,,1851221,5316.48x3322.62,layout_padded_gates.rst,"engine pins at 1.846 ns, view insertion 2.667 ns, register target 4.513 ns, 10,201 of 12,272 sinks within 0.25 ns; 7 threads"
top_v14_grt,fbc_top,5_grt,-0.716,-52.77,-0.118,,,1919974,5316.48x3322.62,layout_padded_gates.rst,"-2.694 ns before repair; the last incremental route ended with congestion (GRT-0115); 7 threads"
engine_v5_route_eco,fbc_engine,6_route_eco,,,,,100 after 4 passes,,1343.04x1343.04,layout_padded_gates.rst,"stopped in its fifth pass, 45 minutes in, no database; 8 threads"
top_v14_route,fbc_top,6_route,,,,,0 after 5 passes,1920225,5316.48x3322.62,layout_padded_gates.rst,"26186 3752 2462 19 0; two antenna rounds rerouted to 0; route_eco and antenna stages: 0 violations, 0 nets over the ratio; stops before the eco stage, which needs the routed engine's views; 7 threads"

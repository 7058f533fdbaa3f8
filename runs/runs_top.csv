run,block,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,die_um,note
top_fp1,fbc_top,floorplan,,,,,,,2570.40x1606.50,macros only on a 645 um placeholder engine; channel check failed at 30.24 um
top_fp2,fbc_top,floorplan,,,,,,1543964,2570.40x1606.50,first netlist; effective utilization 0.999 so the die was grown
top_place1,fbc_top,place,-1.221,-31.52,-0.291,,,1652788,4469.76x2793.42,1077.6 um placeholder engine; ideal clocks; hold before the tree
top_groute1,fbc_top,global route,-3.084,-715.79,-0.290,4052,,1652788,4469.76x2793.42,12 overflow iterations; overflow in the centre band and bank 1 and 2 channel ends
top_early1,fbc_top,early signoff,,,,,,1652788,4469.76x2793.42,SIGNOFF PARTIAL: lock sdc constrained exceptions passed
top_place2,fbc_top,place (failed),,,,,,1419893,4469.76x2793.42,newer netlist (84521 cells); DPL-0036 on two port buffers; rows under 20 um now cut

run,block,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,record
engine_place_1,fbc_engine,4_place,-3.018,-1922.58,0.089,,,764962,fbc_engine_place.rst
engine_place_2,fbc_engine,4_place,-2.709,-2548.94,0.087,,,846572,fbc_engine_place.rst
engine_place_3,fbc_engine,4_place,-2.646,-2600.74,0.087,,,764236,fbc_engine_place.rst

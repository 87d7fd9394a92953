run,record,stage,setup_wns_slow_ns,setup_tns_slow_ns,hold_wns_fast_ns,hold_tns_fast_ns,gr_overflow,drc,cells,utilisation_pct,core_um,check
01,01_first_placement.rst,detailed placement,0.008,0.00,-0.306,-99.92,6,,35847,55,2654.4x1323.0,failed supply pins
02,01_first_placement.rst,detailed placement,0.008,0.00,-0.306,-100.11,0,,36518,55,2654.4x1323.0,passed

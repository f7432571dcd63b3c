run,commit,netlist,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,instances,record
r01,9b9f5a7,NUM_QUEUES 256,synthesis,-0.775,-52.6,,,,2216000,140638,r01_first_synthesis.rst
r02,5e15e81,NUM_QUEUES 256,clock tree,-0.668,-101.28,0.060,,,,,r02_trial_placement_256.rst
r03,5e15e81,NUM_QUEUES 160,global route (stopped),0.029,0.00,0.079,27353,,,,r03_route_congestion_160.rst
r04,48cb468,NUM_QUEUES 160,clock tree,0.001,0.00,0.071,,,1835209,112999,r04_ci_flow_160.rst

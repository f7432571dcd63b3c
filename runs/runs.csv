run,commit,netlist,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,instances,record
r01,9b9f5a7,NUM_QUEUES 256,synthesis,-0.775,-52.6,,,,2216000,140638,r01_first_synthesis.rst
r02,5e15e81,NUM_QUEUES 256,clock tree,-0.668,-101.28,0.060,,,,,r02_trial_placement_256.rst
r03,5e15e81,NUM_QUEUES 160,global route (stopped),0.029,0.00,0.079,27353,,,,r03_route_congestion_160.rst
r04,48cb468,NUM_QUEUES 160,clock tree,0.001,0.00,0.071,,,1835209,112999,r04_ci_flow_160.rst
r05,f5fe389,NUM_QUEUES 144,detailed route and routed repair,0.065,0.00,0.035,3870,0,,,r05_route_144.rst
r06,f5fe389,NUM_QUEUES 144,whole sign-off,-0.412,,-0.080,,111,1799711,,r06_signoff_first.rst
r07,a9e364f,NUM_QUEUES 144 frozen outline,whole sign-off,-0.159,,-0.046,,0,1828674,113691,r07_signoff_frozen.rst
r08,ea09569,NUM_QUEUES 144 frozen outline,whole sign-off,-0.267,,0.036,,0,1815603,113459,r08_signoff_eco.rst
r09,4c52e7b,NUM_QUEUES 144 frozen outline,detailed route and routed repair,0.029,0.00,0.059,,0,1783187,113042,r09_spares.rst
r11,4f06c96,NUM_QUEUES 144 frozen outline,whole sign-off,0.057,,0.040,,0,1818220,,r11_signoff_pass.rst
r12,4f06c96 + A1 scripts,A1 metal-only,whole sign-off,-1.480,,,,0,,,r12_a1_signoff.rst
r13,4234422,NUM_QUEUES 144 frozen outline,make signoff from a clean checkout: whole sign-off of A0,0.057,,0.040,,0,1818221,113051,r13_make_signoff.rst
r13,4234422 A1 scripts,A1 metal-only,make signoff from a clean checkout: whole sign-off of A1,0.053,,0.040,,0,1818221,113051,r13_make_signoff.rst
r15,095d693,NUM_QUEUES 144 frozen outline,release bars and DRC with the extra rules on run r13's layout,0.057,,0.040,,0,1818221,113051,r15_handoff_1_0_1.rst
r15,f09710b A1 scripts,A1 metal-only,release bars and DRC with the extra rules on run r13's layout,0.053,,0.040,,0,1818221,113051,r15_handoff_1_0_1.rst
r16,b4f01e6,A1 sources with A0's flow (B0 baseline),routed final layout and power check,0.019,0.00,0.041,,0,,,r16_b0_baseline.rst
r17,e8980c4,A1 sources with B0's channel spines,routed final layout and power check,0.028,0.00,0.071,,0,,,r18_b0.rst
r18,c43fc4f,B0: A1 sources with B0's gating and spines,whole sign-off of B0 (SIGNOFF FAIL on crossings and the workload run's name),0.054,,0.077,,0,1822450,114005,r18_b0.rst
r19,8c45318,B0 with the gates' reset term from the synchronizers,sign-off of B0 in four groups (all pass but the workload run's name; antenna DRC LVS not run) and an interrupted make signoff,0.010,,0.089,,,1800413,111867,r19_b0.rst
r20,47b00ef,A0 A1 and B0 from a clean checkout,make signoff: A0 and A1 SIGNOFF PASS; B0 SIGNOFF OPEN on the workload run's name,0.010,,0.089,,0,1800413,111867,r20_make_signoff.rst
r21,494b479,A0 A1 and B0 on the build of r20,make release: A0 and A1 SIGNOFF PASS; B0 SIGNOFF FAIL on its three listed power items; B0 DRC with the extra rules,0.010,,0.089,,,1800413,111867,r21_release.rst
r22,300f715,A0 A1 and B0 from a clean checkout,make signoff and make release: A0 A1 and B0 SIGNOFF PASS with B0's power from its own configuration,0.010,,0.089,,0,1800413,111867,r22_release_1_1.rst
r23,e348da9,A0 A1 and B0 from a clean checkout with B0 laid out again,make signoff: A0 A1 and B0 SIGNOFF PASS with B0's core reset delayed behind its synchronizer,0.058,,0.086,,0,1818903,111629,r23_b0_reset.rst

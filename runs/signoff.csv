name,figure,value
iowa_mqm,bench_dequeued_per_cycle,1
iowa_mqm,bench_enqueued_per_cycle,1
iowa_mqm,bench_inorder_copies_per_cycle,1
iowa_mqm,bench_one_bank_copies_per_cycle,1
iowa_mqm,bench_one_bank_mixed_per_cycle,0.9993
iowa_mqm,bench_one_bank_two_copy_per_cycle,0.9169
iowa_mqm,bench_refill_enqueued_per_cycle,1
iowa_mqm,cell_area_um2,1.81822e+06
iowa_mqm,core_area_um2,5.84163e+06
iowa_mqm,die_area_um2,5.95408e+06
iowa_mqm,excepted_endpoints,8
iowa_mqm,exceptions,6
iowa_mqm,hold_slack_ns,0.039604
iowa_mqm,max_delays_ns,7.8
iowa_mqm,period_ns,7.8125
iowa_mqm,power_mw,53.0118
iowa_mqm,setup_slack_ns,0.056625
iowa_mqm,synth_cells,87424
iowa_mqm,timed_endpoints,72722
iowa_mqm,wire_length_um,9.7021e+06
iowa_mqm_a1,bench_dequeued_per_cycle,1
iowa_mqm_a1,bench_enqueued_per_cycle,1
iowa_mqm_a1,bench_inorder_copies_per_cycle,1
iowa_mqm_a1,bench_one_bank_copies_per_cycle,0.9974
iowa_mqm_a1,bench_one_bank_mixed_per_cycle,0.9987
iowa_mqm_a1,bench_one_bank_two_copy_per_cycle,0.8951
iowa_mqm_a1,bench_refill_enqueued_per_cycle,1
iowa_mqm_a1,cell_area_um2,1.81822e+06
iowa_mqm_a1,core_area_um2,5.84163e+06
iowa_mqm_a1,die_area_um2,5.95408e+06
iowa_mqm_a1,excepted_endpoints,8
iowa_mqm_a1,exceptions,6
iowa_mqm_a1,hold_slack_ns,0.039604
iowa_mqm_a1,max_delays_ns,7.8
iowa_mqm_a1,period_ns,7.8125
iowa_mqm_a1,power_mw,53.0457
iowa_mqm_a1,setup_slack_ns,0.053174
iowa_mqm_a1,synth_cells,87405
iowa_mqm_a1,timed_endpoints,72734
iowa_mqm_a1,wire_length_um,9.71931e+06
iowa_mqm_b0,bench_dequeued_per_cycle,1
iowa_mqm_b0,bench_enqueued_per_cycle,1
iowa_mqm_b0,bench_inorder_copies_per_cycle,1
iowa_mqm_b0,bench_one_bank_copies_per_cycle,0.9974
iowa_mqm_b0,bench_one_bank_mixed_per_cycle,0.9987
iowa_mqm_b0,bench_one_bank_two_copy_per_cycle,0.8951
iowa_mqm_b0,bench_refill_enqueued_per_cycle,1
iowa_mqm_b0,cell_area_um2,1.8189e+06
iowa_mqm_b0,core_area_um2,5.84163e+06
iowa_mqm_b0,die_area_um2,5.95408e+06
iowa_mqm_b0,excepted_endpoints,8
iowa_mqm_b0,exceptions,6
iowa_mqm_b0,hold_slack_ns,0.08603
iowa_mqm_b0,max_delays_ns,7.8
iowa_mqm_b0,period_ns,7.8125
iowa_mqm_b0,power_mw,35.8149
iowa_mqm_b0,setup_slack_ns,0.057516
iowa_mqm_b0,synth_cells,85082
iowa_mqm_b0,timed_endpoints,72870
iowa_mqm_b0,wire_length_um,9.54074e+06

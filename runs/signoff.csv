name,figure,value
tomatillo_bm,bench_descriptor_latency_cycles,7
tomatillo_bm,bench_egress_beats_per_kcycle,1000
tomatillo_bm,bench_ingress_beats_per_kcycle,1000
tomatillo_bm,bench_same_bank_credit_after_12_credits_4_egress_beats_per_kcycle,461
tomatillo_bm,bench_same_bank_credit_after_12_credits_4_ingress_beats_per_kcycle,487
tomatillo_bm,bench_same_bank_credit_after_12_credits_8_egress_beats_per_kcycle,926
tomatillo_bm,bench_same_bank_credit_after_12_credits_8_ingress_beats_per_kcycle,918
tomatillo_bm,bench_same_bank_egress_beats_per_kcycle,1000
tomatillo_bm,bench_same_bank_ingress_beats_per_kcycle,1000
tomatillo_bm,cell_area_um2,16436.7
tomatillo_bm,core_area_um2,100853
tomatillo_bm,die_area_um2,102313
tomatillo_bm,excepted_endpoints,272
tomatillo_bm,exceptions,10
tomatillo_bm,hold_slack_ns,0.007064
tomatillo_bm,max_delays_ns,1.176
tomatillo_bm,period_ns,1.176
tomatillo_bm,power_mw,118.206
tomatillo_bm,setup_slack_ns,0.080063
tomatillo_bm,synth_cells,79989
tomatillo_bm,timed_endpoints,112404
tomatillo_bm,wire_length_um,1.14784e+06
tomatillo_bm_b0,bench_descriptor_latency_cycles,7
tomatillo_bm_b0,bench_egress_beats_per_kcycle,1000
tomatillo_bm_b0,bench_ingress_beats_per_kcycle,1000
tomatillo_bm_b0,bench_same_bank_credit_after_12_credits_4_egress_beats_per_kcycle,461
tomatillo_bm_b0,bench_same_bank_credit_after_12_credits_4_ingress_beats_per_kcycle,487
tomatillo_bm_b0,bench_same_bank_credit_after_12_credits_8_egress_beats_per_kcycle,926
tomatillo_bm_b0,bench_same_bank_credit_after_12_credits_8_ingress_beats_per_kcycle,918
tomatillo_bm_b0,bench_same_bank_egress_beats_per_kcycle,1000
tomatillo_bm_b0,bench_same_bank_ingress_beats_per_kcycle,1000
tomatillo_bm_b0,cell_area_um2,16594.3
tomatillo_bm_b0,core_area_um2,91640.9
tomatillo_bm_b0,die_area_um2,93056.2
tomatillo_bm_b0,excepted_endpoints,272
tomatillo_bm_b0,exceptions,10
tomatillo_bm_b0,hold_slack_ns,0.005443
tomatillo_bm_b0,max_delays_ns,1.176
tomatillo_bm_b0,period_ns,1.176
tomatillo_bm_b0,power_mw,119.205
tomatillo_bm_b0,setup_slack_ns,0.050134
tomatillo_bm_b0,synth_cells,79989
tomatillo_bm_b0,timed_endpoints,112404
tomatillo_bm_b0,wire_length_um,1.27583e+06
tomatillo_bm_b1,bench_descriptor_latency_cycles,7
tomatillo_bm_b1,bench_egress_beats_per_kcycle,1000
tomatillo_bm_b1,bench_ingress_beats_per_kcycle,1000
tomatillo_bm_b1,bench_same_bank_credit_after_12_credits_4_egress_beats_per_kcycle,462
tomatillo_bm_b1,bench_same_bank_credit_after_12_credits_4_ingress_beats_per_kcycle,485
tomatillo_bm_b1,bench_same_bank_credit_after_12_credits_8_egress_beats_per_kcycle,914
tomatillo_bm_b1,bench_same_bank_credit_after_12_credits_8_ingress_beats_per_kcycle,913
tomatillo_bm_b1,bench_same_bank_credits_5_egress_beats_per_kcycle,1000
tomatillo_bm_b1,bench_same_bank_credits_5_ingress_beats_per_kcycle,1000
tomatillo_bm_b1,bench_same_bank_egress_beats_per_kcycle,989
tomatillo_bm_b1,bench_same_bank_ingress_beats_per_kcycle,985
tomatillo_bm_b1,cell_area_um2,16605.9
tomatillo_bm_b1,core_area_um2,91640.9
tomatillo_bm_b1,die_area_um2,93056.2
tomatillo_bm_b1,excepted_endpoints,272
tomatillo_bm_b1,exceptions,10
tomatillo_bm_b1,hold_slack_ns,0.00585
tomatillo_bm_b1,max_delays_ns,1.176
tomatillo_bm_b1,period_ns,1.176
tomatillo_bm_b1,power_mw,119.537
tomatillo_bm_b1,setup_slack_ns,0.048883
tomatillo_bm_b1,synth_cells,80015
tomatillo_bm_b1,timed_endpoints,112444
tomatillo_bm_b1,wire_length_um,1.27754e+06

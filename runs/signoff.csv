name,figure,value
tomatillo_bm,bench_descriptor_latency_cycles,7
tomatillo_bm,bench_egress_beats_per_kcycle,1000
tomatillo_bm,bench_ingress_beats_per_kcycle,1000
tomatillo_bm,bench_same_bank_credit_after_12_credits_4_egress_beats_per_kcycle,434
tomatillo_bm,bench_same_bank_credit_after_12_credits_4_ingress_beats_per_kcycle,509
tomatillo_bm,bench_same_bank_credit_after_12_credits_8_egress_beats_per_kcycle,921
tomatillo_bm,bench_same_bank_credit_after_12_credits_8_ingress_beats_per_kcycle,914
tomatillo_bm,bench_same_bank_egress_beats_per_kcycle,1000
tomatillo_bm,bench_same_bank_ingress_beats_per_kcycle,1000
tomatillo_bm,cell_area_um2,16497.6
tomatillo_bm,core_area_um2,100866
tomatillo_bm,die_area_um2,102325
tomatillo_bm,excepted_endpoints,272
tomatillo_bm,exceptions,10
tomatillo_bm,hold_slack_ns,0.003509
tomatillo_bm,max_delays_ns,1.176
tomatillo_bm,period_ns,1.176
tomatillo_bm,power_mw,118.503
tomatillo_bm,setup_slack_ns,0.097039
tomatillo_bm,synth_cells,79273
tomatillo_bm,timed_endpoints,114006
tomatillo_bm,wire_length_um,1.12237e+06

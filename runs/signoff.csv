name,figure,value
pme,bench_chain_completion_latency_max,18
pme,bench_chain_record_latency_from_last_byte_max,174
pme,bench_chain_record_latency_max,20
pme,bench_chain_record_latency_min,10
pme,bench_cycles,37161
pme,bench_lane_bytes_per_cycle,2.013
pme,bench_slot_hold_completion_latency_max,22
pme,bench_slot_hold_record_latency_from_last_byte_max,46
pme,bench_slot_hold_record_latency_max,22
pme,bench_slot_hold_record_latency_min,10
pme,bench_slow_ingress_completion_latency_max,21
pme,bench_slow_ingress_record_latency_from_last_byte_max,20
pme,bench_slow_ingress_record_latency_max,20
pme,bench_slow_ingress_record_latency_min,10
pme,cell_area_um2,10626.7
pme,core_area_um2,58219.9
pme,die_area_um2,60381.5
pme,excepted_endpoints,8
pme,exceptions,8
pme,hold_slack_ns,0.007151
pme,max_delays_ns,1
pme,period_ns,1.111
pme,power_mw,59.2505
pme,setup_slack_ns,0.010163
pme,synth_cells,45758
pme,timed_endpoints,50670
pme,wire_length_um,812107
pme_eco,bench_chain_completion_latency_max,18
pme_eco,bench_chain_record_latency_from_last_byte_max,174
pme_eco,bench_chain_record_latency_max,20
pme_eco,bench_chain_record_latency_min,10
pme_eco,bench_cycles,37161
pme_eco,bench_lane_bytes_per_cycle,2.013
pme_eco,bench_slot_hold_completion_latency_max,22
pme_eco,bench_slot_hold_record_latency_from_last_byte_max,46
pme_eco,bench_slot_hold_record_latency_max,22
pme_eco,bench_slot_hold_record_latency_min,10
pme_eco,bench_slow_ingress_completion_latency_max,21
pme_eco,bench_slow_ingress_record_latency_from_last_byte_max,20
pme_eco,bench_slow_ingress_record_latency_max,20
pme_eco,bench_slow_ingress_record_latency_min,10
pme_eco,cell_area_um2,10657.5
pme_eco,core_area_um2,58219.9
pme_eco,die_area_um2,60381.5
pme_eco,excepted_endpoints,8
pme_eco,exceptions,8
pme_eco,hold_slack_ns,0.00604
pme_eco,max_delays_ns,1
pme_eco,period_ns,1.111
pme_eco,power_mw,59.2556
pme_eco,setup_slack_ns,0.014899
pme_eco,synth_cells,45758
pme_eco,timed_endpoints,50670
pme_eco,wire_length_um,812934

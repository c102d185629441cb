name,figure,value
sja_agg,bench_cycles,15743
sja_agg,bench_keys_per_cycle,6.08
sja_agg,bench_survivor_latency_cycles,13
sja_agg,cell_area_um2,2473.79
sja_agg,core_area_um2,6207.09
sja_agg,die_area_um2,6670.96
sja_agg,excepted_endpoints,0
sja_agg,exceptions,2
sja_agg,hold_slack_ns,0.008614
sja_agg,period_ns,1
sja_agg,power_mw,61.7374
sja_agg,setup_slack_ns,0.046717
sja_agg,synth_cells,10335
sja_agg,timed_endpoints,17768
sja_agg,wire_length_um,120478
sja_agg_g900,bench_cycles,17037
sja_agg_g900,bench_keys_per_cycle,6.49
sja_agg_g900,bench_survivor_latency_cycles,13
sja_agg_g900,cell_area_um2,2451.15
sja_agg_g900,core_area_um2,6207.09
sja_agg_g900,die_area_um2,6670.96
sja_agg_g900,excepted_endpoints,0
sja_agg_g900,exceptions,2
sja_agg_g900,hold_slack_ns,0.009933
sja_agg_g900,period_ns,0.9
sja_agg_g900,power_mw,68.6529
sja_agg_g900,setup_slack_ns,0.03766
sja_agg_g900,synth_cells,10419
sja_agg_g900,timed_endpoints,17768
sja_agg_g900,wire_length_um,125519
sja_section,bench_cycles,15743
sja_section,bench_keys_per_cycle,6.08
sja_section,bench_survivor_latency_cycles,13
sja_section,cell_area_um2,4408.82
sja_section,core_area_um2,14296.8
sja_section,die_area_um2,14860.7
sja_section,excepted_endpoints,0
sja_section,exceptions,2
sja_section,hold_slack_ns,0.010444
sja_section,period_ns,1
sja_section,power_mw,54.0518
sja_section,setup_slack_ns,0.27164
sja_section,synth_cells,28444
sja_section,timed_endpoints,19084
sja_section,wire_length_um,185589
sja_section_eco,bench_cycles,15583
sja_section_eco,bench_keys_per_cycle,6.49
sja_section_eco,bench_survivor_latency_cycles,13
sja_section_eco,cell_area_um2,4429.42
sja_section_eco,core_area_um2,14296.8
sja_section_eco,die_area_um2,14860.7
sja_section_eco,excepted_endpoints,0
sja_section_eco,exceptions,2
sja_section_eco,hold_slack_ns,0.010445
sja_section_eco,period_ns,1
sja_section_eco,power_mw,54.0861
sja_section_eco,setup_slack_ns,0.250073
sja_section_eco,synth_cells,28385
sja_section_eco,timed_endpoints,19084
sja_section_eco,wire_length_um,189667
sja_section_g900,bench_cycles,17037
sja_section_g900,bench_keys_per_cycle,6.49
sja_section_g900,bench_survivor_latency_cycles,13
sja_section_g900,cell_area_um2,4429.42
sja_section_g900,core_area_um2,14296.8
sja_section_g900,die_area_um2,14860.7
sja_section_g900,excepted_endpoints,0
sja_section_g900,exceptions,2
sja_section_g900,hold_slack_ns,0.010445
sja_section_g900,period_ns,0.9
sja_section_g900,power_mw,59.9691
sja_section_g900,setup_slack_ns,0.150073
sja_section_g900,synth_cells,28385
sja_section_g900,timed_endpoints,19084
sja_section_g900,wire_length_um,189667
sja_top,bench_cycles,15743
sja_top,bench_keys_per_cycle,6.08
sja_top,bench_survivor_latency_cycles,13
sja_top,cell_area_um2,5338.5
sja_top,core_area_um2,112459
sja_top,die_area_um2,114008
sja_top,excepted_endpoints,300
sja_top,exceptions,16
sja_top,hold_slack_ns,0.005022
sja_top,max_delays_ns,11
sja_top,period_ns,1
sja_top,power_mw,341.512
sja_top,setup_slack_ns,0.016853
sja_top,synth_cells,24993
sja_top,timed_endpoints,31544
sja_top,wire_length_um,639252
sja_top_eco,bench_cycles,15583
sja_top_eco,bench_keys_per_cycle,6.49
sja_top_eco,bench_survivor_latency_cycles,13
sja_top_eco,cell_area_um2,5338.5
sja_top_eco,core_area_um2,112459
sja_top_eco,die_area_um2,114008
sja_top_eco,excepted_endpoints,300
sja_top_eco,exceptions,16
sja_top_eco,hold_slack_ns,0.005022
sja_top_eco,max_delays_ns,11
sja_top_eco,period_ns,1
sja_top_eco,power_mw,341.679
sja_top_eco,setup_slack_ns,0.016853
sja_top_eco,synth_cells,24993
sja_top_eco,timed_endpoints,31544
sja_top_eco,wire_length_um,639252
sja_top_g900,bench_cycles,17037
sja_top_g900,bench_keys_per_cycle,6.49
sja_top_g900,bench_survivor_latency_cycles,13
sja_top_g900,cell_area_um2,5553.43
sja_top_g900,core_area_um2,112459
sja_top_g900,die_area_um2,114008
sja_top_g900,excepted_endpoints,300
sja_top_g900,exceptions,16
sja_top_g900,hold_slack_ns,0.0009
sja_top_g900,max_delays_ns,10.9
sja_top_g900,period_ns,0.9
sja_top_g900,power_mw,382.195
sja_top_g900,setup_slack_ns,0.00971
sja_top_g900,synth_cells,25052
sja_top_g900,timed_endpoints,31544
sja_top_g900,wire_length_um,638900

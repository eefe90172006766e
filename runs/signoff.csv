name,figure,value
prc_slice-A,bench_hit_latency_cycles,5
prc_slice-A,bench_lookups_per_us,1190.48
prc_slice-A,bench_update_ack_cycles,7
prc_slice-A,cell_area_um2,4594.52
prc_slice-A,core_area_um2,19044.7
prc_slice-A,die_area_um2,19345.4
prc_slice-A,excepted_endpoints,0
prc_slice-A,exceptions,2
prc_slice-A,hold_slack_ns,0.007896
prc_slice-A,period_ns,0.8
prc_slice-A,power_mw,41.5393
prc_slice-A,setup_slack_ns,0.037679
prc_slice-A,synth_cells,22616
prc_slice-A,timed_endpoints,27250
prc_slice-A,wire_length_um,234990
prc_slice-B,bench_hit_latency_cycles,5
prc_slice-B,bench_lookups_per_us,1190.48
prc_slice-B,bench_update_ack_cycles,7
prc_slice-B,cell_area_um2,4653.56
prc_slice-B,core_area_um2,17288.8
prc_slice-B,die_area_um2,17574.4
prc_slice-B,excepted_endpoints,0
prc_slice-B,exceptions,2
prc_slice-B,hold_slack_ns,0.008515
prc_slice-B,period_ns,0.8
prc_slice-B,power_mw,41.5789
prc_slice-B,setup_slack_ns,0.025474
prc_slice-B,synth_cells,22616
prc_slice-B,timed_endpoints,27250
prc_slice-B,wire_length_um,236752
prc_top-A,bench_hit_latency_cycles,5
prc_top-A,bench_lookups_per_us,1190.48
prc_top-A,bench_update_ack_cycles,7
prc_top-A,cell_area_um2,5502.87
prc_top-A,core_area_um2,190568
prc_top-A,die_area_um2,191532
prc_top-A,excepted_endpoints,172
prc_top-A,exceptions,14
prc_top-A,hold_slack_ns,0.009094
prc_top-A,max_delays_ns,0.8
prc_top-A,period_ns,0.8
prc_top-A,power_mw,338.925
prc_top-A,setup_slack_ns,0.005334
prc_top-A,synth_cells,22201
prc_top-A,timed_endpoints,38088
prc_top-A,wire_length_um,382798
prc_top-B,bench_hit_latency_cycles,5
prc_top-B,bench_lookups_per_us,1190.48
prc_top-B,bench_update_ack_cycles,7
prc_top-B,cell_area_um2,5591.97
prc_top-B,core_area_um2,183038
prc_top-B,die_area_um2,183987
prc_top-B,excepted_endpoints,172
prc_top-B,exceptions,14
prc_top-B,hold_slack_ns,0.008032
prc_top-B,max_delays_ns,0.8
prc_top-B,period_ns,0.8
prc_top-B,power_mw,339.318
prc_top-B,setup_slack_ns,0.021092
prc_top-B,synth_cells,22201
prc_top-B,timed_endpoints,38088
prc_top-B,wire_length_um,377385
prc_top_eco-A,bench_hit_latency_cycles,5
prc_top_eco-A,bench_lookups_per_us,1190.48
prc_top_eco-A,bench_update_ack_cycles,7
prc_top_eco-A,cell_area_um2,5526.04
prc_top_eco-A,core_area_um2,190568
prc_top_eco-A,die_area_um2,191532
prc_top_eco-A,excepted_endpoints,270
prc_top_eco-A,exceptions,15
prc_top_eco-A,hold_slack_ns,0.009419
prc_top_eco-A,max_delays_ns,0.8
prc_top_eco-A,period_ns,0.8
prc_top_eco-A,power_mw,338.971
prc_top_eco-A,setup_slack_ns,0.005488
prc_top_eco-A,synth_cells,22408
prc_top_eco-A,timed_endpoints,38180
prc_top_eco-A,wire_length_um,385431
prc_top_eco-B,bench_hit_latency_cycles,5
prc_top_eco-B,bench_lookups_per_us,1190.48
prc_top_eco-B,bench_update_ack_cycles,7
prc_top_eco-B,cell_area_um2,5615.15
prc_top_eco-B,core_area_um2,183038
prc_top_eco-B,die_area_um2,183987
prc_top_eco-B,excepted_endpoints,270
prc_top_eco-B,exceptions,15
prc_top_eco-B,hold_slack_ns,0.008134
prc_top_eco-B,max_delays_ns,0.8
prc_top_eco-B,period_ns,0.8
prc_top_eco-B,power_mw,339.362
prc_top_eco-B,setup_slack_ns,0.018875
prc_top_eco-B,synth_cells,22408
prc_top_eco-B,timed_endpoints,38180
prc_top_eco-B,wire_length_um,380063

name,figure,value
prc_slice-A,bench_hit_latency_cycles,5
prc_slice-A,bench_lookups_per_us,1190.48
prc_slice-A,bench_update_ack_cycles,7
prc_slice-A,cell_area_um2,4565.62
prc_slice-A,core_area_um2,19044.7
prc_slice-A,die_area_um2,19345.4
prc_slice-A,excepted_endpoints,0
prc_slice-A,exceptions,2
prc_slice-A,hold_slack_ns,0.008491
prc_slice-A,period_ns,0.8
prc_slice-A,power_mw,41.7957
prc_slice-A,setup_slack_ns,0.04334
prc_slice-A,synth_cells,22421
prc_slice-A,timed_endpoints,27250
prc_slice-A,wire_length_um,229447
prc_top-A,bench_hit_latency_cycles,5
prc_top-A,bench_lookups_per_us,1190.48
prc_top-A,bench_update_ack_cycles,7
prc_top-A,cell_area_um2,5558.1
prc_top-A,core_area_um2,190568
prc_top-A,die_area_um2,191532
prc_top-A,excepted_endpoints,176
prc_top-A,exceptions,14
prc_top-A,hold_slack_ns,-0.006722
prc_top-A,max_delays_ns,0.8
prc_top-A,period_ns,0.8
prc_top-A,power_mw,340.992
prc_top-A,setup_slack_ns,0.031513
prc_top-A,synth_cells,22102
prc_top-A,timed_endpoints,38096
prc_top-A,wire_length_um,376351

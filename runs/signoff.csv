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

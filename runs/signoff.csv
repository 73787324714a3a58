name,figure,value
merced_hn,bench_beats_per_kcycle,1000
merced_hn,bench_cycles,12893
merced_hn,bench_forward_latency,6
merced_hn,bench_req_per_kcycle,1000
merced_hn,bench_snoop_latency,4
merced_hn,cell_area_um2,1.8983e+06
merced_hn,core_area_um2,4.09632e+06
merced_hn,die_area_um2,4.15227e+06
merced_hn,excepted_endpoints,1816
merced_hn,exceptions,16
merced_hn,hold_slack_ns,-1.14748
merced_hn,max_delays_ns,7.5
merced_hn,period_ns,7.5
merced_hn,power_mw,110.492
merced_hn,setup_slack_ns,-21.1779
merced_hn,synth_cells,67626
merced_hn,timed_endpoints,86251
merced_hn,wire_length_um,1.07573e+07

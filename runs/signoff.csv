name,figure,value
merced_hn,bench_beats_per_kcycle,1000
merced_hn,bench_cycles,14179
merced_hn,bench_forward_latency,6
merced_hn,bench_req_per_kcycle,1000
merced_hn,bench_snoop_latency,4
merced_hn,cell_area_um2,2.17987e+06
merced_hn,core_area_um2,4.54992e+06
merced_hn,die_area_um2,4.60887e+06
merced_hn,excepted_endpoints,1822
merced_hn,exceptions,16
merced_hn,hold_slack_ns,-0.095511
merced_hn,max_delays_ns,7.5
merced_hn,period_ns,7.5
merced_hn,power_mw,123.412
merced_hn,setup_slack_ns,-3.48683
merced_hn,synth_cells,78096
merced_hn,timed_endpoints,93992
merced_hn,wire_length_um,1.13882e+07

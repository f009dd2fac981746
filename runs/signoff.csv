name,figure,value
weaver_tldl,bench_rx_gbytes_per_s,24.981
weaver_tldl,bench_tx_gbytes_per_s,24.981
weaver_tldl,cell_area_um2,11994.4
weaver_tldl,core_area_um2,29598.6
weaver_tldl,die_area_um2,31134.5
weaver_tldl,excepted_endpoints,8780
weaver_tldl,exceptions,34
weaver_tldl,hold_slack_ns,0.009762
weaver_tldl,max_delays_ns,10.7407
weaver_tldl,period_ns,0.7407
weaver_tldl,power_mw,245.029
weaver_tldl,setup_slack_ns,0.020424
weaver_tldl,synth_cells,57869
weaver_tldl,timed_endpoints,70578
weaver_tldl,wire_length_um,547567
weaver_tldl_1500,bench_rx_gbytes_per_s,24.981
weaver_tldl_1500,bench_tx_gbytes_per_s,24.981
weaver_tldl_1500,cell_area_um2,12003.4
weaver_tldl_1500,core_area_um2,29598.6
weaver_tldl_1500,die_area_um2,31134.5
weaver_tldl_1500,excepted_endpoints,8780
weaver_tldl_1500,exceptions,34
weaver_tldl_1500,hold_slack_ns,0.009767
weaver_tldl_1500,max_delays_ns,10.6667
weaver_tldl_1500,period_ns,0.6667
weaver_tldl_1500,power_mw,257.722
weaver_tldl_1500,setup_slack_ns,0.014386
weaver_tldl_1500,synth_cells,57869
weaver_tldl_1500,timed_endpoints,70578
weaver_tldl_1500,wire_length_um,547644

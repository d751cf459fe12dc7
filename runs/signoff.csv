name,figure,value
chert_epr,bench_in_to_data_cycles,16
chert_epr,bench_mbist_cycles,12838
chert_epr,bench_rx_to_ready_cycles,16
chert_epr,bench_stream_mbps,2001
chert_epr,cell_area_um2,2.12943e+06
chert_epr,core_area_um2,4.72883e+06
chert_epr,die_area_um2,4.99819e+06
chert_epr,excepted_endpoints,7344
chert_epr,exceptions,15
chert_epr,hold_slack_ns,0.045643
chert_epr,max_delays_ns,8
chert_epr,period_ns,8
chert_epr,power_mw,155.173
chert_epr,setup_slack_ns,0.149244
chert_epr,synth_cells,100378
chert_epr,timed_endpoints,146706
chert_epr,wire_length_um,1.00935e+07

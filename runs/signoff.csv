name,figure,value
jet_finder,bench_event_cycles,160
jet_finder,bench_ring_latency,40
jet_finder,bench_traffic_end_ns,188327
jet_finder,bench_traffic_start_ns,178400
jet_finder,cell_area_um2,856996
jet_finder,core_area_um2,5.67607e+06
jet_finder,die_area_um2,5.79559e+06
jet_finder,excepted_endpoints,888
jet_finder,exceptions,10
jet_finder,hold_slack_ns,-0.010175
jet_finder,max_delays_ns,71.426
jet_finder,period_ns,7.142
jet_finder,power_mw,103.622
jet_finder,setup_slack_ns,-0.109428
jet_finder,synth_cells,44738
jet_finder,timed_endpoints,27074
jet_finder,wire_length_um,3.30003e+06
jet_tile,bench_event_cycles,160
jet_tile,bench_ring_latency,40
jet_tile,bench_traffic_end_ns,188327
jet_tile,bench_traffic_start_ns,178400
jet_tile,cell_area_um2,583845
jet_tile,core_area_um2,855725
jet_tile,die_area_um2,884161
jet_tile,excepted_endpoints,1664
jet_tile,exceptions,14
jet_tile,hold_slack_ns,0.019971
jet_tile,max_delays_ns,226.54
jet_tile,period_ns,7.142
jet_tile,power_mw,13.5572
jet_tile,setup_slack_ns,0.042153
jet_tile,synth_cells,23184
jet_tile,timed_endpoints,23016
jet_tile,wire_length_um,1.44554e+06

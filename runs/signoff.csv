name,figure,value
jet_finder,bench_event_cycles,160
jet_finder,bench_ring_latency,40
jet_finder,bench_traffic_end_ns,188327
jet_finder,bench_traffic_start_ns,178400
jet_finder,cell_area_um2,877823
jet_finder,core_area_um2,5.68932e+06
jet_finder,die_area_um2,5.81184e+06
jet_finder,die_aspect_ratio,3.01994
jet_finder,excepted_endpoints,1102
jet_finder,exceptions,10
jet_finder,hold_slack_ns,0.039037
jet_finder,max_delays_ns,71.426
jet_finder,period_ns,7.142
jet_finder,power_mw,367.944
jet_finder,setup_slack_ns,0.038802
jet_finder,synth_cells,44733
jet_finder,timed_endpoints,27463
jet_finder,wire_length_um,3.04902e+06
jet_finder_b1,bench_event_cycles,160
jet_finder_b1,bench_ring_latency,40
jet_finder_b1,bench_traffic_end_ns,188327
jet_finder_b1,bench_traffic_start_ns,178400
jet_finder_b1,cell_area_um2,877823
jet_finder_b1,core_area_um2,5.68932e+06
jet_finder_b1,die_area_um2,5.81184e+06
jet_finder_b1,die_aspect_ratio,3.01994
jet_finder_b1,excepted_endpoints,1102
jet_finder_b1,exceptions,10
jet_finder_b1,hold_slack_ns,0.039059
jet_finder_b1,max_delays_ns,71.426
jet_finder_b1,period_ns,7.142
jet_finder_b1,power_mw,367.947
jet_finder_b1,setup_slack_ns,0.038802
jet_finder_b1,synth_cells,44375
jet_finder_b1,timed_endpoints,27469
jet_finder_b1,wire_length_um,3.05203e+06
jet_tile,cell_area_um2,609744
jet_tile,core_area_um2,855784
jet_tile,die_area_um2,884284
jet_tile,excepted_endpoints,1664
jet_tile,exceptions,14
jet_tile,hold_slack_ns,0.028654
jet_tile,max_delays_ns,227.272
jet_tile,period_ns,7.142
jet_tile,power_mw,79.3577
jet_tile,setup_slack_ns,0.032905
jet_tile,synth_cells,23184
jet_tile,timed_endpoints,23256
jet_tile,wire_length_um,1.52343e+06

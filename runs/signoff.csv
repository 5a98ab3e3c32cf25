name,figure,value
vrx_slice,bench_band_cycles,1536
vrx_slice,bench_latency_cycles,47
vrx_slice,bench_traffic_end_ns,2.44393e+06
vrx_slice,bench_traffic_start_ns,2.35994e+06
vrx_slice,cell_area_um2,449761
vrx_slice,core_area_um2,6.75859e+06
vrx_slice,die_area_um2,6.82509e+06
vrx_slice,excepted_endpoints,2388
vrx_slice,exceptions,16
vrx_slice,hold_slack_ns,0.021068
vrx_slice,max_delays_ns,51.322
vrx_slice,period_ns,11.322
vrx_slice,power_mw,142.549
vrx_slice,setup_slack_ns,0.53335
vrx_slice,synth_cells,15086
vrx_slice,timed_endpoints,23982
vrx_slice,wire_length_um,3.38645e+06
vrx_tile,bench_hop_cycles,5
vrx_tile,cell_area_um2,300555
vrx_tile,core_area_um2,455090
vrx_tile,die_area_um2,470880
vrx_tile,excepted_endpoints,530
vrx_tile,exceptions,11
vrx_tile,hold_slack_ns,0.017938
vrx_tile,max_delays_ns,73.966
vrx_tile,period_ns,11.322
vrx_tile,power_mw,13.2335
vrx_tile,setup_slack_ns,0.09247
vrx_tile,synth_cells,15059
vrx_tile,timed_endpoints,7745
vrx_tile,wire_length_um,983874

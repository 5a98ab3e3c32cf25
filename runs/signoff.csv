name,figure,value
vrx_tile,bench_hop_cycles,5
vrx_tile,cell_area_um2,296611
vrx_tile,core_area_um2,455090
vrx_tile,die_area_um2,470880
vrx_tile,excepted_endpoints,530
vrx_tile,exceptions,11
vrx_tile,hold_slack_ns,0.012317
vrx_tile,max_delays_ns,73.966
vrx_tile,period_ns,11.322
vrx_tile,power_mw,13.2304
vrx_tile,setup_slack_ns,0.068618
vrx_tile,synth_cells,15059
vrx_tile,timed_endpoints,7745
vrx_tile,wire_length_um,980729

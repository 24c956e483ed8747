name,figure,value
tawny_mc,bench_lanes,8
tawny_mc,bench_mb_cycles,186
tawny_mc,cell_area_um2,12867.6
tawny_mc,core_area_um2,28604.9
tawny_mc,die_area_um2,29345.5
tawny_mc,excepted_endpoints,3066
tawny_mc,exceptions,20
tawny_mc,hold_slack_ns,0.005222
tawny_mc,max_delays_ns,0.943
tawny_mc,mb_cycles_at_8_lanes,186
tawny_mc,period_ns,0.943
tawny_mc,power_mw,47.0489
tawny_mc,setup_slack_ns,0.009619
tawny_mc,synth_cells,73177
tawny_mc,timed_endpoints,63678
tawny_mc,wire_length_um,529629

name,figure,value
tawny_mc,bench_lanes,8
tawny_mc,bench_mb_cycles,186
tawny_mc,cell_area_um2,14031
tawny_mc,core_area_um2,28604.9
tawny_mc,die_area_um2,29345.5
tawny_mc,excepted_endpoints,3446
tawny_mc,exceptions,20
tawny_mc,hold_slack_ns,0.004806
tawny_mc,max_delays_ns,0.943
tawny_mc,mb_cycles_at_8_lanes,186
tawny_mc,period_ns,0.943
tawny_mc,power_mw,50.743
tawny_mc,setup_slack_ns,0.003802
tawny_mc,synth_cells,86995
tawny_mc,timed_endpoints,68320
tawny_mc,wire_length_um,559606

name,figure,value
strahan_fsc,bench_frames_held,47
strahan_fsc,bench_lanes,4
strahan_fsc,bench_low_noise_frames_held,47
strahan_fsc,bench_tile_cycles,1026
strahan_fsc,bench_worst_tile_cycles,1026
strahan_fsc,cell_area_um2,5907.61
strahan_fsc,cell_power_mw,12.3935
strahan_fsc,core_area_um2,52717.5
strahan_fsc,die_area_um2,54761
strahan_fsc,excepted_endpoints,568
strahan_fsc,exceptions,29
strahan_fsc,hold_slack_ns,0.008608
strahan_fsc,max_delays_ns,1
strahan_fsc,period_ns,1
strahan_fsc,power_mw,42.8402
strahan_fsc,setup_slack_ns,0.029619
strahan_fsc,synth_cells,38265
strahan_fsc,tile_cycles_at_4_lanes,1026
strahan_fsc,timed_endpoints,45483
strahan_fsc,wire_length_um,546882
strahan_fsc_eco1,bench_frames_held,48
strahan_fsc_eco1,bench_lanes,4
strahan_fsc_eco1,bench_tile_cycles,1026
strahan_fsc_eco1,bench_worst_tile_cycles,1026
strahan_fsc_eco1,cell_area_um2,6063.75
strahan_fsc_eco1,core_area_um2,52717.5
strahan_fsc_eco1,die_area_um2,54761
strahan_fsc_eco1,excepted_endpoints,562
strahan_fsc_eco1,exceptions,29
strahan_fsc_eco1,hold_slack_ns,0.00818
strahan_fsc_eco1,max_delays_ns,1
strahan_fsc_eco1,period_ns,1
strahan_fsc_eco1,power_mw,68.4936
strahan_fsc_eco1,setup_slack_ns,0.047728
strahan_fsc_eco1,synth_cells,36619
strahan_fsc_eco1,tile_cycles_at_4_lanes,1026
strahan_fsc_eco1,timed_endpoints,44724
strahan_fsc_eco1,wire_length_um,551344

name,figure,value
ancud_ce,bench_bist_cycles,2567
ancud_ce,bench_doppler_settle_symbols_0,23
ancud_ce,bench_doppler_settle_symbols_1,27
ancud_ce,bench_slot_cycles,91727
ancud_ce,bench_update_cycles,157
ancud_ce,cell_area_um2,14660.6
ancud_ce,core_area_um2,76545.4
ancud_ce,die_area_um2,79005.4
ancud_ce,excepted_endpoints,120
ancud_ce,exceptions,10
ancud_ce,hold_slack_ns,0.002056
ancud_ce,max_delays_ns,0.941
ancud_ce,period_ns,0.941
ancud_ce,power_mw,88.8986
ancud_ce,setup_slack_ns,0.008864
ancud_ce,synth_cells,92362
ancud_ce,timed_endpoints,73619
ancud_ce,wire_length_um,940896

name,figure,value
kdb,bench_tile_cycles,5438
kdb,cell_area_um2,14452.7
kdb,core_area_um2,57684.5
kdb,die_area_um2,59904.1
kdb,excepted_endpoints,256
kdb,exceptions,10
kdb,hold_slack_ns,0.001455
kdb,max_delays_ns,10.937
kdb,period_ns,0.937
kdb,power_mw,100.412
kdb,setup_slack_ns,0.029893
kdb,standard_cell_power_mw,26.1785
kdb,synth_cells,74529
kdb,timed_endpoints,81020
kdb,wire_length_um,1.11566e+06
kdb-eco_a,bench_tile_cycles,5438
kdb-eco_a,cell_area_um2,14492.5
kdb-eco_a,core_area_um2,57684.5
kdb-eco_a,die_area_um2,59904.1
kdb-eco_a,eco_cells,371
kdb-eco_a,excepted_endpoints,256
kdb-eco_a,exceptions,10
kdb-eco_a,hold_slack_ns,0.001464
kdb-eco_a,max_delays_ns,10.937
kdb-eco_a,period_ns,0.937
kdb-eco_a,power_mw,100.488
kdb-eco_a,setup_slack_ns,0.018051
kdb-eco_a,synth_cells,74464
kdb-eco_a,timed_endpoints,81156
kdb-eco_a,wire_length_um,1.1195e+06
kdb-eco_b,bench_tile_cycles,5438
kdb-eco_b,cell_area_um2,14508.4
kdb-eco_b,core_area_um2,57684.5
kdb-eco_b,die_area_um2,59904.1
kdb-eco_b,eco_cells,237
kdb-eco_b,excepted_endpoints,260
kdb-eco_b,exceptions,10
kdb-eco_b,hold_slack_ns,0.001464
kdb-eco_b,max_delays_ns,10.937
kdb-eco_b,period_ns,0.937
kdb-eco_b,power_mw,100.494
kdb-eco_b,setup_slack_ns,0.018051
kdb-eco_b,synth_cells,74754
kdb-eco_b,timed_endpoints,81168
kdb-eco_b,wire_length_um,1.12283e+06
kdb-eco_c,bench_tile_cycles,5438
kdb-eco_c,cell_area_um2,14508.4
kdb-eco_c,core_area_um2,57684.5
kdb-eco_c,die_area_um2,59904.1
kdb-eco_c,eco_cells,0
kdb-eco_c,excepted_endpoints,260
kdb-eco_c,exceptions,10
kdb-eco_c,hold_slack_ns,0.001462
kdb-eco_c,max_delays_ns,10.937
kdb-eco_c,period_ns,0.937
kdb-eco_c,power_mw,100.495
kdb-eco_c,setup_slack_ns,0.018037
kdb-eco_c,synth_cells,74692
kdb-eco_c,timed_endpoints,81168
kdb-eco_c,wire_length_um,1.12346e+06

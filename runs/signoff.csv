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
kdb-eco_a,cell_area_um2,14503.9
kdb-eco_a,core_area_um2,57684.5
kdb-eco_a,die_area_um2,59904.1
kdb-eco_a,eco_cells,382
kdb-eco_a,excepted_endpoints,256
kdb-eco_a,exceptions,10
kdb-eco_a,hold_slack_ns,0.00144
kdb-eco_a,max_delays_ns,10.937
kdb-eco_a,period_ns,0.937
kdb-eco_a,power_mw,100.487
kdb-eco_a,setup_slack_ns,0.016461
kdb-eco_a,synth_cells,74956
kdb-eco_a,timed_endpoints,81160
kdb-eco_a,wire_length_um,1.11938e+06
kdb-eco_b,bench_tile_cycles,5438
kdb-eco_b,cell_area_um2,14520.3
kdb-eco_b,core_area_um2,57684.5
kdb-eco_b,die_area_um2,59904.1
kdb-eco_b,eco_cells,227
kdb-eco_b,excepted_endpoints,260
kdb-eco_b,exceptions,10
kdb-eco_b,hold_slack_ns,0.00144
kdb-eco_b,max_delays_ns,10.937
kdb-eco_b,period_ns,0.937
kdb-eco_b,power_mw,100.493
kdb-eco_b,setup_slack_ns,0.016461
kdb-eco_b,synth_cells,74394
kdb-eco_b,timed_endpoints,81172
kdb-eco_b,wire_length_um,1.1229e+06
kdb-eco_c,bench_tile_cycles,5438
kdb-eco_c,cell_area_um2,14520.3
kdb-eco_c,core_area_um2,57684.5
kdb-eco_c,die_area_um2,59904.1
kdb-eco_c,eco_cells,0
kdb-eco_c,excepted_endpoints,260
kdb-eco_c,exceptions,10
kdb-eco_c,hold_slack_ns,0.001438
kdb-eco_c,max_delays_ns,10.937
kdb-eco_c,period_ns,0.937
kdb-eco_c,power_mw,100.494
kdb-eco_c,setup_slack_ns,0.016383
kdb-eco_c,synth_cells,75078
kdb-eco_c,timed_endpoints,81172
kdb-eco_c,wire_length_um,1.12353e+06

name,figure,value
kdb,bench_tile_cycles,5438
kdb,cell_area_um2,14545.4
kdb,core_area_um2,57684.5
kdb,die_area_um2,59904.1
kdb,excepted_endpoints,256
kdb,exceptions,10
kdb,hold_slack_ns,0.001086
kdb,max_delays_ns,10.937
kdb,period_ns,0.937
kdb,power_mw,101.028
kdb,setup_slack_ns,0.058126
kdb,standard_cell_power_mw,26.8026
kdb,synth_cells,74489
kdb,timed_endpoints,80922
kdb,wire_length_um,1.11083e+06
kdb-eco_a,bench_tile_cycles,5438
kdb-eco_a,cell_area_um2,14548.3
kdb-eco_a,core_area_um2,57684.5
kdb-eco_a,die_area_um2,59904.1
kdb-eco_a,eco_cells,116
kdb-eco_a,excepted_endpoints,256
kdb-eco_a,exceptions,10
kdb-eco_a,hold_slack_ns,0.00194
kdb-eco_a,max_delays_ns,10.937
kdb-eco_a,period_ns,0.937
kdb-eco_a,power_mw,101.031
kdb-eco_a,setup_slack_ns,0.027607
kdb-eco_a,synth_cells,74505
kdb-eco_a,timed_endpoints,80926
kdb-eco_a,wire_length_um,1.11132e+06
kdb-eco_b,bench_tile_cycles,5438
kdb-eco_b,cell_area_um2,14570.2
kdb-eco_b,core_area_um2,57684.5
kdb-eco_b,die_area_um2,59904.1
kdb-eco_b,eco_cells,232
kdb-eco_b,excepted_endpoints,260
kdb-eco_b,exceptions,10
kdb-eco_b,hold_slack_ns,0.001867
kdb-eco_b,max_delays_ns,10.937
kdb-eco_b,period_ns,0.937
kdb-eco_b,power_mw,101.038
kdb-eco_b,setup_slack_ns,0.027293
kdb-eco_b,synth_cells,74156
kdb-eco_b,timed_endpoints,80938
kdb-eco_b,wire_length_um,1.11474e+06
kdb-eco_c,bench_tile_cycles,5438
kdb-eco_c,cell_area_um2,14570.2
kdb-eco_c,core_area_um2,57684.5
kdb-eco_c,die_area_um2,59904.1
kdb-eco_c,eco_cells,0
kdb-eco_c,excepted_endpoints,260
kdb-eco_c,exceptions,10
kdb-eco_c,hold_slack_ns,0.000711
kdb-eco_c,max_delays_ns,10.937
kdb-eco_c,period_ns,0.937
kdb-eco_c,power_mw,101.039
kdb-eco_c,setup_slack_ns,0.02729
kdb-eco_c,synth_cells,74636
kdb-eco_c,timed_endpoints,81036
kdb-eco_c,wire_length_um,1.11917e+06

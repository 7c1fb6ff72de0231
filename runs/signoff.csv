name,figure,value
kdb,bench_tile_cycles,5438
kdb,cell_area_um2,15946.9
kdb,core_area_um2,57684.5
kdb,die_area_um2,59904.1
kdb,excepted_endpoints,256
kdb,exceptions,10
kdb,hold_slack_ns,0.00689
kdb,max_delays_ns,10.937
kdb,period_ns,0.937
kdb,power_mw,107.912
kdb,setup_slack_ns,0.019596
kdb,synth_cells,86806
kdb,timed_endpoints,80092
kdb,wire_length_um,1.2059e+06
kdb-eco_a,bench_tile_cycles,5438
kdb-eco_a,cell_area_um2,15959.1
kdb-eco_a,core_area_um2,57684.5
kdb-eco_a,die_area_um2,59904.1
kdb-eco_a,eco_cells,237
kdb-eco_a,excepted_endpoints,256
kdb-eco_a,exceptions,10
kdb-eco_a,hold_slack_ns,0.006889
kdb-eco_a,max_delays_ns,10.937
kdb-eco_a,period_ns,0.937
kdb-eco_a,power_mw,107.919
kdb-eco_a,setup_slack_ns,0.020884
kdb-eco_a,synth_cells,87480
kdb-eco_a,timed_endpoints,80096
kdb-eco_a,wire_length_um,1.20711e+06
kdb-eco_b,bench_tile_cycles,5438
kdb-eco_b,cell_area_um2,15986.3
kdb-eco_b,core_area_um2,57684.5
kdb-eco_b,die_area_um2,59904.1
kdb-eco_b,eco_cells,280
kdb-eco_b,excepted_endpoints,260
kdb-eco_b,exceptions,10
kdb-eco_b,hold_slack_ns,0.006889
kdb-eco_b,max_delays_ns,10.937
kdb-eco_b,period_ns,0.937
kdb-eco_b,power_mw,107.927
kdb-eco_b,setup_slack_ns,0.019904
kdb-eco_b,synth_cells,87604
kdb-eco_b,timed_endpoints,80108
kdb-eco_b,wire_length_um,1.21246e+06

# Routing

set input_stage cts
set timing_corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/routed.tcl

set block [ord::get_db_block]
set result_dir $build_dir/route
file mkdir $result_dir
set start [clock seconds]

proc elapsed {} {
  return [format "%d s" [expr {[clock seconds] - $::start}]]
}

# Route settings
# Detailed routing starts only from a global route without overflow whose setup misses by at most
# 2% of the period. The time limit stops a detailed route that does not converge. The tree stage
# has already padded hold to 5 ps on placement estimates, so this stage keeps 2 ps.
set hold_margin 2
set slew_margin 10
set setup_limit -19.0
set hold_limit -2.0
set route_time_limit 7200

set_propagated_clock [all_clocks]

proc write_stage {name} {
  write_db $::result_dir/$name.odb
  write_def $::result_dir/$name.def
  puts "route: wrote $::result_dir/$name.odb and $name.def after [elapsed]"
}

# Set the global routing capacity
# A quarter of each layer's tracks is kept for pin access and the detailed router's detours.
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally
# Overflow ends the stage here, with the crowded places in the congestion report.
if {[catch {global_route -guide_file $result_dir/kdb.guide \
    -congestion_report_file $result_dir/kdb_congestion.rpt} message]} {
  puts "ERROR: global route failed: $message"
  puts "ERROR: crowded places are in $result_dir/kdb_congestion.rpt"
  exit 1
}
puts "route: global route without overflow"
estimate_parasitics -global_routing
report_corners "route: global route"
puts "route: global route done after [elapsed]"

# Repair on the global routes
# The functional constraints hold scan_en by case analysis, which hides the slew of its buffer tree
# from the timer. Sign-off judges that slew all the same, so the case is lifted for the design
# repair, which keeps a margin for the detailed routes.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

# Pad hold only at endpoints that miss the margin
# Left to itself the repair also pads endpoints that already meet it, and took 1,953 cells for 12
# endpoints that missed by under 0.1 ps. The build passes the options that prevent that.
repair_hold -hold_margin $hold_margin {*}$::env(ROUTE_HOLD_OPTIONS)
detailed_placement
check_placement
global_route -end_incremental
puts "route: repaired on the global routes after [elapsed]"

# Judge the global route
estimate_parasitics -global_routing
set report_file $result_dir/kdb_global_report.txt
file delete $report_file
report_corners "route: repaired global route" $report_file
tee -file $report_file -append [list report_clock_skew -digits 1]
tee -file $report_file -append [list report_checks -path_delay max -scenes SS -group_path_count 5 -format end -digits 1]
tee -file $report_file -append [list report_checks -path_delay min -scenes FF -group_path_count 5 -format end -digits 1]
tee -file $report_file -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
write_stage kdb_global
set setup_slack [worst SS max]
set hold_slack [worst FF min]
if {$setup_slack < $setup_limit || $hold_slack < $hold_limit} {
  puts [format "ERROR: global route misses by %.1f ps setup and %.1f ps hold, beyond %.1f and %.1f ps" \
    $setup_slack $hold_slack $setup_limit $hold_limit]
  exit 1
}

# Route in detail on M2 to M7
# M8 and M9 carry only the power mesh.
detailed_route -output_drc $result_dir/kdb_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit $route_time_limit -verbose 1
puts "route: detailed route done after [elapsed]"

# Count the markers left by the router
set markers [count_markers $result_dir/kdb_drc.rpt]
puts "route: $markers router markers left"

# Check antennas
# The kit has no antenna rules, so this finds nothing unless the technology LEF changes.
set antennas [check_antennas -report_file $result_dir/kdb_antenna.rpt]
puts "route: $antennas antenna violations"

# Write the routed design before extraction, which drops the router's patches
write_stage kdb
write_verilog $result_dir/kdb.v

# Report timing on extracted parasitics
extract_routed
set report_file $result_dir/kdb_route_report.txt
file delete $report_file
report_corners "route: extracted" $report_file
tee -file $report_file -append [list report_clock_skew -digits 1]
tee -file $report_file -append [list report_port_registers {s_axis_* m_axis_*} 30.0]
tee -file $report_file -append [list report_inserted_cells]
tee -file $report_file -append [list report_checks -path_delay max -scenes SS -group_path_count 5 -format end -digits 1]
tee -file $report_file -append [list report_checks -path_delay min -scenes FF -group_path_count 5 -format end -digits 1]
tee -file $report_file -append [list report_checks -path_delay max -scenes SS -fields {fanout cap slew} -digits 1]
tee -file $report_file -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]

# Report slew on the scan enable tree
unset_case_analysis [get_ports scan_en]
tee -file $report_file -append [list report_check_types -max_slew -violators]
set_case_analysis 0 [get_ports scan_en]

# Write the figures
set figures [open $result_dir/kdb_route.txt w]
puts $figures "router_markers $markers"
puts $figures "antenna_violations $antennas"
puts $figures [format "setup_slack_ss_ps %.1f" [worst SS max]]
puts $figures [format "hold_slack_ff_ps %.1f" [worst FF min]]
close $figures
puts "route: reports written to $report_file after [elapsed]"
if {$markers > 0} {
  puts "ERROR: $markers router markers remain"
  exit 1
}

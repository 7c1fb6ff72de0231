# Post-route fix

set input_stage route
set timing_corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/routed.tcl

set block [ord::get_db_block]
set result_dir $build_dir/fix
file mkdir $result_dir
set start [clock seconds]

proc elapsed {} {
  return [format "%d s" [expr {[clock seconds] - $::start}]]
}

# Fix settings
set route_time_limit 3600

set_propagated_clock [all_clocks]

# Time the routed design on its extracted wires
extract_routed
report_corners "fix: routed"
set setup_slack [worst SS max]
set hold_slack [worst FF min]
set slew_misses [sta::max_slew_violation_count]

# Repair what the routing left
# The router's detours can cost a few ps after the global-route repair. Only a miss is repaired, so
# a clean routed design passes through unchanged.
set markers 0
if {$setup_slack < 0.0 || $hold_slack < 0.0 || $slew_misses > 0} {
  puts [format "fix: repairing %.1f ps setup, %.1f ps hold and %d slew misses" $setup_slack $hold_slack \
    $slew_misses]
  set markers [repair_routed $result_dir $route_time_limit]
  puts "fix: repaired and routed after [elapsed], $markers router markers left"
  extract_routed
  report_corners "fix: repaired"
  puts "fix: [sta::max_slew_violation_count] slew misses left"
} else {
  puts "fix: nothing to repair"
}
if {$markers > 0} {
  puts "ERROR: $markers router markers remain"
  exit 1
}

# Write the fixed design
write_db $result_dir/kdb.odb
write_def $result_dir/kdb.def
write_verilog $result_dir/kdb.v
set figures [open $result_dir/kdb_fix.txt w]
puts $figures [format "setup_slack_ss_ps %.1f" [worst SS max]]
puts $figures [format "hold_slack_ff_ps %.1f" [worst FF min]]
close $figures
puts "fix: wrote $result_dir after [elapsed]"

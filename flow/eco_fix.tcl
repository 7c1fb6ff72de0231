# Post-route fix of an ECO in all layers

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

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# Fix settings
set route_time_limit 3600

set_propagated_clock [all_clocks]

# Read the cells that the ECO added
set handle [open $build_dir/route/eco_cells.txt]
set added {}
foreach name [split [string trim [read $handle]] "\n"] {
  dict set added $name 1
}
close $handle
if {[dict size $added] == 0} {
  fail "no added cells listed in $build_dir/route/eco_cells.txt"
}

# Time the routed design on its extracted wires
extract_routed
report_corners "eco fix: routed"
set setup_slack [worst SS max]
set hold_slack [worst FF min]
set slew_misses [sta::max_slew_violation_count]

# Repair what the edit left
# Every cell of the revision before the ECO is held while the repair runs, so that the repair sizes
# and buffers only the ECO's own cells and the count of changed cells takes no resized base cell.
# A miss that only a base cell could mend stays, and the slack figures show it.
set markers 0
if {$setup_slack < 0.0 || $hold_slack < 0.0 || $slew_misses > 0} {
  puts [format "eco fix: repairing %.1f ps setup, %.1f ps hold and %d slew misses, %d added cells free" \
    $setup_slack $hold_slack $slew_misses [dict size $added]]
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $added [plain_name [$inst getName]]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set markers [repair_routed $result_dir $route_time_limit]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  puts "eco fix: repaired and routed after [elapsed], $markers router markers left"
  extract_routed
  report_corners "eco fix: repaired"
  puts "eco fix: [sta::max_slew_violation_count] slew misses left"
} else {
  puts "eco fix: nothing to repair"
}
if {$markers > 0} {
  fail "$markers router markers remain"
}

# Write the fixed design
write_db $result_dir/kdb.odb
write_def $result_dir/kdb.def
write_verilog $result_dir/kdb.v
set figures [open $result_dir/kdb_fix.txt w]
puts $figures [format "setup_slack_ss_ps %.1f" [worst SS max]]
puts $figures [format "hold_slack_ff_ps %.1f" [worst FF min]]
close $figures
puts "eco fix: wrote $result_dir after [elapsed]"

# Routed database work

# Worst slack of a scene in ps
proc worst {scene side} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
}

# Extract the routed wires and time both corners
proc extract_routed {} {
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
}

# Count the markers of a router report
proc count_markers {file} {
  if {![file exists $file]} {
    puts "ERROR: no marker report $file"
    exit 1
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Hold every placed cell in place
# Returns the cells that were locked, so that they can be released after legalization.
proc lock_placed_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc release_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Repair timing on the routed database and route the changes
# Slew is repaired first where a pin misses its limit, as where an ECO drives a wide net from a new
# gate. Only a side that misses is repaired. Hold is repaired to zero slack with a margin just under zero,
# since any margin above it pads hundreds of endpoints that already meet. Cells that were placed
# before the repair stay where they are: new and resized cells are legalized around them. Nets whose
# pins moved lose their wires and are routed again by the incremental global route and the detailed
# router.
proc repair_routed {result_dir route_time_limit} {
  global_route -start_incremental
  if {[sta::max_slew_violation_count] > 0} {
    repair_design
  }
  if {[worst SS max] < 0.0} {
    repair_timing -setup
  }
  if {[worst FF min] < 0.0} {
    repair_hold -hold_margin -0.01
  }
  set locked [lock_placed_cells]
  detailed_placement
  release_cells $locked
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $result_dir/kdb_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_time_limit $route_time_limit -verbose 1
  return [count_markers $result_dir/kdb_drc.rpt]
}

# Placement

set input_stage floorplan
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set result_dir $build_dir/place
file mkdir $result_dir
set start [clock seconds]

proc elapsed {} {
  return [format "%d s" [expr {[clock seconds] - $::start}]]
}

# Place globally
# The cells fill about 40% of the free rows. A density of 0.6 keeps related logic together, and
# routability-driven spreading keeps the crossbar wires routable. Timing weights the nets but keeps
# none of the placer's own buffering, which it does at an overflow of 0.3 to 0.5 and which made
# nearly all of the 11,714 setup buffers of release 1.0. Repair below works on the settled places.
global_placement -timing_driven -routability_driven -density 0.6 -keep_resize_below_overflow 0
puts "place: global placement done after [elapsed]"

# Place the spare clusters
# They go in once the logic has its places, so that the grid over each region stands among it, and
# ahead of the stitch, which takes their flip-flops into the chains.
source $flow_dir/spares.tcl
place_spare_clusters
puts "place: spare clusters placed after [elapsed]"

# Stitch the scan chains by location and gate their outputs
scan_stitch
puts "place: scan stitched after [elapsed]"

# Buffer the ports
# Each switching port meets a buffer before any logic. The clocks get their trees later, and scan_en,
# held by case analysis, gets its buffer tree from the repair below.
estimate_parasitics -placement
buffer_ports
puts "place: ports buffered after [elapsed]"

# Repair slew, capacitance and fanout
# scan_en is held low by case analysis in the functional constraints, so its net needs -case_ports
# to get a buffer tree.
estimate_parasitics -placement
repair_design -case_ports
puts "place: design repaired after [elapsed]"

# Legalize
# The legalizer treats a capped area as fully blocked and would empty the channels, so the caps,
# which have done their work in global placement, are removed first.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
check_placement
puts "place: legalized after [elapsed]"

# Check the netlist against the flow's gates
scan_verify
check_supplies
check_endpoints

# Report timing and area at the slow corner
estimate_parasitics -placement
set report_file $result_dir/kdb_place_report.txt
tee -file $report_file [list report_design_area]
tee -file $report_file -append [list report_wns -digits 1]
tee -file $report_file -append [list report_tns -digits 1]
tee -file $report_file -append [list report_worst_slack -min -digits 1]
tee -file $report_file -append [list report_checks -path_delay max -group_path_count 5 -format end -digits 1]
tee -file $report_file -append [list report_checks -path_delay max -fields {fanout cap slew} -digits 1]
tee -file $report_file -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
puts "place: reports written to $report_file"

# Write the placed design
write_db $result_dir/kdb.odb
write_def $result_dir/kdb.def
write_verilog $result_dir/kdb.v
exec python3 $project_dir/scripts/picture.py $result_dir/kdb.def $result_dir/kdb.png >@ stdout
puts "place: wrote $result_dir after [elapsed]"

# Hand-off views

set view_corner $::env(VIEW_CORNER)
set result_dir [file normalize $::env(BUILD_DIR)]/views
file mkdir $result_dir

# Take the port drivers out of the constraints
# The top gives its own drivers, and a driving cell here would be counted into every arc of the
# timing model. The copy sits beside the original, since the constraints source files by path.
set sdc_source [file normalize $::env(FUNC_SDC)]
set handle [open $sdc_source]
set sdc_text [read $handle]
close $handle
set sdc_copy [file rootname $sdc_source]_views_$view_corner.sdc
set handle [open $sdc_copy w]
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $handle $line
  }
}
close $handle
set ::env(FUNC_SDC) $sdc_copy

# Read the design at one corner
# The timing model is written in a session of one corner, since with several loaded the fast view
# takes the slow clock-to-output.
set timing_corners [list $view_corner]
set input_stage final
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/routed.tcl
file delete $sdc_copy
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
extract_routed
write_timing_model -library_name kdb_$view_corner $result_dir/kdb_$view_corner.lib
puts "views: wrote $result_dir/kdb_$view_corner.lib"

# Write the corner-free views once, with the slow corner
if {$view_corner == "SS"} {
  write_spef $result_dir/kdb.spef
  write_sdc $result_dir/kdb.sdc
  write_abstract_lef $result_dir/kdb.lef
  write_verilog $result_dir/kdb.v
  file copy -force $build_dir/final/kdb.gds $result_dir/kdb.gds

  # Write the pin order, edge by edge
  # Pins run west to east on the north and south edges and south to north on the east and west edges.
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
        [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
      set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
      set along [expr {$edge in {north south} ? $x : $y}]
      lappend pins [list $edge $along [$bterm getName] $x $y]
    }
  }
  set out [open $result_dir/kdb_pin_order.txt w]
  puts $out "# edge position name x_um y_um"
  foreach edge {north east south west} {
    set position 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge along name x y
      puts $out [format "%s %d %s %.3f %.3f" $edge $position $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr position
    }
  }
  close $out
  puts "views: wrote the SPEF, SDC, LEF, netlist, GDS and pin order to $result_dir"
}

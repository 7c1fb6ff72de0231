# Floorplan

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set result_dir $build_dir/floorplan
file mkdir $result_dir

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Check the synthesized constraints
check_endpoints

# Measure the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the core
# The outline is frozen at RTL freeze. It was sized for a starting utilization of 46% of the
# synthesized cells and macros, twice as wide as high, in whole rows and ten sites a row.
set site_width 0.054
set row_height 0.270
set core_rows 629
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {2 * $core_height}]

# Keep the die margin a multiple of 2.16 um, the common step of the rows and of the M4 tracks,
# so that macros flush with the core's south edge lie on both.
set die_margin 2.16
set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $die_margin}]
set die_y1 [expr {$core_y1 + $die_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: core %.3f x %.3f um, %d rows, utilization %.1f%%" $core_width $core_height \
  $core_rows [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the routing tracks
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the macros by master and name
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] == $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "ERROR: [llength $found] instances of $master_name match $pattern"
    exit 1
  }
  return [lindex $found 0]
}

foreach k {0 1 2 3} {
  set bank_a($k) [find_macro fakeram_256x128 "*u_bank_a$k*"]
  set bank_b($k) [find_macro fakeram_256x128 "*u_bank_b$k*"]
}
set bounds_table [find_macro fakeram_256x128 *u_bounds_table*]
set node_table [find_macro fakeram_256x64 *u_node_table*]
set leaf_table [find_macro fakeram7_256x32 *u_leaf_table*]

# Lay out the macro row
# Five facing pairs stand flush with the core's south edge. The west macro of each pair is mirrored,
# so both pin edges face the pair's channel. The channel holds the SRAM input registers and about
# five hold buffers on each of a pair's 2 x 138 inputs, some 200 um2, under half its rows, and
# leaves room for the pins' M3 and M5 runs to the logic above.
set channel_width 13.5
set back_gap 3.24
set macro_halo 1.08
set pairs [list \
  [list $bank_a(0) $bank_b(0)] \
  [list $bank_a(1) $bank_b(1)] \
  [list $bounds_table [list $leaf_table $node_table]] \
  [list $bank_a(2) $bank_b(2)] \
  [list $bank_a(3) $bank_b(3)]]

proc master_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc master_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

proc snap_to_site {x} {
  set sites [expr {ceil(($x - $::core_x0) / $::site_width - 1e-6)}]
  return [expr {$::core_x0 + $sites * $::site_width}]
}

# Stack the node table over the leaf table on the next 2.16 um step, which is on the rows and M4 tracks.
set stack_step 2.16
set row_width [expr {4 * $back_gap}]
foreach pair $pairs {
  lassign $pair west east
  set row_width [expr {$row_width + [master_width $west] + $channel_width + [master_width [lindex $east end]]}]
}
if {$row_width > $core_width} {
  puts [format "ERROR: the macro row needs %.2f um, the core is %.2f um wide" $row_width $core_width]
  exit 1
}

set x [snap_to_site [expr {$core_x0 + ($core_width - $row_width) / 2.0}]]
set channels {}
set back_gaps {}
set stack_box {}
foreach pair $pairs {
  lassign $pair west east
  place_macro -macro_name [$west getName] -location [list $x $core_y0] -orientation MY
  set channel_x0 [expr {$x + [master_width $west]}]
  set x [snap_to_site [expr {$channel_x0 + $channel_width}]]
  lappend channels [list $channel_x0 $core_y0 $x [expr {$core_y0 + [master_height $west]}]]

  set y $core_y0
  foreach inst $east {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set top [expr {$y + [master_height $inst]}]
    set y [expr {$y + ceil([master_height $inst] / $stack_step) * $stack_step}]
  }
  set east_x0 $x
  set x [expr {$x + [master_width [lindex $east end]]}]
  set gap_x1 [snap_to_site [expr {$x + $back_gap}]]
  lappend back_gaps [list $x $core_y0 $gap_x1 [expr {$core_y0 + [master_height $west]}]]
  if {[llength $east] > 1} {
    set stack_box [list $east_x0 $core_y0 $gap_x1 $top]
  }
  set x $gap_x1
}
set back_gaps [lrange $back_gaps 0 end-1]

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Block the backs between pairs, and the pocket beside the leaf table under the node table
set hard_boxes [concat $back_gaps [list $stack_box]]
foreach box $hard_boxes {
  create_blockage -region $box
}

# Place the pins
# The pins stand where the outline froze them with the RTL, so that the block keeps its place in the
# chip: both streams in the band north of the macros, the input stream on the west edge and the
# result stream on the east, APB, scan, clocks and resets on the north edge with the clocks at its
# middle. The committed pin order gives each pin's centre and layer, and sign-off checks that the
# finished layout writes the same order again.
set pin_order_file $project_dir/doc/kdb_pin_order.txt
set pin_sizes {M4 {0.084 0.024} M5 {0.024 0.084}}
set placed_pins 0
set handle [open $pin_order_file]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 6 || ![dict exists $pin_sizes [lindex $line 5]]} {
    puts "ERROR: unread line in $pin_order_file: $line"
    exit 1
  }
  lassign $line edge position name x y layer
  if {[$block findBTerm $name] == "NULL"} {
    puts "ERROR: $pin_order_file names $name, which is no port"
    exit 1
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [dict get $pin_sizes $layer]
  incr placed_pins
}
close $handle
if {$placed_pins != [llength [$block getBTerms]]} {
  puts "ERROR: $placed_pins pins placed of [llength [$block getBTerms]] ports"
  exit 1
}
puts "floorplan: $placed_pins pins placed from $pin_order_file"
write_pin_placement $result_dir/kdb_pins.tcl

# Swap in the scan flip-flops
scan_swap

# Place taps
# A tap every 25 um along each row leaves no cell more than 12.5 um from one, inside the kit's 30 um.
# Row pieces under 2.16 um, such as those between macro backs, are dropped.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width 2.16

# Remove the rows left under the hard blockages, with their taps
proc inside {box x0 y0 x1 y1} {
  lassign $box box_x0 box_y0 box_x1 box_y1
  return [expr {[microns $x0] >= $box_x0 - 1e-3 && [microns $y0] >= $box_y0 - 1e-3 &&
                [microns $x1] <= $box_x1 + 1e-3 && [microns $y1] <= $box_y1 + 1e-3}]
}

set dropped_rows 0
foreach box $hard_boxes {
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[inside $box [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]} {
      odb::dbRow_destroy $row
      incr dropped_rows
    }
  }
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[string match TAPCELL* [[$inst getMaster] getName]] &&
        [inside $box [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]} {
      odb::dbInst_destroy $inst
    }
  }
}
puts "floorplan: dropped $dropped_rows rows under hard blockages"

# Cap the channels' density
# The placer would fill the channels and crowd their mouths. Capping them at 50% keeps room for the
# hold buffers that timing repair adds there later. The endcaps at the rows' ends stay outside the cap.
set endcap_margin [expr {$macro_halo + 2 * $site_width + 0.108}]
foreach box $channels {
  lassign $box x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 + $endcap_margin}] $y0 [expr {$x1 - $endcap_margin}] $y1] -max_density 50
}

# Check each row's tap reach
# Taps in the same row alone must be within the kit's 30 um of every site, which short rows beside
# macros are the most likely to miss.
set tap_limit 30.0
set tap_failures 0
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set taps [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}]
  set reach 0
  set x [$box xMin]
  foreach tap [lsort -integer -index 0 $taps] {
    lassign $tap tap_x0 tap_x1
    if {$tap_x0 < [$box xMin] || $tap_x1 > [$box xMax]} {
      continue
    }
    set gap [expr {$tap_x0 - $x}]
    set reach [expr {max($reach, $x == [$box xMin] ? $gap : $gap / 2)}]
    set x $tap_x1
  }
  set reach [expr {max($reach, [$box xMax] - $x)}]
  if {$x == [$box xMin] || [microns $reach] > $tap_limit} {
    puts [format "ERROR: row %s reaches %.2f um from a tap" [$row getName] [microns $reach]]
    incr tap_failures
  }
}
if {$tap_failures > 0} {
  puts "ERROR: $tap_failures rows break the tap rule"
  exit 1
}

# Build the power grid
source $flow_dir/pdn.tcl

# Check the macros
# Each must lie inside the core, on the site grid in x, on the 2.16 um step in y and apart from the others.
set macro_failures 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core_box [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set step_dbu [expr {round($stack_step * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    puts "ERROR: macro $name lies outside the core"
    incr macro_failures
  }
  if {([$box xMin] - [$core_box xMin]) % $site_dbu != 0 || [$box yMin] % $step_dbu != 0} {
    puts "ERROR: macro $name is off the site grid or the M4 tracks"
    incr macro_failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other != $inst &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "ERROR: macro $name overlaps [$other getName]"
      incr macro_failures
    }
  }
}
if {$macro_failures > 0} {
  puts "ERROR: $macro_failures macro faults"
  exit 1
}
puts "floorplan: [llength $macros] macros legal"

# Write the floorplan
write_db $result_dir/kdb.odb
write_def $result_dir/kdb.def
set figures [open $result_dir/kdb_floorplan.txt w]
puts $figures [format "cell_area_um2 %.3f" $cell_area]
puts $figures [format "macro_area_um2 %.3f" $macro_area]
puts $figures [format "core_width_um %.3f" $core_width]
puts $figures [format "core_height_um %.3f" $core_height]
puts $figures [format "starting_utilization %.2f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $figures
puts "floorplan: wrote $result_dir"

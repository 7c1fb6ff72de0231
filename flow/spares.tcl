# Spare cells

# Cluster mix, in two rows of cells
# Each entry is a kind, its cell and the row of the cluster that it stands in. The kinds follow what
# a late fix needs most: a flip-flop with its feedback gates, buffers and a delay cell for hold, and
# the simple gates that the netlist uses most. Clusters at the ends of the macro row get no
# flip-flop.
set spare_mix {
  flop     SDFHx1_ASAP7_75t_R  0
  buffer   BUFx2_ASAP7_75t_R   0
  buffer   BUFx2_ASAP7_75t_R   0
  delay    HB1xp67_ASAP7_75t_R 0
  xor      XOR2x1_ASAP7_75t_R  0
  tiehi    TIEHIx1_ASAP7_75t_R 0
  tielo    TIELOx1_ASAP7_75t_R 0
  inverter INVx1_ASAP7_75t_R   1
  inverter INVx1_ASAP7_75t_R   1
  inverter INVx1_ASAP7_75t_R   1
  inverter INVx1_ASAP7_75t_R   1
  nand     NAND2x1_ASAP7_75t_R 1
  nand     NAND2x1_ASAP7_75t_R 1
  nand     NAND2x1_ASAP7_75t_R 1
  nor      NOR2x1_ASAP7_75t_R  1
  nor      NOR2x1_ASAP7_75t_R  1
  nor      NOR2x1_ASAP7_75t_R  1
  aoi      AOI22x1_ASAP7_75t_R 1
  oai      OAI22x1_ASAP7_75t_R 1
  ao       AO22x1_ASAP7_75t_R  1
}

# Inputs tied high
# NAND and AND-OR inputs are tied high and the rest low, which leaves every gate in a defined state
# and puts each tie cell in use.
set spare_tied_high {nand aoi oai ao}

# Distance rule
# Every cell must lie within 30 um (Manhattan) of a cluster. Grid points are chosen for 28 um, which
# leaves 2 um for the cluster's own width and for legalization.
set spare_reach 28.0

# Pick the smallest grid of a region that meets the reach
# With columns of width w and rows of height h, the farthest point of a grid cell lies w/2 + h/2 from
# its centre.
proc spare_grid {x0 y0 x1 y1 reach} {
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set columns 1} {$columns <= 64} {incr columns} {
    set half_column [expr {$width / (2.0 * $columns)}]
    if {$half_column >= $reach} {
      continue
    }
    set rows [expr {max(1, int(ceil($height / (2.0 * ($reach - $half_column)))))}]
    if {$best == {} || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows]
    }
  }
  lassign $best columns rows
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + ($column + 0.5) * $width / $columns}] \
        [expr {$y0 + ($row + 0.5) * $height / $rows}]]
    }
  }
  return $points
}

# Find the regions where standard cells are placed
# The band is the full-width rows above the macro row, down to the first row over the tallest macro.
# Rows below that are grouped by their extent: those west and east of every macro are the end strips,
# and the rest are the channels, numbered west to east.
proc spare_regions {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set macro_x0 {}
  set macro_x1 {}
  set macro_top {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set macro_x0 [expr {$macro_x0 == {} ? [$box xMin] : min($macro_x0, [$box xMin])}]
    set macro_x1 [expr {$macro_x1 == {} ? [$box xMax] : max($macro_x1, [$box xMax])}]
    set macro_top [expr {$macro_top == {} ? [$box yMax] : max($macro_top, [$box yMax])}]
  }
  if {$macro_top == {}} {
    puts "ERROR: no macros found for the spare regions"
    exit 1
  }

  set band_y0 {}
  set groups {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $macro_top} {
      set band_y0 [expr {$band_y0 == {} ? [$box yMin] : min($band_y0, [$box yMin])}]
      continue
    }
    set key [list [$box xMin] [$box xMax]]
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] y0 y1
      dict set groups $key [list [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set groups $key [list [$box yMin] [$box yMax]]
    }
  }
  if {$band_y0 == {}} {
    puts "ERROR: no rows above the macro row"
    exit 1
  }

  set regions [list [list band 1 [$core xMin] $band_y0 [$core xMax] [$core yMax]]]
  set channel 0
  foreach key [lsort -integer -index 0 [dict keys $groups]] {
    lassign $key x0 x1
    lassign [dict get $groups $key] y0 y1
    if {$x1 <= $macro_x0} {
      lappend regions [list west 0 $x0 $y0 $x1 $y1]
    } elseif {$x0 >= $macro_x1} {
      lappend regions [list east 0 $x0 $y0 $x1 $y1]
    } else {
      incr channel
      lappend regions [list channel$channel 1 $x0 $y0 $x1 $y1]
    }
  }
  set result {}
  foreach region $regions {
    lassign $region name flops x0 y0 x1 y1
    lappend result [list $name $flops [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] \
      [expr {$y1 / $dbu}]]
  }
  return $result
}

# Find the row nearest a height
proc spare_row {y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target [expr {round($y * $dbu)}]
  set best {}
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {$best == {} || abs($row_y - $target) < abs($best - $target)} {
      set best $row_y
    }
  }
  return $best
}

# Place the spare clusters
# Each cluster stands on two rows around its grid point. Its flip-flop's clock joins clk before the
# clock tree, so that the tree gives it an ungated leaf, and its scan pins are left to the stitch. The
# gates and ties are dont_touch, so that no repair resizes, buffers or removes them. The flip-flops
# are not, because the tree builder must move their clock pins to the leaves.
proc place_spare_clusters {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm clk] getNet]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable == "NULL"} {
    puts "ERROR: no scan_en net"
    exit 1
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set clusters 0
  set cells 0
  foreach region [spare_regions] {
    lassign $region name with_flop x0 y0 x1 y1
    set points [spare_grid $x0 $y0 $x1 $y1 $::spare_reach]
    puts [format "spares: %-9s %6.1f x %5.1f um, %2d clusters" $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
      [llength $points]]
    set index 0
    foreach point $points {
      lassign $point x y
      set prefix [format "spare_%s_%02d" $name $index]
      incr index
      incr clusters

      # Create the cells and their tie nets
      set insts {}
      set counts {}
      foreach {kind master_name row} $::spare_mix {
        if {$kind == "flop" && !$with_flop} {
          continue
        }
        set master [$db findMaster $master_name]
        if {$master == "NULL"} {
          puts "ERROR: no master $master_name"
          exit 1
        }
        dict incr counts $kind
        set inst [odb::dbInst_create $block $master "${prefix}_$kind[dict get $counts $kind]"]
        lappend insts [list $kind $inst $row]
        incr cells
      }
      set ties {}
      foreach entry $insts {
        lassign $entry kind inst row
        if {$kind in {tiehi tielo}} {
          set net [odb::dbNet_create $block "${prefix}_$kind"]
          [$inst findITerm [expr {$kind == "tiehi" ? "H" : "L"}]] connect $net
          dict set ties $kind $net
        }
      }

      # Tie the inputs and hang the flip-flop on the clock
      foreach entry $insts {
        lassign $entry kind inst row
        if {$kind in {tiehi tielo}} {
          continue
        }
        if {$kind == "flop"} {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm D] connect [dict get $ties tielo]
          continue
        }
        set tie [dict get $ties [expr {$kind in $::spare_tied_high ? "tiehi" : "tielo"}]]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
      }

      # Keep the gates, ties and tie nets as they are
      foreach entry $insts {
        lassign $entry kind inst row
        if {$kind != "flop"} {
          $inst setDoNotTouch 1
        }
      }
      dict for {kind net} $ties {
        $net setDoNotTouch 1
      }

      # Set the cells side by side on two rows, centred on the grid point
      set base_y [spare_row [expr {$y - $row_height / (2.0 * $dbu)}]]
      foreach row {0 1} {
        set width 0
        foreach entry $insts {
          if {[lindex $entry 2] == $row} {
            incr width [[[lindex $entry 1] getMaster] getWidth]
          }
        }
        set cell_x [expr {round($x * $dbu) - $width / 2}]
        foreach entry $insts {
          lassign $entry kind inst cell_row
          if {$cell_row != $row} {
            continue
          }
          $inst setLocation $cell_x [expr {$base_y + $row * $row_height}]
          $inst setPlacementStatus PLACED
          incr cell_x [[$inst getMaster] getWidth]
        }
      }
    }
  }
  puts "spares: $clusters clusters, $cells cells"
}

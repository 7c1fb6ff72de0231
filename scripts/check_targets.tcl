# Layout targets check

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir [file join $project_dir build]
if {[llength $argv] > 0} {
  set build_dir [file normalize [lindex $argv 0]]
}

# An ECO revision is checked on its final layout and its own synthesized netlist
set stages {place route final}
set netlist_file $build_dir/synth/kdb.v
if {[llength $argv] > 2} {
  set stages [lindex $argv 1]
  set netlist_file [file normalize [lindex $argv 2]]
}
if {![info exists ::env(FLOW_HOME)]} {
  puts "FAIL: FLOW_HOME is not set"
  exit 1
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# Targets
set largest_slvt_pct 32.0
set estimated_cells 50000
set target_utilization_pct 46.0
set utilization_tolerance 0.5
set largest_placed_cells 95000

# Outline and macros as frozen with the RTL
# The outline was derived at 46.07% starting utilization from the frozen RTL's first synthesis.
# Later syntheses of the same RTL keep it, with its pins, macros and power grid.
set frozen_utilization_pct 46.07
set frozen_die {0 0 343980 174150}
set frozen_core {339.660 169.830}
set frozen_macros {
  u_bank_a0.u_macro 48168 2160 FN
  u_bank_b0.u_macro 78408 2160 N
  u_bank_a1.u_macro 98388 2160 FN
  u_bank_b1.u_macro 128628 2160 N
  u_bounds_table.u_macro 148608 2160 FN
  u_leaf_table.u_macro 178848 2160 N
  u_node_table.u_macro 178848 45360 N
  u_bank_a2.u_macro 198828 2160 FN
  u_bank_b2.u_macro 229068 2160 N
  u_bank_a3.u_macro 249048 2160 FN
  u_bank_b3.u_macro 279288 2160 N
}
set target_aspect 2.0
set aspect_tolerance 0.005
set top_signal_layer 7

set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL: cannot read $path"
    exit 1
  }
}

proc read_text {path} {
  need_file $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Read the cell and macro sizes
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  lappend lef_files $lef_dir/$macro.lef
}
set sizes {}
set site_height 0.0
foreach path $lef_files {
  set name ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*(MACRO|SITE)\s+(\S+)} $line -> kind name]} {
      continue
    }
    if {$name ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      if {$kind eq "SITE"} {
        if {$name eq "asap7sc7p5t"} {
          set site_height $height
        }
      } else {
        dict set sizes $name [list $width $height]
      }
      set name ""
    }
  }
}
if {[dict size $sizes] == 0 || $site_height == 0.0} {
  puts "FAIL: no cell sizes or site read from $lef_dir"
  exit 1
}
puts "check: [dict size $sizes] cell and macro sizes read"

# Sort a master into macro, physical cell or flavor
proc master_kind {master} {
  if {[regexp {^fakeram} $master]} {
    return macro
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_} $master]} {
    return physical
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    return $flavor
  }
  return unknown
}

# Count the cells of a DEF by kind
proc count_cells {def_file} {
  set counts [dict create macro 0 physical 0 R 0 L 0 SL 0 unknown 0]
  set in_components 0
  set handle [open $def_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS\s} $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      set kind [master_kind $master]
      dict incr counts $kind
      if {$kind eq "unknown"} {
        dict set ::unknown_masters $master 1
      }
    }
  }
  close $handle
  if {!$in_components} {
    puts "FAIL: no COMPONENTS section in $def_file"
    exit 1
  }
  return $counts
}

# Check the cell flavors and count
set unknown_masters {}
set layouts {}
foreach stage $stages {
  set def_file $build_dir/$stage/kdb.def
  if {$stage eq [lindex $stages 0]} {
    need_file $def_file
  } elseif {![file exists $def_file]} {
    continue
  }
  lappend layouts $stage $def_file
  set counts [count_cells $def_file]
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [dict get $counts unknown]}]
  if {$cells == 0} {
    fail "no standard cells in $def_file"
    continue
  }
  set slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]
  puts [format "check: %s: %d cells (RVT %d, LVT %d, SLVT %d), %d macros, %d taps and fill" $stage $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts macro] [dict get $counts physical]]
  if {[dict get $counts unknown] > 0} {
    fail "$stage: [dict get $counts unknown] cells of unknown flavor ([join [dict keys $unknown_masters] {, }])"
  }
  if {$slvt_pct > $largest_slvt_pct} {
    fail [format "%s: SLVT is %.1f%% of the cells, over %.0f%%" $stage $slvt_pct $largest_slvt_pct]
  } else {
    puts [format "check: %s: SLVT is %.1f%% of the cells, within %.0f%%" $stage $slvt_pct $largest_slvt_pct]
  }

  # Report the count against the estimate, which is no limit, and hold the final count
  if {$stage eq "place"} {
    puts [format "check: place: %d cells as placed, %.2f times the estimate of %d" $cells \
      [expr {double($cells) / $estimated_cells}] $estimated_cells]
  }
  if {$stage eq "final"} {
    if {$cells > $largest_placed_cells} {
      fail [format "final: %d cells, over %d" $cells $largest_placed_cells]
    } else {
      puts [format "check: final: %d cells, within %d" $cells $largest_placed_cells]
    }
  }

  # Hold the macros where the outline froze them
  set placed {}
  set handle [open $def_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)\s+(fakeram\S*)\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master status x y orient]} {
      dict set placed [string map {\\ {}} $name] [list $x $y $orient]
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    }
  }
  close $handle
  set moved 0
  foreach {name x y orient} $frozen_macros {
    if {![dict exists $placed $name]} {
      fail "$stage: macro $name is not placed"
      incr moved
    } elseif {[dict get $placed $name] ne [list $x $y $orient]} {
      fail "$stage: macro $name at [dict get $placed $name], frozen at $x $y $orient"
      incr moved
    }
  }
  if {[dict size $placed] != [expr {[llength $frozen_macros] / 4}]} {
    fail "$stage: [dict size $placed] macros placed, [expr {[llength $frozen_macros] / 4}] frozen"
  } elseif {$moved == 0} {
    puts "check: $stage: the [dict size $placed] macros stand where the outline froze them"
  }
}

# Read the floorplan's outline and core
set floorplan_def $build_dir/floorplan/kdb.def
if {![file exists $floorplan_def] && [llength $argv] > 2} {
  set floorplan_def $build_dir/[lindex $stages 0]/kdb.def
}
set dbu 0
set die {}
set rows {}
need_file $floorplan_def
set handle [open $floorplan_def]
while {[gets $handle line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS\s+(\d+)} $line -> dbu]} {
  } elseif {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^ROW\s+\S+\s+asap7sc7p5t\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)} $line -> x y count step]} {
    lappend rows [list $x $y [expr {$x + $count * $step}]]
  } elseif {[regexp {^COMPONENTS\s} $line]} {
    break
  }
}
close $handle
if {$dbu == 0 || [llength $die] != 4 || [llength $rows] == 0} {
  puts "FAIL: no units, die area or rows in $floorplan_def"
  exit 1
}
set row_height [expr {round($site_height * $dbu)}]
set core_x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
set core_y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set core_x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
set core_y1 [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] + $row_height}]
set core_width [expr {double($core_x1 - $core_x0) / $dbu}]
set core_height [expr {double($core_y1 - $core_y0) / $dbu}]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {double($die_x1 - $die_x0) / $dbu}]
set die_height [expr {double($die_y1 - $die_y0) / $dbu}]

# Check the outline against the frozen one
if {$die ne $frozen_die} {
  fail "die area ($die) differs from the frozen outline ($frozen_die)"
} elseif {[format "%.3f %.3f" $core_width $core_height] ne [format "%.3f %.3f" {*}$frozen_core]} {
  fail [format "core %.3f x %.3f um differs from the frozen %.3f x %.3f um" $core_width $core_height {*}$frozen_core]
} else {
  puts "check: die and core equal the outline frozen with the RTL"
}

# Check the 2:1 core
set aspect [expr {$core_width / $core_height}]
puts [format "check: core %.3f x %.3f um, ratio %.4f; die %.3f x %.3f um, ratio %.4f" \
  $core_width $core_height $aspect $die_width $die_height [expr {$die_width / $die_height}]]
if {abs($aspect - $target_aspect) > $target_aspect * $aspect_tolerance} {
  fail [format "the core's ratio is %.4f, not %.1f within %.1f%%" $aspect $target_aspect [expr {100 * $aspect_tolerance}]]
}

# Check the starting utilization: synthesized cells and macros over the core
need_file $netlist_file
set cell_area 0.0
set macro_area 0.0
set synthesized 0
set missing {}
set handle [open $netlist_file]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} {
    continue
  }
  if {$master in {module input output inout wire assign}} {
    continue
  }
  if {![dict exists $sizes $master]} {
    dict set missing $master 1
    continue
  }
  lassign [dict get $sizes $master] width height
  if {[master_kind $master] eq "macro"} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
  incr synthesized
}
close $handle
if {[dict size $missing] > 0} {
  fail "cells of $netlist_file without a size: [join [dict keys $missing] {, }]"
}
if {$synthesized == 0} {
  fail "no cells read from $netlist_file"
} else {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "check: %d synthesized cells and macros, %.1f um2 of cells and %.1f um2 of macros" \
    $synthesized $cell_area $macro_area]
  if {abs($frozen_utilization_pct - $target_utilization_pct) > $utilization_tolerance} {
    fail [format "the frozen outline's starting utilization %.2f%% is not %.0f%% within %.1f points" \
      $frozen_utilization_pct $target_utilization_pct $utilization_tolerance]
  } elseif {$utilization > $frozen_utilization_pct + $utilization_tolerance} {
    fail [format "starting utilization is %.2f%%, over the %.2f%% at which the outline was frozen" \
      $utilization $frozen_utilization_pct]
  } else {
    puts [format "check: starting utilization %.2f%% in the outline frozen at %.2f%% (target %.0f%%)" \
      $utilization $frozen_utilization_pct $target_utilization_pct]
  }
}

# Find the top metal of each via
# Vias come from the technology LEF and from the DEF's own VIAS section.
proc top_metal {text} {
  set top 0
  foreach {- level} [regexp -all -inline {\mM(\d+)\M} $text] {
    set top [expr {max($top, $level)}]
  }
  return $top
}

proc lef_vias {path} {
  set vias {}
  set name ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^VIA\s+(\S+)} $line -> name]} {
      dict set vias $name 0
    } elseif {$name ne "" && [regexp "^END\\s+$name\\M" $line]} {
      set name ""
    } elseif {$name ne ""} {
      dict set vias $name [expr {max([dict get $vias $name], [top_metal $line])}]
    }
  }
  return $vias
}

proc def_vias {path} {
  set vias {}
  set in_vias 0
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^VIAS\s} $line]} {
      set in_vias 1
    } elseif {[regexp {^END VIAS} $line] || [regexp {^(NETS|COMPONENTS)\s} $line]} {
      break
    } elseif {$in_vias && [regexp {^\s*-\s+(\S+)(.*)$} $line -> name body]} {
      dict set vias $name [top_metal $body]
    }
  }
  close $handle
  return $vias
}

# Check the signal layers of each routed layout
set tech_vias [lef_vias $lef_dir/asap7_tech_1x_201209.lef]
if {[dict size $tech_vias] == 0} {
  puts "FAIL: no vias read from the technology LEF"
  exit 1
}
set routed 0
foreach {stage def_file} $layouts {
  if {$stage eq "place"} {
    continue
  }
  array unset vias
  array set vias [dict merge $tech_vias [def_vias $def_file]]
  array unset segments
  array unset unknown_vias
  set in_nets 0
  set handle [open $def_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^NETS\s} $line]} {
      set in_nets 1
      continue
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {!$in_nets} {
      continue
    }
    if {![regexp {^\s*(?:\+\s*)?(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*)$} $line -> layer rest]} {
      continue
    }
    if {![regexp {^M(\d+)$} $layer -> level]} {
      incr segments($layer)
      continue
    }

    # Take a via's top metal, where the piece ends in one
    regsub -all {\([^)]*\)} $rest " " rest
    foreach token $rest {
      if {[info exists vias($token)]} {
        set level [expr {max($level, $vias($token))}]
      } elseif {![regexp {^(RECT|MASK|\d+|TAPER|TAPERRULE|STYLE|VIRTUAL|\+|;)$} $token]} {
        set unknown_vias($token) 1
      }
    }
    incr segments(M$level)
  }
  close $handle
  if {[array size unknown_vias] > 0} {
    fail "$stage: vias of unknown layers: [join [array names unknown_vias] {, }]"
  }
  if {[array size segments] == 0} {
    fail "$stage: no routed signal wires in $def_file"
    continue
  }
  incr routed
  set used [lsort -dictionary [array names segments]]
  puts "check: $stage: signal wires and vias reach [join $used {, }]"
  foreach layer $used {
    if {![regexp {^M(\d+)$} $layer -> level] || $level > $top_signal_layer} {
      fail "$stage: $segments($layer) signal wire or via pieces on $layer, above M$top_signal_layer"
    }
  }
}
if {$routed == 0} {
  puts "check: no routed layout yet, so the signal layers are not checked"
}

# Check the spare pool of the last layout
source [file join [file dirname [info script]] check_spares.tcl]

# Report
if {$failures > 0} {
  puts "check: $failures targets missed"
  exit 1
}
puts "check: layout targets met"
exit 0

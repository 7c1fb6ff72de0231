# Floorplan and scan check

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $project_dir/build
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
}
set def_file $build_dir/place/kdb.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file [file normalize $::env(CHECK_DEF)]
}
set chain_file [file join [file dirname $def_file] scan_chains.txt]
set netlist_file $build_dir/synth/kdb.v
set setup_file $project_dir/flow/setup.tcl

# Targets and tolerances
set target_utilization 46.0
set utilization_tolerance 1.0

# The outline was derived at this starting utilization from the frozen RTL's synthesis, and later
# syntheses of the same RTL keep it
set frozen_utilization 46.07
set target_aspect 2.0
set aspect_tolerance 0.005
set largest_die_margin 5.0
set channel_range {12.0 15.0}
set largest_back_gap 5.0
set stack_gap_limit 2.16
set clock_pin_spread 0.1
set chain_tolerance 0.01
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

foreach path [list $def_file $chain_file $netlist_file $setup_file] {
  need_file $path
}

# Read the placed design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check: read $def_file"

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Check the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > $target_aspect * $aspect_tolerance} {
  fail [format "core is %.2f x %.2f um, a ratio of %.3f, not %.1f" $core_width $core_height $aspect $target_aspect]
}
foreach {name margin} [list \
    west [um [expr {[$core xMin] - [$die xMin]}]] \
    south [um [expr {[$core yMin] - [$die yMin]}]] \
    east [um [expr {[$die xMax] - [$core xMax]}]] \
    north [um [expr {[$die yMax] - [$core yMax]}]]] {
  if {$margin <= 0 || $margin > $largest_die_margin} {
    fail [format "die margin on the %s is %.2f um, outside 0 to %.1f um" $name $margin $largest_die_margin]
  }
}
puts [format "check: core %.2f x %.2f um, ratio %.3f" $core_width $core_height $aspect]

# Check the starting utilization from the synthesized netlist
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set counted 0
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master == "NULL"} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
    incr counted
  }
}
close $netlist
if {$counted == 0} {
  fail "no cells read from $netlist_file"
} else {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  if {abs($frozen_utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "the outline was frozen at %.2f%%, not %.0f%% within %.1f points" $frozen_utilization \
      $target_utilization $utilization_tolerance]
  }
  if {$utilization > $frozen_utilization + $utilization_tolerance} {
    fail [format "starting utilization is %.2f%%, over the %.2f%% at which the outline was frozen" \
      $utilization $frozen_utilization]
  }
  puts [format "check: %d synthesized cells, %.1f um2 with %.1f um2 of macros, starting utilization %.2f%% in the outline frozen at %.2f%%" \
    $counted $cell_area $macro_area $utilization $frozen_utilization]
}

# Find the macros
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] == $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "FAIL: [llength $found] instances of $master_name match $pattern"
    exit 1
  }
  return [lindex $found 0]
}

set row {}
foreach k {0 1} {
  lappend row [find_macro fakeram_256x128 "*u_bank_a$k*"] [find_macro fakeram_256x128 "*u_bank_b$k*"]
}
set bounds_table [find_macro fakeram_256x128 *u_bounds_table*]
set node_table [find_macro fakeram_256x64 *u_node_table*]
set leaf_table [find_macro fakeram7_256x32 *u_leaf_table*]
lappend row $bounds_table $leaf_table
foreach k {2 3} {
  lappend row [find_macro fakeram_256x128 "*u_bank_a$k*"] [find_macro fakeram_256x128 "*u_bank_b$k*"]
}

# Check the macro row
# The row runs west to east in facing pairs, each west macro mirrored, and the node table stands on the leaf table.
set previous_x -1
set index 0
foreach inst $row {
  set box [$inst getBBox]
  set name [$inst getName]
  set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] != $expected} {
    fail "$name is [$inst getOrient], not $expected"
  }
  if {[$box yMin] != [$core yMin]} {
    fail [format "%s stands at y %.3f, not on the core's south edge at %.3f" $name [um [$box yMin]] $core_y0]
  }
  if {[$box xMin] <= $previous_x} {
    fail "$name is out of the west to east order"
  }
  set previous_x [$box xMin]
  incr index
}
set leaf_box [$leaf_table getBBox]
set node_box [$node_table getBBox]
set stack_gap [um [expr {[$node_box yMin] - [$leaf_box yMax]}]]
if {[$node_table getOrient] != "R0" || [$node_box xMin] != [$leaf_box xMin] || $stack_gap < 0 || $stack_gap > $stack_gap_limit} {
  fail [format "node table is not stacked on the leaf table (%s, x %.3f against %.3f, gap %.3f um)" \
    [$node_table getOrient] [um [$node_box xMin]] [um [$leaf_box xMin]] $stack_gap]
}

# Check the channels and the keep-outs between backs
set hard_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend hard_boxes [$blockage getBBox]
  }
}
set cell_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cell_boxes [$inst getBBox]
  }
}
for {set pair 0} {$pair < 5} {incr pair} {
  set west [lindex $row [expr {2 * $pair}]]
  set east [lindex $row [expr {2 * $pair + 1}]]
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  lassign $channel_range low high
  if {$channel < $low || $channel > $high} {
    fail [format "channel between %s and %s is %.2f um, outside %.0f to %.0f um" [$west getName] [$east getName] $channel $low $high]
  }
  if {$pair == 4} {
    continue
  }
  set back_east [expr {$pair == 2 ? $node_table : $east}]
  set next_west [lindex $row [expr {2 * $pair + 2}]]
  set x0 [[$back_east getBBox] xMax]
  set x1 [[$next_west getBBox] xMin]
  set y0 [$core yMin]
  set y1 [[$next_west getBBox] yMax]
  set gap [um [expr {$x1 - $x0}]]
  if {$gap <= 0 || $gap > $largest_back_gap} {
    fail [format "backs of %s and %s are %.2f um apart, outside 0 to %.0f um" [$back_east getName] [$next_west getName] $gap $largest_back_gap]
  }
  set covered 0
  foreach box $hard_boxes {
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no hard placement blockage between [$back_east getName] and [$next_west getName]"
  }
  foreach box $cell_boxes {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "a cell lies between the backs of [$back_east getName] and [$next_west getName]"
      break
    }
  }
}
puts "check: macro row, orientations, channels and keep-outs read"

# Check the pin sides
set macro_top [[[lindex $row 0] getBBox] yMax]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge none
  }
  if {[string match s_axis_* $name]} {
    set expected west
  } elseif {[string match m_axis_* $name]} {
    set expected east
  } else {
    set expected north
  }
  if {$edge != $expected} {
    fail "port $name is on the $edge edge, not the $expected"
  } elseif {$edge in {west east} && [$box yMin] < $macro_top} {
    fail [format "port %s at y %.2f is beside the macros, below the band at %.2f" $name [um [$box yMin]] [um $macro_top]]
  }
  if {$name in {clk pclk}} {
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $die_middle) / [$die dx]}]
    if {$offset > $clock_pin_spread} {
      fail [format "clock pin %s is %.0f%% of the width from the middle" $name [expr {100 * $offset}]]
    }
  }
  incr pin_count
}
puts "check: sides of $pin_count signal ports read"

# Read the scan chain list
set chains {}
set cells {}
set file [open $chain_file]
foreach line [split [read $file] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string index $line 0] == "#"} {
    continue
  }
  if {[lindex $fields 0] == "chain" && [llength $fields] == 6} {
    lassign $fields - number clock scan_in scan_out length
    dict set chains $number [list $clock $scan_in $scan_out $length]
  } elseif {[lindex $fields 0] == "cell" && [llength $fields] == 4} {
    lassign $fields - number position name
    dict lappend cells $number $name
  } else {
    fail "unread line in $chain_file: $line"
  }
}
close $file

# Check the chains
# Fifteen chains on clk within 1% of their mean length, one on pclk, every flip-flop on one chain
# of its root clock, and no chain ending on a synchronizer's first stage.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Trace a clock pin through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32 && $iterm != "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
          set next [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
          set next [$inst findITerm A]
        }
      }
    }
    set iterm $next
  }
  return ""
}

set flops {}
set flop_clocks {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    set name [plain_name [$inst getName]]
    dict set flops $name 0
    dict set flop_clocks $name [clock_port [$inst findITerm CLK]]
  }
}
if {[dict size $chains] != 16} {
  fail "[dict size $chains] chains listed, not 16"
}
set clk_lengths {}
set seen {}
dict for {number chain} $chains {
  lassign $chain clock scan_in scan_out length
  set expected_clock [expr {$number < 15 ? "clk" : "pclk"}]
  if {$clock != $expected_clock || $scan_in != "scan_in\[$number\]" || $scan_out != "scan_out\[$number\]"} {
    fail "chain $number runs on $clock from $scan_in to $scan_out"
  }
  set members [expr {[dict exists $cells $number] ? [dict get $cells $number] : {}}]
  if {[llength $members] != $length || $length == 0} {
    fail "chain $number lists [llength $members] cells against a length of $length"
  }
  if {$clock == "clk"} {
    lappend clk_lengths $length
  }
  foreach name $members {
    if {![dict exists $flops $name]} {
      fail "chain $number lists $name, which is no flip-flop of the design"
    } elseif {[dict get $flops $name]} {
      fail "$name is on more than one chain"
    }
    dict set flops $name 1
    if {[dict exists $flop_clocks $name] && [dict get $flop_clocks $name] != $clock} {
      fail "$name on chain $number is clocked from '[dict get $flop_clocks $name]', not $clock"
    }
  }
  if {[regexp {(^|[./])meta($|[$\[])} [lindex $members end]]} {
    fail "chain $number ends on the synchronizer first stage [lindex $members end]"
  }
}
dict for {name listed} $flops {
  if {!$listed} {
    fail "flip-flop $name is on no chain"
  }
}
if {[llength $clk_lengths] > 0} {
  set mean [expr {[tcl::mathop::+ {*}$clk_lengths] / double([llength $clk_lengths])}]
  set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
  if {$spread > max(1, $chain_tolerance * $mean)} {
    fail [format "clk chains differ by %d flip-flops, over %.0f%% of their mean of %.0f" $spread [expr {100 * $chain_tolerance}] $mean]
  }
  puts [format "check: %d chains, %d flip-flops, clk chains %d to %d long" [dict size $chains] [dict size $flops] \
    [tcl::mathfunc::min {*}$clk_lengths] [tcl::mathfunc::max {*}$clk_lengths]]
}

# Check the routing layers
# The flow's signal layers must end at M7, and no signal pin or wire of the design may lie above it.
set setup [open $setup_file]
set setup_text [read $setup]
close $setup
if {![regexp -line {^\s*set signal_layers\s+M(\d+)-M(\d+)\s*$} $setup_text -> bottom top]} {
  fail "no signal layer range in $setup_file"
} elseif {$top > $top_signal_layer} {
  fail "the flow routes signals up to M$top"
}
foreach script [glob -nocomplain $project_dir/flow/*.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_routing_layers\M(.*)$} $line -> arguments] &&
        ![regexp {^\s*-signal \$signal_layers -clock \$clock_layers\s*$} $arguments]} {
      fail "[file tail $script] sets its own routing layers: [string trim $line]"
    }
  }
  close $handle
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[regexp {^M(\d+)$} $layer -> level] && $level > $top_signal_layer} {
        fail "port [$bterm getName] has a pin on $layer"
      }
    }
  }
}
set def [open $def_file]
set in_nets 0
set wired_layers {}
while {[gets $def line] >= 0} {
  if {[regexp {^NETS\s} $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
      dict set wired_layers $layer 1
    }
  }
}
close $def
foreach layer [dict keys $wired_layers] {
  if {![regexp {^M(\d+)$} $layer -> level] || $level > $top_signal_layer} {
    fail "signal wires on $layer"
  }
}
puts "check: signal layers end at M$top, wires on [expr {[dict size $wired_layers] ? [dict keys $wired_layers] : "no layer yet"}]"

# Report
if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: floorplan and scan targets met"
exit 0

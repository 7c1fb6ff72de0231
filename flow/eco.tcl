# Functional ECO on the routed database

set input_stage start
set timing_corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/routed.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set result_dir $build_dir/route
file mkdir $result_dir
set start [clock seconds]

proc elapsed {} {
  return [format "%d s" [expr {[clock seconds] - $::start}]]
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# ECO settings
set edit_file $::env(ECO_EDITS)
set chain_file_in $::env(ECO_CHAINS)
set prefix $::env(ECO_PREFIX)
set route_time_limit 3600

# Read the edit list
# It names the gates to add, the base nets that new logic drives in place of their old
# driver, the flip-flops to add and the endpoints to connect anew.
source $edit_file
puts [format "eco: %d gates, %d flip-flops, %d nets driven anew, %d endpoints" [llength $eco_gates] \
  [llength $eco_registers] [llength $eco_redrives] [llength $eco_connections]]

set_propagated_clock [all_clocks]
global_route -start_incremental

# Create the new cells
# The edit list gives plain names, while the database keeps the netlist's escaped brackets (as in
# u_cdc.pull_hold\[0\]). New cells and nets take the escaped form too, because a name with bare
# brackets does not match its own pins in the extracted parasitics.
set created {}
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc new_master {name} {
  set master [$::db findMaster $name]
  if {$master == "NULL"} {
    fail "no master $name"
  }
  return $master
}

foreach gate $eco_gates {
  lassign $gate name master_name pins
  dict set created $name [odb::dbInst_create $block [new_master $master_name] [db_name $name]]
}
foreach register $eco_registers {
  lassign $register name master_name clock
  set twin [scan_twin $master_name]
  if {$twin == ""} {
    fail "$master_name of $name has no scan twin"
  }
  dict set created $name [odb::dbInst_create $block [new_master $twin] [db_name $name]]
}

# Find the net that a source names
proc old_pin {name pin} {
  set inst [find_plain_inst $name]
  if {$inst == "NULL"} {
    fail "no instance $name in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    fail "no pin $pin on $name"
  }
  return $iterm
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm == "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]

  # Take an input port's signal behind its port buffer
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^input} [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set tie_count 0
proc source_net {source} {
  lassign $source kind name pin
  switch $kind {
    old {
      set net [[old_pin $name $pin] getNet]
      if {$net == "NULL"} {
        fail "$name/$pin has no net"
      }
      return $net
    }
    new {
      if {![dict exists $::created $name]} {
        fail "source $name was not created"
      }
      set iterm [[dict get $::created $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $::block [db_name "${name}_$pin"]]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [port_net $name]
    }
    const {
      set master [expr {$name == "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [odb::dbInst_create $::block [new_master $master] "$::prefix\_tie_$::tie_count"]
      dict set ::created "$::prefix\_tie_$::tie_count" $tie
      set net [odb::dbNet_create $::block "$::prefix\_tie_$::tie_count"]
      [$tie findITerm [expr {$name == "1" ? "H" : "L"}]] connect $net
      incr ::tie_count
      return $net
    }
  }
  fail "unknown source $source"
}

# Move the old drivers of the redriven nets to nets of their own
# Their loads then take the new logic, which may itself read the old value.
set changed_nets {}
set index 0
foreach redrive $eco_redrives {
  lassign $redrive target source
  lassign $target kind name pin
  set iterm [old_pin $name $pin]
  set net [$iterm getNet]
  set kept [odb::dbNet_create $block "$prefix\_kept_$index"]
  $iterm disconnect
  $iterm connect $kept
  lassign $source kind new_name new_pin
  [[dict get $created $new_name] findITerm $new_pin] connect $net
  lappend changed_nets [$net getName] [$kept getName]
  incr index
}

# Connect the inputs of the new gates
foreach gate $eco_gates {
  lassign $gate name master_name pins
  set inst [dict get $created $name]
  foreach entry $pins {
    lassign $entry pin source
    set net [source_net $source]
    [$inst findITerm $pin] connect $net
    lappend changed_nets [$net getName]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] == "NULL"} {
      set net [odb::dbNet_create $block [db_name "${name}_[[$iterm getMTerm] getName]"]]
      $iterm connect $net
    }
  }
}

# Connect the endpoints anew
set old_nets {}
foreach connection $eco_connections {
  lassign $connection target source
  lassign $target kind name pin
  if {[dict exists $created $name]} {
    set iterm [[dict get $created $name] findITerm $pin]
  } else {
    set iterm [old_pin $name $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  set net [source_net $source]
  $iterm connect $net
  lappend changed_nets [$net getName]
}
puts "eco: netlist edited after [elapsed]"

# Place the new cells beside what they connect to
# Each cell goes to the centre of the placed pins on its nets, a few rounds over, so that
# cells that only meet other new cells follow them.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set positions {}
for {set round 0} {$round < 6} {incr round} {
  dict for {name inst} $created {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] == "scan_en"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst == $inst} {
          continue
        }
        set other_name [plain_name [$other_inst getName]]
        if {[dict exists $created $other_name]} {
          if {[dict exists $positions $other_name]} {
            lassign [dict get $positions $other_name] x y
          } else {
            continue
          }
        } else {
          lassign [pin_center $other] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set positions $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
dict for {name inst} $created {
  if {![dict exists $positions $name]} {
    fail "no placed neighbour found for $name"
  }
  lassign [dict get $positions $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Hang each new flip-flop on the clock leaf and scan chain of its nearest like neighbour
# A like flip-flop has the same clock source: the clock port through buffers alone, or the
# same clock gate. The new one goes into the chain just ahead of that neighbour, so that no
# chain end changes.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      return [list gate [plain_name [$inst getName]]]
    }
    if {![regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

set chains {}
set handle [open $chain_file_in]
set chain_lines [split [string trimright [read $handle]] "\n"]
close $handle
foreach line $chain_lines {
  if {[lindex $line 0] == "cell"} {
    dict lappend chains [lindex $line 1] [lindex $line 3]
  }
}

set added_flops {}
foreach register $eco_registers {
  lassign $register name master_name clock
  set inst [dict get $created $name]
  lassign $clock kind source_name source_pin
  set wanted [expr {$kind == "port" ? [list port $source_name] : [list gate $source_name]}]
  lassign [dict get $positions $name] x y
  set best "NULL"
  set best_distance 0
  foreach other [$block getInsts] {
    if {![is_scan_flip_flop [[$other getMaster] getName]] || [dict exists $created [plain_name [$other getName]]]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best != "NULL" && $distance >= $best_distance} {
      continue
    }
    if {[clock_source [$other findITerm CLK]] != $wanted} {
      continue
    }
    set best $other
    set best_distance $distance
  }
  if {$best == "NULL"} {
    fail "no flip-flop clocked like $name ($wanted)"
  }
  set output [$inst findITerm QN]
  if {[$output getNet] == "NULL"} {
    $output connect [odb::dbNet_create $block [db_name "${name}_scan_out"]]
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set scan_in [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  lappend changed_nets [$scan_in getName] [[[$inst findITerm QN] getNet] getName] \
    [[[$best findITerm CLK] getNet] getName]
  set neighbour [plain_name [$best getName]]
  dict for {chain cells} $chains {
    set position [lsearch -exact $cells $neighbour]
    if {$position >= 0} {
      dict set chains $chain [linsert $cells $position $name]
      break
    }
  }
  if {$position < 0} {
    fail "$neighbour is on no scan chain"
  }
  lappend added_flops $name
  puts [format "eco: %s clocked and scanned with %s, %.1f um away" $name $neighbour \
    [expr {$best_distance / double($dbu)}]]
}

# Write the chain list with the new flip-flops
file mkdir $build_dir/cts
set out [open $build_dir/cts/scan_chains.txt w]
foreach line $chain_lines {
  if {[lindex $line 0] == "chain"} {
    lassign $line word chain clock scan_in scan_out length
    puts $out "chain $chain $clock $scan_in $scan_out [llength [dict get $chains $chain]]"
  } elseif {[lindex $line 0] != "cell"} {
    puts $out $line
  }
}
dict for {chain cells} $chains {
  set position 0
  foreach cell $cells {
    puts $out "cell $chain $position $cell"
    incr position
  }
}
close $out
set ::scan_chain_file $build_dir/cts/scan_chains.txt

# Remove the logic that no longer drives anything
set removed 0
set unused 0
set work $old_nets
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net == "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver == "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {[$inst isBlock] || [is_flip_flop $master_name] || [regexp {^(ICG|TIE)} $master_name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {$input_net != "NULL" && [$iterm isInputSignal] && [$input_net getSigType] ni {POWER GROUND}} {
      lappend work [$input_net getName]
    }
  }
  set name [plain_name [$inst getName]]
  if {[dict exists $created $name]} {
    dict unset created $name
    incr unused
  } else {
    incr removed
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco: $removed cells removed that drove nothing, $unused new cells dropped unused"

# List the cells that the ECO added, which alone the fix stage may size or buffer
set handle [open $result_dir/eco_cells.txt w]
foreach name [lsort [dict keys $created]] {
  puts $handle $name
}
close $handle

# Legalize the new cells around the fixed old ones
set locked [lock_placed_cells]
dict for {name inst} $created {
  $inst setPlacementStatus PLACED
}
detailed_placement
release_cells $locked
check_placement
global_connect
puts "eco: new cells legalized after [elapsed]"

# Route what changed
# Nets that lost or gained a pin lose their old wires, so that the detailed router routes them
# again from the new global routes. Timing is repaired afterwards on the extracted wires.
global_route -end_incremental
dict for {name inst} $created {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      lappend changed_nets [[$iterm getNet] getName]
    }
  }
}
set rerouted 0
foreach name [lsort -unique [concat $changed_nets $old_nets]] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL" || $wire == ""} {
    continue
  }
  odb::dbWire_destroy $wire
  incr rerouted
}
puts "eco: $rerouted nets to route again"
detailed_route -output_drc $result_dir/kdb_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit $route_time_limit -verbose 1
set markers [count_markers $result_dir/kdb_drc.rpt]
puts "eco: routed after [elapsed], $markers router markers left"

# Check the netlist against the flow's gates and the new chain list
scan_verify
check_supplies

# Write the changed design
write_db $result_dir/kdb.odb
write_verilog $result_dir/kdb.v
extract_routed
report_corners "eco: routed"
set figures [open $result_dir/kdb_eco.txt w]
puts $figures "gates_added [expr {[llength $eco_gates] - $unused}]"
puts $figures "flip_flops_added [llength $added_flops]"
puts $figures "tie_cells_added $tie_count"
puts $figures "cells_removed $removed"
puts $figures "nets_rerouted $rerouted"
puts $figures "router_markers $markers"
puts $figures [format "setup_slack_ss_ps %.1f" [worst SS max]]
puts $figures [format "hold_slack_ff_ps %.1f" [worst FF min]]
close $figures
puts "eco: wrote $result_dir after [elapsed]"
if {$markers > 0} {
  fail "$markers router markers remain"
}

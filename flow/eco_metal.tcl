# Metal-only ECO on the finished database

set input_stage start
set timing_corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/routed.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# ECO settings
set edit_file $::env(ECO_EDITS)
set eco_prefix $::env(ECO_PREFIX)
set route_time_limit 3600

# Pin functions of the spare kinds
set spare_outputs {
  buffer Y delay Y inverter Y nand Y nor Y aoi Y oai Y ao Y xor Y flop QN
}

# Find a register by its RTL name
# Synthesis appends the kind of flip-flop to the name, as in u_drain.out_user[0][1]$_SDFFE_PP0P_.
proc register_inst {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain [plain_name [$inst getName]]
    if {$plain == $name || [string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# Find the cell that drives a net, through buffers when asked
proc driver_inst {net {through_buffers 0}} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      fail "net [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    if {!$through_buffers || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
  fail "net [$net getName] passes over 16 buffers"
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

# Read the edit list
# It names each new gate by its spare kind, the sources of its inputs and the cells that it should
# stand near, each pin of an existing cell that takes a new source, and the registers whose next
# state changes. A source is a net found by the list itself, the output of a new gate, or a tie of
# the spare's own cluster.
source $edit_file
puts [format "eco: %d gates, %d pins connected anew, %d registers changed" [llength $eco_gates] \
  [llength $eco_connections] [llength $eco_endpoints]]

set_propagated_clock [all_clocks]
global_route -start_incremental

# Find the unused spares of each kind
# A spare is unused while its output drives nothing.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[a-z0-9]+_[0-9]+)_([a-z]+)[0-9]+$} [$inst getName] -> cluster kind]} {
    continue
  }
  if {![dict exists $spare_outputs $kind]} {
    continue
  }
  set output [$inst findITerm [dict get $spare_outputs $kind]]
  set net [$output getNet]
  if {$net != "NULL" && [llength [$net getITerms]] > 1} {
    continue
  }
  dict lappend free $kind $inst
}

# Take for each gate the nearest unused spare of its kind
# Distances count from the centre of the registers or cells that the edit list gives for the gate.
proc anchor_point {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set taken {}
foreach gate $eco_gates {
  lassign $gate name kind pins anchors
  if {![dict exists $free $kind]} {
    fail "no unused spare of kind $kind"
  }
  if {[llength $anchors] == 0} {
    fail "no anchor cells given for $name"
  }
  lassign [anchor_point $anchors] anchor_x anchor_y
  set best "NULL"
  set best_distance 0
  foreach inst [dict get $free $kind] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best == "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best == "NULL"} {
    fail "no unused spare of kind $kind left for $name"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set taken $name $best
  puts [format "eco: %-12s on %s, %.1f um from its anchor" $name [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Free the taken spares and their ties
set changed_nets {}
set ties {}
dict for {name inst} $taken {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm isInputSignal]} {
      $net setDoNotTouch 0
      dict set ties [$net getName] $net
    }
  }
}

proc gate_output {name} {
  set inst [dict get $::taken $name]
  regexp {_([a-z]+)[0-9]+$} [$inst getName] -> kind
  set iterm [$inst findITerm [dict get $::spare_outputs $kind]]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block "${::eco_prefix}_$name"]
    $iterm connect $net
  }
  return $net
}

proc cluster_tie {inst level} {
  regexp {^(spare_[a-z0-9]+_[0-9]+)_} [$inst getName] -> cluster
  set net [$::block findNet "${cluster}_[expr {$level ? "tiehi" : "tielo"}]"]
  if {$net == "NULL"} {
    fail "no tie net of $cluster"
  }
  $net setDoNotTouch 0
  dict set ::ties [$net getName] $net
  return $net
}

# Find the net of a source
proc source_net {source inst} {
  lassign $source source_kind value
  switch $source_kind {
    net {return $value}
    gate {return [gate_output $value]}
    tie {return [cluster_tie $inst $value]}
  }
  fail "unknown source $source"
}

# Wire the gates
foreach gate $eco_gates {
  lassign $gate name kind pins anchors
  set inst [dict get $taken $name]
  foreach entry $pins {
    lassign $entry pin source
    set net [source_net $source $inst]
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      fail "no pin $pin on [$inst getName]"
    }
    if {[$iterm getNet] != $net} {
      $iterm disconnect
      $iterm connect $net
    }
    lappend changed_nets [$net getName]
  }
  lappend changed_nets [[gate_output $name] getName]
}

# Connect the pins of existing cells anew
foreach connection $eco_connections {
  lassign $connection inst pin source
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    fail "no pin $pin on [$inst getName]"
  }
  set net [source_net $source $inst]
  lappend changed_nets [[$iterm getNet] getName] [$net getName]
  $iterm disconnect
  $iterm connect $net
  puts "eco: [plain_name [$inst getName]]/$pin connected to [$net getName]"
}

# Keep the used spares and their ties as they are
dict for {name inst} $taken {
  $inst setDoNotTouch 1
}
dict for {name net} $ties {
  lappend changed_nets $name
  $net setDoNotTouch 1
}
puts "eco: netlist edited after [elapsed]"

# Route the changed nets
# Nets that gained or lost a pin lose their wires and are routed again. No cell moves, so the
# detailed router starts from the incremental global routes of those nets alone.
global_route -end_incremental
set rerouted 0
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    fail "net $name disappeared"
  }
  set wire [$net getWire]
  if {$wire != "NULL" && $wire != ""} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
detailed_route -output_drc $result_dir/kdb_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit $route_time_limit -verbose 1
set markers [count_markers $result_dir/kdb_drc.rpt]
puts "eco: routed after [elapsed], $markers router markers left"

# Check the netlist against the flow's gates
scan_verify
check_supplies

# Time the changed paths
# Hold at the changed endpoints must be met without repair, since only spare buffers and delay cells
# may add delay there.
extract_routed
report_corners "eco: routed"
set report_file $result_dir/kdb_eco_report.txt
file delete $report_file
foreach inst $eco_endpoints {
  set endpoint "[$inst getName]/D"
  tee -file $report_file -append [list report_checks -to [get_pins $endpoint] -path_delay max -scenes SS \
    -digits 1]
  tee -file $report_file -append [list report_checks -to [get_pins $endpoint] -path_delay min -scenes FF \
    -digits 1]
}
set setup_slack [worst SS max]
set hold_slack [worst FF min]

# Write the changed design
write_db $result_dir/kdb.odb
write_def $result_dir/kdb.def
write_verilog $result_dir/kdb.v
set figures [open $result_dir/kdb_eco.txt w]
set used {}
dict for {name inst} $taken {
  regexp {_([a-z]+)[0-9]+$} [$inst getName] -> kind
  dict incr used $kind
}
dict for {kind count} $used {
  puts $figures "spares_used_$kind $count"
}
puts $figures "spares_used [dict size $taken]"
puts $figures "nets_changed $rerouted"
puts $figures "router_markers $markers"
puts $figures [format "setup_slack_ss_ps %.1f" $setup_slack]
puts $figures [format "hold_slack_ff_ps %.1f" $hold_slack]
close $figures
puts "eco: wrote $result_dir after [elapsed]"
if {$markers > 0} {
  fail "$markers router markers remain"
}
if {$hold_slack < 0.0 || $setup_slack < 0.0} {
  fail [format "setup %.1f ps and hold %.1f ps after the change" $setup_slack $hold_slack]
}

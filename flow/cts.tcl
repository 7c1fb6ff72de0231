# Clock tree

set input_stage place
set timing_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set result_dir $build_dir/cts
file mkdir $result_dir
set start [clock seconds]

proc elapsed {} {
  return [format "%d s" [expr {[clock seconds] - $::start}]]
}

# Tree settings
# The trees run on M5, whose 19 ohm/um is well under the kit's 51 ohm/um estimate for clock wires.
# The skew bound leaves the port registers within 30 ps of the mean arrival, as sign-off asks, and
# the sink slew bound stays under its 60 ps at the typical corner.
set clock_buffer BUFx12f_ASAP7_75t_L
set max_skew 30
set max_sink_slew 55
set hold_margin 5
set_wire_rc -clock -layer M5

# Leaf clusters
# Left to itself the tree builder aimed the leaves at the libraries' 33 ps slew and grouped the sinks
# its own way, and the small moves that the spare cells caused in placement took its tree from 9 to
# 11 levels and from 1,185 to 1,437 buffers, 1.1 mW more. Leaves that aim at 44 ps, within the sink
# slew bound, and drive at most 32 sinks within 60 um gave 9 levels and 905 buffers on the same
# placement.
set leaf_slew 45
set leaf_sinks 32
set leaf_diameter 60

# Take the SRAMs off the clock
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers,
# which costs hold buffers on every SRAM input. They are hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net == "NULL"} {
    puts "ERROR: [$inst getName]/clk is unconnected"
    exit 1
  }
  lappend sram_clocks [list $inst [$net getName]]
  $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the clock"

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $max_skew \
  -max_sink_slew $max_sink_slew -max_slew $leaf_slew -sink_clustering_size $leaf_sinks \
  -sink_clustering_max_diameter $leaf_diameter
puts "cts: trees built after [elapsed]"

# Find the leaf buffers of a clock
# A leaf buffer drives register clock pins and is reached from the port through buffers alone,
# so that no clock gate lies between it and the port.
proc ungated_leaves {port} {
  set block [ord::get_db_block]
  set leaves {}
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![regexp {^BUF} [$master getName]]} {
          continue
        }
        set output [$inst findITerm Y]
        set out_net [$output getNet]
        if {$out_net == "NULL"} {
          continue
        }
        set drives_registers 0
        foreach load [$out_net getITerms] {
          if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
            set drives_registers 1
            break
          }
        }
        if {$drives_registers} {
          lappend leaves $inst
        }
        lappend next $out_net
      }
    }
    set frontier $next
  }
  return $leaves
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang each SRAM on the register tree
# Each SRAM gets a buffer like the one that drives the nearest leaf buffer, fed from that buffer's
# input net, so that its clock arrives about one buffer ahead of the registers'. The SRAM inputs
# need 50 ps of hold against a register's 27 ps clock-to-output at the fast corner, and the earlier
# clock takes part of that from hold cells, while the read data, registered on arrival, has several
# hundred ps of setup to spare. The buffer stands next to the SRAM's clock pin.
set dbu [$block getDbUnitsPerMicron]
set leaves_by_port {}
foreach entry $sram_clocks {
  lassign $entry inst net_name
  if {![dict exists $leaves_by_port $net_name]} {
    set leaves [ungated_leaves $net_name]
    if {[llength $leaves] == 0} {
      puts "ERROR: no leaf buffer of $net_name found for the SRAMs"
      exit 1
    }
    dict set leaves_by_port $net_name $leaves
  }
  set pin [$inst findITerm clk]
  lassign [iterm_center $pin] pin_x pin_y
  set best "NULL"
  set best_distance 0
  foreach leaf [dict get $leaves_by_port $net_name] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$best == "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set copy [$best getMaster]
  set feed_driver [net_driver $feed]
  if {$feed_driver != "NULL" && [regexp {^BUF} [[[$feed_driver getInst] getMaster] getName]]} {
    set copy [[$feed_driver getInst] getMaster]
    set feed [[[$feed_driver getInst] findITerm A] getNet]
  }
  $pin connect $feed
  set side [expr {[$inst getOrient] == "MY" ? 1 : -1}]
  set location [list [expr {($pin_x + $side * 2 * $dbu) / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  set name [string map {. _} [$inst getName]]
  insert_buffer -buffer_cell [$copy getName] -load_pins [list [$inst getName]/clk] \
    -location $location -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  puts [format "cts: %s hung on the tree beside leaf %s, %.1f um away" [$inst getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Read the constraints against the built tree
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "cts: after the tree"

# Stitch the chains again by clock leaf
scan_restitch $result_dir/scan_chains.txt
estimate_parasitics -placement
report_corners "cts: after stitching"

# Repair setup at the slow corner and hold at the fast one
# Hold repair gets a small margin over the estimate. The SRAM inputs' 50 ps hold comes from the
# macro view and needs about five buffers an input, which the channels were sized for.
repair_timing -setup
puts "cts: setup repaired after [elapsed]"
repair_hold -hold_margin $hold_margin
puts "cts: hold repaired after [elapsed]"

# Legalize
detailed_placement
check_placement
puts "cts: legalized after [elapsed]"

# Check the netlist against the flow's gates
scan_verify
check_supplies
check_endpoints

# Report the trees and the timing at both corners
estimate_parasitics -placement
set report_file $result_dir/kdb_cts_report.txt
file delete $report_file
report_corners "cts: after repair" $report_file
tee -file $report_file -append [list report_clock_skew -digits 1]
foreach corner {SS FF} {
  tee -file $report_file -append [list report_clock_latency -scenes $corner -digits 1]
}
tee -file $report_file -append [list report_port_registers {s_axis_* m_axis_*} 30.0]
tee -file $report_file -append [list report_inserted_cells]
tee -file $report_file -append [list report_checks -path_delay max -scenes SS -group_path_count 5 -format end -digits 1]
tee -file $report_file -append [list report_checks -path_delay min -scenes FF -group_path_count 5 -format end -digits 1]
tee -file $report_file -append [list report_checks -path_delay max -scenes SS -fields {fanout cap slew} -digits 1]
tee -file $report_file -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
puts "cts: reports written to $report_file"

# Write the design
write_db $result_dir/kdb.odb
write_def $result_dir/kdb.def
puts "cts: wrote $result_dir after [elapsed]"

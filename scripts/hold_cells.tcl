# Hold cells by cause

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set layout_dir $project_dir/build
if {[info exists ::env(BUILD_DIR)]} {
  set layout_dir [file normalize $::env(BUILD_DIR)]
}
if {[info exists ::env(LAYOUT_DIR)] && $::env(LAYOUT_DIR) != ""} {
  set layout_dir [file normalize $::env(LAYOUT_DIR)]
}
set stage fix
if {[info exists ::env(HOLD_STAGE)] && $::env(HOLD_STAGE) != ""} {
  set stage $::env(HOLD_STAGE)
}
set db_file $layout_dir/$stage/kdb.odb
set chain_file $layout_dir/cts/scan_chains.txt

proc fail {message} {
  puts "ERROR: hold cells: $message"
  exit 1
}

foreach path [list $db_file $chain_file] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Read the chain ends and members
set scan_ports {}
set chain_cells {}
set handle [open $chain_file]
foreach line [split [read $handle] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string index $line 0] == "#"} {
    continue
  }
  if {[lindex $fields 0] == "chain" && [llength $fields] == 6} {
    dict set scan_ports [lindex $fields 3] [lindex $fields 1]
    dict set scan_ports [lindex $fields 4] [lindex $fields 1]
  } elseif {[lindex $fields 0] == "cell" && [llength $fields] == 4} {
    dict set chain_cells [lindex $fields 3] [lindex $fields 1]
  } else {
    fail "unread line in $chain_file: $line"
  }
}
close $handle
if {[dict size $scan_ports] == 0 || [dict size $chain_cells] == 0} {
  fail "no chains in $chain_file"
}
puts "hold cells: [expr {[dict size $scan_ports] / 2}] chains, [dict size $chain_cells] flip-flops in $chain_file"

# Read the database, with the fast corner's timing if asked
set timing 0
if {[info exists ::env(HOLD_TIMING)] && $::env(HOLD_TIMING) == "1"} {
  set timing 1
}
if {$timing} {
  set ::env(BUILD_DIR) $layout_dir
  set input_stage $stage
  set timing_corners {FF}
  set ::clock_tree_built 1
  source $project_dir/flow/setup.tcl
  source $project_dir/flow/routed.tcl
  set_propagated_clock [all_clocks]
  if {$stage == "cts"} {
    estimate_parasitics -placement
  } else {
    extract_routed
  }
} else {
  read_db $db_file
}
set block [ord::get_db_block]
puts "hold cells: read $db_file"

# Find the hold cells
# Hold repair names every buffer it inserts hold<N>, which the clock tree (clkbuf_*, *_clock_buffer)
# and the setup and design repairs (rebuffer*, split*, load_slew*, input*, output*) never use. The
# source type does not separate them, since the clock tree and the other repairs also mark theirs
# TIMING.
set hold_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  if {![regexp {^hold[0-9]+$} $name]} {
    fail "$name starts like a hold cell but does not follow hold<N>"
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} {
    fail "$name is a $master, neither a buffer nor a delay cell"
  }
  lappend hold_cells $inst
}
if {[llength $hold_cells] == 0} {
  fail "no hold cells in $db_file"
}

# Name a sink pin's kind
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc iterm_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$iterm getSigType] == "CLOCK" || ([$master isBlock] && $pin == "clk")} {
    return clock
  }
  if {[$master isBlock]} {
    return sram
  }
  if {[regexp {^SDF} $master_name] && $pin == "SI"} {
    if {![dict exists $::chain_cells [plain_name [$inst getName]]]} {
      fail "[$inst getName]/SI belongs to a flip-flop on no chain"
    }
    return scan_in
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name] && $pin == "D"} {
    return data
  }
  return logic
}

proc output_iterm {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    fail "[$inst getName] has [llength $outputs] signal outputs"
  }
  return [lindex $outputs 0]
}

# Follow a cell's fan-out through buffers and inverters to its sinks
# Inverters are followed too, because the polarity inverter behind each scan flip-flop's QN often
# stands between a hold cell and the SRAM input that it pads. Returns the sinks as {kind pin} pairs,
# the most repeaters passed on the way to one of them, and whether an inverter was passed.
proc cell_sinks {cell} {
  set sinks {}
  set visited [dict create [$cell getId] 1]
  set frontier [list $cell]
  set depth 0
  set inverted 0
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      set net [[output_iterm $inst] getNet]
      if {$net == "NULL" && $inst == $cell} {
        fail "[$cell getName] has an unconnected output"
      } elseif {$net == "NULL"} {
        fail "[$cell getName] reaches [$inst getName], whose output is unconnected"
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set load [$iterm getInst]
        set load_master [[$load getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $load_master]} {
          if {[string match INV* $load_master]} {
            set inverted 1
          }
          if {![dict exists $visited [$load getId]]} {
            dict set visited [$load getId] 1
            lappend next $load
          }
          continue
        }
        lappend sinks [list [iterm_kind $iterm] [$load getName]/[[$iterm getMTerm] getName]]
      }
      foreach bterm [$net getBTerms] {
        incr loads
        set port [$bterm getName]
        if {[$bterm getIoType] != "OUTPUT"} {
          fail "[$cell getName] reaches the [string tolower [$bterm getIoType]] port $port"
        }
        lappend sinks [list [expr {[dict exists $::scan_ports $port] ? "scan_out" : "port"}] $port]
      }
      if {$loads == 0} {
        fail "[$cell getName] reaches net [$net getName], which has no load"
      }
    }
    if {[llength $next] > 0} {
      incr depth
    }
    set frontier $next
  }
  if {[llength $sinks] == 0} {
    fail "[$cell getName] reaches no sink"
  }
  return [list $sinks $depth $inverted]
}

# Classify every hold cell by the causes of its sinks
# Only endpoints decide: SRAM inputs, scan-in pins, chain outputs, D pins and output ports. A gate
# input is no endpoint, since the path goes on past it, so it counts as functional only for a cell
# that reaches no endpoint at all. A cell whose endpoints fall under more than one cause is counted
# as mixed, with its causes listed.
set kind_cause {sram sram scan_in scan scan_out scan data functional port functional}
set causes {sram scan functional mixed}
set cause_names {sram "SRAM inputs" scan "scan paths" functional "functional paths" mixed "mixed"}
set counts [dict create sram 0 scan 0 functional 0 mixed 0]
set cell_cause {}
set mixes {}
set sink_pins {}
set sink_kinds {}
set chained 0
set through_inverter 0
set gates_only 0
set deepest 0
foreach cell $hold_cells {
  lassign [cell_sinks $cell] sinks depth inverted
  set cell_causes {}
  foreach sink $sinks {
    lassign $sink kind pin
    if {$kind == "clock"} {
      fail "[$cell getName] reaches the clock pin $pin"
    }
    if {[dict exists $kind_cause $kind]} {
      dict set cell_causes [dict get $kind_cause $kind] 1
    }
    if {![dict exists $sink_pins $pin]} {
      dict set sink_pins $pin 1
      dict incr sink_kinds $kind
    }
  }
  if {[dict size $cell_causes] == 0} {
    set cause functional
    incr gates_only
  } elseif {[dict size $cell_causes] == 1} {
    set cause [dict keys $cell_causes]
  } else {
    set cause mixed
    set labels {}
    foreach key [lsort [dict keys $cell_causes]] {
      lappend labels [dict get {sram SRAM scan scan functional functional} $key]
    }
    dict incr mixes [join $labels " and "]
  }
  dict incr counts $cause
  dict set cell_cause [$cell getName] $cause
  if {$depth > 0} {
    incr chained
  }
  incr through_inverter $inverted
  set deepest [expr {max($deepest, $depth)}]
}

# Check the total against the database
set total [llength $hold_cells]
set counted [tcl::mathop::+ {*}[dict values $counts]]
if {$counted != $total} {
  fail "$counted cells classified against $total hold cells in the database"
}

# Print the tables
puts ""
puts "Hold cells of $db_file by cause"
puts [format "%-18s %7s %7s" cause cells share]
foreach cause $causes {
  set cells [dict get $counts $cause]
  puts [format "%-18s %7d %6.1f%%" [dict get $cause_names $cause] $cells [expr {100.0 * $cells / $total}]]
}
puts [format "%-18s %7d %6.1f%%" total $total 100.0]
dict for {mix cells} $mixes {
  puts [format "mixed: %d %s with %s endpoints" $cells [expr {$cells == 1 ? "cell" : "cells"}] $mix]
}
puts ""
puts [format "%-18s %7s" "sink pins" pins]
foreach kind {sram scan_in scan_out data port logic} {
  puts [format "%-18s %7d" $kind [expr {[dict exists $sink_kinds $kind] ? [dict get $sink_kinds $kind] : 0}]]
}
puts "hold cells: $chained of $total reach their sinks through other buffers or inverters, at most $deepest in a row"
puts "hold cells: $through_inverter pass an inverter, $gates_only reach gate inputs alone"

# Hold the counts to the release targets
# Cells with mixed endpoints count off the SRAM inputs.
set sram_limit 2350
set other_limit 1000
set at_sram [dict get $counts sram]
set off_sram [expr {$total - $at_sram}]
set over 0
foreach {label count limit} [list "at the SRAM inputs" $at_sram $sram_limit "off the SRAM inputs" $off_sram $other_limit] {
  if {$count > $limit} {
    puts "ERROR: hold cells: $count $label, over the target of $limit"
    incr over
  } else {
    puts "hold cells: $count $label, within the target of $limit"
  }
}
if {!$timing} {
  exit [expr {$over > 0}]
}

# Compare with the endpoint of the worst fast-corner hold path through each cell
proc endpoint_cause {pin} {
  set name [get_full_name $pin]
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    if {[dict exists $::scan_ports $name]} {
      return scan
    }
    return functional
  }
  set inst [$::block findInst $inst_name]
  if {$inst == "NULL" || [$inst findITerm $pin_name] == "NULL"} {
    fail "no pin $name in the database"
  }
  set kind [iterm_kind [$inst findITerm $pin_name]]
  if {$kind == "clock"} {
    fail "a hold path ends at the clock pin $name"
  }
  return [expr {[dict exists $::kind_cause $kind] ? [dict get $::kind_cause $kind] : "functional"}]
}

set agreements {}
set disagreements {}
dict for {name cause} $cell_cause {
  set output [[output_iterm [$block findInst $name]] getMTerm]
  set paths [find_timing_paths -through [get_pins $name/[$output getName]] -path_delay min -scenes FF]
  if {[llength $paths] == 0} {
    fail "no hold path through $name"
  }
  set timed [endpoint_cause [[lindex $paths 0] pin]]
  dict incr agreements "$cause $timed"
  if {$cause != "mixed" && $cause != $timed} {
    lappend disagreements "$name $cause, worst hold path ends at [get_full_name [[lindex $paths 0] pin]]"
  }
}
puts ""
puts "Worst FF hold path through each cell"
puts [format "%-18s %-18s %7s" "by the sinks" "by the timer" cells]
foreach key [lsort [dict keys $agreements]] {
  lassign $key cause timed
  puts [format "%-18s %-18s %7d" [dict get $cause_names $cause] [dict get $cause_names $timed] [dict get $agreements $key]]
}
foreach line [lrange $disagreements 0 9] {
  puts "differs: $line"
}
puts "hold cells: [llength $disagreements] of $total classified otherwise by the timer"
exit [expr {$over > 0}]

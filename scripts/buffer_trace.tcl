# Setup buffer trace

set start [clock milliseconds]

proc elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

proc fail {message} {
  puts "ERROR: buffer trace: $message"
  exit 1
}

# Check the inputs
if {![info exists ::env(TRACE_DEF)] || $::env(TRACE_DEF) == ""} {
  fail "TRACE_DEF names no layout"
}
set def_file [file normalize $::env(TRACE_DEF)]
if {![file isfile $def_file] || ![file readable $def_file]} {
  fail "cannot read $def_file"
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  lappend lef_files $lef_dir/$master.lef
}
foreach file $lef_files {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Read the layout
foreach file $lef_files {
  read_lef $file
}
if {[catch {read_def $def_file} message]} {
  fail "cannot read $def_file: $message"
}
set block [ord::get_db_block]
if {$block == "NULL" || [llength [$block getInsts]] == 0} {
  fail "$def_file holds no placed design"
}
set dbu [$block getDefUnits]
puts "buffer trace: read $def_file after [elapsed]"

# Sort cells by master
set repeater_masters {}
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::repeater_masters $master]} {
    dict set ::repeater_masters $master [regexp {^(BUFx|INVx|HB[0-9]|CKINV)} $master]
  }
  return [dict get $::repeater_masters $master]
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return SRAM
  }
  set name [$master getName]
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
    return flop
  }
  if {[regexp {^(ICG|TIE)} $name]} {
    return other
  }
  return logic
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Name the unit of a cell
# Synthesis flattened the design, so registers, SRAMs and tie cells keep their hierarchical names
# but gates are numbered (_123_). A numbered gate takes the unit that most of the nearest named
# cells on its fan-in (back) or fan-out (forward) side belong to. Flat registers are in the top.
proc named_unit {inst} {
  if {[regexp {^([^.]+)\.} [$inst getName] -> unit]} {
    return $unit
  }
  if {[cell_kind $inst] in {flop SRAM}} {
    return top
  }
  return ""
}

set nearby_units {}
proc nearby_unit {inst direction} {
  set key "[$inst getId] $direction"
  if {[dict exists $::nearby_units $key]} {
    return [dict get $::nearby_units $key]
  }
  set seen [dict create [$inst getId] 1]
  set frontier [list $inst]
  set unit "?"
  for {set depth 0} {$depth < 12 && [llength $frontier] > 0 && [dict size $seen] < 4000} {incr depth} {
    set found {}
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {$direction == "back" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net == "NULL"} {
          continue
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] == ($direction == "back" ? "INPUT" : "OUTPUT")} {
            dict incr found port
          }
        }
        foreach other [$net getITerms] {
          if {$direction == "back" ? ![$other isOutputSignal] : ![$other isInputSignal]} {
            continue
          }
          set neighbor [$other getInst]
          set other_unit [named_unit $neighbor]
          if {$other_unit != ""} {
            dict incr found $other_unit
          } elseif {![dict exists $seen [$neighbor getId]]} {
            dict set seen [$neighbor getId] 1
            lappend next $neighbor
          }
        }
      }
    }
    if {[dict size $found] > 0} {
      set best 0
      foreach candidate [lsort [dict keys $found]] {
        if {[dict get $found $candidate] > $best} {
          set best [dict get $found $candidate]
          set unit $candidate
        }
      }
      break
    }
    set frontier $next
  }
  dict set ::nearby_units $key $unit
  return $unit
}

# Find the setup buffers
# Setup repair, and the repair inside timing-driven global placement, name their buffers
# rebuffer<N> and split<N>. The other repairs and the clock tree use other prefixes (hold, wire,
# load_slew, input, output, clkbuf), so the name alone picks them.
set setup_pattern {^(rebuffer|split)[0-9]+$}
set setup_buffers {}
set inverters 0
foreach inst [$block getInsts] {
  if {![regexp {^(rebuffer|split)} [$inst getName]]} {
    continue
  }
  if {![regexp $setup_pattern [$inst getName]]} {
    fail "[$inst getName] starts like a setup buffer but does not follow rebuffer<N> or split<N>"
  }
  if {![is_repeater $inst]} {
    fail "[$inst getName] is a [[$inst getMaster] getName], not a buffer or inverter"
  }
  if {[string match INV* [[$inst getMaster] getName]]} {
    incr inverters
  }
  lappend setup_buffers $inst
}
set total [llength $setup_buffers]
if {$total == 0} {
  fail "no setup buffers (rebuffer<N>, split<N>) in $def_file"
}
puts "buffer trace: $total setup buffers, [expr {$total - $inverters}] buffers and $inverters inverters, after [elapsed]"

# Trace a net back through buffers and inverters to the pin or port that drives its tree
# Inverters from synthesis are crossed too, because the flip-flops have only a QN output and most
# of their nets start at an inverter. Every net on the way is remembered with its root, so each
# tree is climbed once.
set net_roots {}
proc tree_root {start_net what} {
  set net $start_net
  set path {}
  for {set depth 0} {$depth < 256} {incr depth} {
    if {[dict exists $::net_roots $net]} {
      set root [dict get $::net_roots $net]
      break
    }
    lappend path $net
    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        lappend drivers [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [list pin $iterm]
      }
    }
    if {[llength $drivers] != 1} {
      fail "$what: net [$net getName] has [llength $drivers] drivers"
    }
    lassign [lindex $drivers 0] type object
    if {$type == "port" || ![is_repeater [$object getInst]]} {
      set root [lindex $drivers 0]
      break
    }
    set input [[$object getInst] findITerm A]
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      fail "$what: repeater [[$object getInst] getName] has an unconnected input"
    }
    set net [$input getNet]
  }
  if {![info exists root]} {
    fail "$what: no driver within 256 repeaters of net [$start_net getName]"
  }
  foreach visited $path {
    dict set ::net_roots $visited $root
  }
  return $root
}

# Locate a pin or port in DEF units
proc pin_location {type object} {
  if {$type == "port"} {
    lassign [$object getFirstPinLocation] placed x y
  } else {
    lassign [$object getAvgXY] placed x y
    if {!$placed} {
      set box [[$object getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set placed 1
    }
  }
  if {!$placed} {
    fail "port [$object getName] has no pin location"
  }
  return [list $x $y]
}

# Walk a tree forward from its root net to the final loads
# Returns the loads as {type object} pairs, the setup buffers and all repeaters passed.
proc tree_loads {root_net what} {
  set loads {}
  set buffers 0
  set repeaters 0
  set seen [dict create $root_net 1]
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        lappend loads [list pin $iterm]
        continue
      }
      incr repeaters
      if {[regexp $::setup_pattern [$inst getName]]} {
        incr buffers
      }
      set output [$inst findITerm Y]
      if {$output == "NULL" || [$output getNet] == "NULL"} {
        fail "$what: repeater [$inst getName] has an unconnected output"
      }
      set next [$output getNet]
      if {[dict exists $seen $next]} {
        fail "$what: net [$next getName] is reached twice, the tree loops"
      }
      dict set seen $next 1
      lappend queue $next
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT"} {
        lappend loads [list port $bterm]
      }
    }
  }
  if {[llength $loads] == 0} {
    fail "$what: the tree reaches no load"
  }
  return [list $loads $buffers $repeaters]
}

# Trace every setup buffer to its root
set trees {}
set traced 0
foreach inst $setup_buffers {
  set input [$inst findITerm A]
  if {$input == "NULL" || [$input getNet] == "NULL"} {
    fail "[$inst getName] has an unconnected input"
  }
  set root [tree_root [$input getNet] [$inst getName]]
  dict lappend trees $root [$inst getName]
  incr traced
  if {$traced % 2000 == 0} {
    puts "buffer trace: $traced of $total buffers traced back, [dict size $trees] roots, after [elapsed]"
  }
}
puts "buffer trace: $total buffers traced back to [dict size $trees] roots after [elapsed]"

# Describe every tree
set figures {}
set walked 0
dict for {root names} $trees {
  lassign $root type object
  set what [lindex $names 0]
  if {$type == "port"} {
    set root_net [$object getNet]
    set driver [plain_name [$object getName]]
    set kind port
    set unit port
  } else {
    set root_net [$object getNet]
    set inst [$object getInst]
    set driver [plain_name [$inst getName]]/[[$object getMTerm] getName]
    set kind [cell_kind $inst]
    set unit [named_unit $inst]
    if {$unit == ""} {
      set unit [nearby_unit $inst back]
    }
  }
  lassign [tree_loads $root_net $what] loads buffers repeaters
  if {$buffers != [llength $names]} {
    fail "$driver: [llength $names] setup buffers trace back to it but its tree holds $buffers"
  }

  # Measure the span and mark special loads
  lassign [pin_location $type $object] x_min y_min
  set x_max $x_min
  set y_max $y_min
  set marks [dict create sram 0 port 0 enable 0]
  foreach load $loads {
    lassign $load load_type load_object
    lassign [pin_location $load_type $load_object] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
    if {$load_type == "port"} {
      dict set marks port 1
      continue
    }
    set master [[$load_object getInst] getMaster]
    set pin [[$load_object getMTerm] getName]
    if {[$master isBlock]} {
      dict set marks sram 1
    } elseif {[regexp {^ICG} [$master getName]] && $pin == "ENA"} {
      dict set marks enable 1
    }
  }
  set span [expr {double(($x_max - $x_min) + ($y_max - $y_min)) / $::dbu}]
  dict set figures $root [dict create driver $driver kind $kind unit $unit buffers $buffers \
    repeaters $repeaters fanout [llength $loads] span $span marks $marks loads $loads]
  incr walked
  if {$walked % 1000 == 0} {
    puts "buffer trace: $walked of [dict size $trees] trees walked forward after [elapsed]"
  }
}
puts "buffer trace: [dict size $trees] trees walked forward after [elapsed]"

# Sort the trees into bins
proc fanout_bin {fanout} {
  if {$fanout == 1} {
    return 1
  } elseif {$fanout <= 4} {
    return 2-4
  } elseif {$fanout <= 16} {
    return 5-16
  } elseif {$fanout <= 64} {
    return 17-64
  }
  return >64
}

proc span_bin {span} {
  if {$span < 20.0} {
    return <20
  } elseif {$span < 60.0} {
    return 20-60
  } elseif {$span < 150.0} {
    return 60-150
  }
  return >150
}

set kinds {flop logic SRAM port other}
set unit_counts {}
set fanout_counts {}
set span_counts {}
set mark_counts {}
dict for {root tree} $figures {
  set buffers [dict get $tree buffers]
  set unit [dict get $tree unit]
  dict incr unit_counts "$unit [dict get $tree kind]" $buffers
  dict incr unit_counts "$unit nets"
  dict incr unit_counts "$unit buffers" $buffers
  set fanout [fanout_bin [dict get $tree fanout]]
  set span [span_bin [dict get $tree span]]
  foreach {table bin} [list fanout_counts $fanout span_counts $span] {
    dict incr $table "$bin nets"
    dict incr $table "$bin buffers" $buffers
  }
  dict incr fanout_counts "$fanout $span" $buffers
  dict for {mark present} [dict get $tree marks] {
    if {$present} {
      dict incr mark_counts "$mark nets"
      dict incr mark_counts "$mark buffers" $buffers
    }
  }
}

proc count {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

proc share {part} {
  return [format "%5.1f%%" [expr {100.0 * $part / $::total}]]
}

# Print the driver units
puts ""
puts "Setup buffers of $def_file by the unit and kind of the tree's driver"
puts [format "%-18s %7s %7s %7s %6s %6s %6s %6s %6s" unit buffers share nets flop logic SRAM port other]
set units {}
foreach key [dict keys $unit_counts] {
  dict set units [lindex $key 0] 1
}
set unit_order [lsort -command {apply {{a b} {
  expr {[dict get $::unit_counts "$b buffers"] - [dict get $::unit_counts "$a buffers"]}
}}} [dict keys $units]]
set kind_totals {}
foreach unit $unit_order {
  set row [format "%-18s %7d %7s %7d" $unit [dict get $unit_counts "$unit buffers"] \
    [share [dict get $unit_counts "$unit buffers"]] [dict get $unit_counts "$unit nets"]]
  foreach kind $kinds {
    append row [format " %6d" [count $unit_counts "$unit $kind"]]
    dict incr kind_totals $kind [count $unit_counts "$unit $kind"]
  }
  puts $row
}
set row [format "%-18s %7d %7s %7d" total $total [share $total] [dict size $figures]]
foreach kind $kinds {
  append row [format " %6d" [dict get $kind_totals $kind]]
}
puts $row
puts "Gates (logic) take the unit of the nearest named cells in their fan-in. Other is clock gates and tie cells."

# Print the fan-out and span bins
puts ""
puts "Setup buffers by the original fan-out of their net (final loads past every buffer and inverter)"
puts [format "%-10s %7s %7s %7s" fan-out nets buffers share]
foreach bin {1 2-4 5-16 17-64 >64} {
  puts [format "%-10s %7d %7d %7s" $bin [count $fanout_counts "$bin nets"] [count $fanout_counts "$bin buffers"] \
    [share [count $fanout_counts "$bin buffers"]]]
}
puts ""
puts "Setup buffers by the span of their net (half-perimeter of driver and final loads)"
puts [format "%-10s %7s %7s %7s" "span um" nets buffers share]
foreach bin {<20 20-60 60-150 >150} {
  puts [format "%-10s %7d %7d %7s" $bin [count $span_counts "$bin nets"] [count $span_counts "$bin buffers"] \
    [share [count $span_counts "$bin buffers"]]]
}

puts ""
puts "Setup buffers by fan-out and span"
puts [format "%-10s %7s %7s %7s %7s" fan-out <20 20-60 60-150 >150]
foreach fanout {1 2-4 5-16 17-64 >64} {
  set row [format "%-10s" $fanout]
  foreach span {<20 20-60 60-150 >150} {
    append row [format " %7d" [count $fanout_counts "$fanout $span"]]
  }
  puts $row
}

# Print the special loads
puts ""
puts "Setup buffers on nets whose final loads include"
puts [format "%-30s %7s %7s %7s" loads nets buffers share]
foreach {mark label} {sram "SRAM pins" port "output ports" enable "clock gate enables (ICG*/ENA)"} {
  puts [format "%-30s %7d %7d %7s" $label [count $mark_counts "$mark nets"] [count $mark_counts "$mark buffers"] \
    [share [count $mark_counts "$mark buffers"]]]
}

# Print the most buffered nets
# Numbered gates among the loads take the unit of the nearest named cells in their fan-out.
puts ""
puts "The 20 nets with the most setup buffers"
puts [format "%-4s %-44s %-6s %-17s %7s %7s %7s  %s" rank driver kind unit buffers fan-out "span um" "load units"]
set ranked [lsort -command {apply {{a b} {
  set first [dict get $::figures $a]
  set second [dict get $::figures $b]
  set order [expr {[dict get $second buffers] - [dict get $first buffers]}]
  if {$order == 0} {
    set order [expr {[dict get $second fanout] - [dict get $first fanout]}]
  }
  return $order
}}} [dict keys $figures]]
set rank 0
foreach root [lrange $ranked 0 19] {
  set tree [dict get $figures $root]
  set load_units {}
  foreach load [dict get $tree loads] {
    lassign $load load_type load_object
    if {$load_type == "port"} {
      dict incr load_units port
      continue
    }
    set inst [$load_object getInst]
    set unit [named_unit $inst]
    if {$unit == ""} {
      set unit [nearby_unit $inst forward]
    }
    dict incr load_units $unit
  }
  set unit_list {}
  foreach {unit loads} [lsort -stride 2 -index 1 -integer -decreasing $load_units] {
    lappend unit_list "$unit $loads"
  }
  incr rank
  puts [format "%-4d %-44s %-6s %-17s %7d %7d %7.1f  %s" $rank [dict get $tree driver] [dict get $tree kind] \
    [dict get $tree unit] [dict get $tree buffers] [dict get $tree fanout] [dict get $tree span] [join $unit_list ", "]]
}

# Sum the buffers of the most buffered nets
set held 0
set rank 0
foreach root $ranked {
  incr held [dict get $figures $root buffers]
  incr rank
  if {$rank in {20 100 500}} {
    puts "buffer trace: the $rank nets with the most buffers hold $held ([string trim [share $held]])"
  }
}
puts "buffer trace: $total setup buffers on [dict size $figures] nets traced in [elapsed]"
exit 0

# Scan insertion

set scan_clock_chains {clk 15 pclk 1}
set scan_chain_file $build_dir/place/scan_chains.txt
if {[info exists input_stage] && $input_stage ni {floorplan place}} {
  set scan_chain_file $build_dir/cts/scan_chains.txt
}
set scan_gate_cell AND2x2_ASAP7_75t_R

# Give each flip-flop kind its scan twin
# By the kit's Liberty functions a scan flip-flop's QN gives the captured D, or SI in shift, just as
# the plain flip-flops' QN or Q gives D. The twin's QN therefore takes over the old output net with no
# inverter, and the chains do not invert.
set scan_twins {
  {^DFFHQNx([1-3])_(ASAP7_75t_[A-Z]+)$} SDFHx
  {^DFFHQx(4)_(ASAP7_75t_[A-Z]+)$}      SDFHx
  {^DFFLQNx([1-3])_(ASAP7_75t_[A-Z]+)$} SDFLx
  {^DFFLQx(4)_(ASAP7_75t_[A-Z]+)$}      SDFLx
}

proc scan_twin {master_name} {
  foreach {pattern twin} $::scan_twins {
    if {[regexp $pattern $master_name -> drive suffix]} {
      return ${twin}${drive}_$suffix
    }
  }
  return ""
}

proc is_flip_flop {master_name} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name]
}

proc is_scan_flip_flop {master_name} {
  return [regexp {^SDF[HL]x} $master_name]
}

# Swap every flip-flop for its scan twin
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable == "NULL"} {
    puts "ERROR: no scan_en net"
    exit 1
  }

  set swapped 0
  set failures 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_flip_flop $master_name] || [is_scan_flip_flop $master_name]} {
      continue
    }
    set twin_name [scan_twin $master_name]
    set twin [$db findMaster $twin_name]
    if {$twin_name == "" || $twin == "NULL"} {
      puts "ERROR: [$inst getName] ($master_name) has no scan twin"
      incr failures
      continue
    }

    # Note the old connections
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$iterm isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    if {[dict exists $nets Q]} {
      dict set nets QN [dict get $nets Q]
      dict unset nets Q
    }

    # Replace the instance under its own name
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }

  if {$failures > 0} {
    puts "ERROR: $failures flip-flops could not be swapped"
    exit 1
  }
  puts "scan: swapped $swapped flip-flops to scan flip-flops"
  scan_gate_enables
}

# Put the test enable of every clock gate on scan_en
# Synthesis ties the test enable of the gates that it infers low. In shift every gate must pass the
# clock, as the source's own gates do, so each tie is cut off and removed once it drives nothing.
proc scan_gate_enables {} {
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set moved 0
  set ties {}
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net == $scan_enable} {
      continue
    }
    if {$net != "NULL"} {
      set driver [net_driver $net]
      if {$driver == "NULL" || ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]]} {
        puts "ERROR: [$inst getName]/SE is driven by neither scan_en nor a low tie"
        exit 1
      }
      dict set ties [$driver getInst] $net
      $se disconnect
    }
    $se connect $scan_enable
    incr moved
  }
  set removed 0
  dict for {tie net} $ties {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "scan: $moved clock gate test enables moved to scan_en, $removed ties removed"
}

# Trace a clock pin back to its port
# Buffers, inverters and clock gates are passed through, so registers behind a gate join their root clock.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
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
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Trace a net back through buffers and inverter pairs to the pin or port that drives it
# An odd number of inverters on the way marks the driver with a leading "!".
proc logical_driver {net} {
  set sign ""
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return "$sign[$bterm getName]"
      }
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
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master_name]} {
      set sign [expr {$sign == "" ? "!" : ""}]
    } elseif {![regexp {^(BUF|HB)} $master_name]} {
      return "$sign[plain_name [$inst getName]]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
    if {$net == "NULL"} {
      return ""
    }
  }
  return ""
}

# Drop the database's escapes, so that names read as in the Verilog netlist
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc is_sync_first_stage {name} {
  return [regexp {(^|[./])meta($|[$\[])} $name]
}

# Order a chain's flip-flops through its strip
# The west half runs north to south and the east half back north, so both ends lie near the scan pins.
proc strip_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {([llength $by_x] + 1) / 2}]
  set west [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -index 2 [lrange $by_x $half end]]
  set order {}
  foreach flop [concat $west $east] {
    lappend order [lindex $flop 0]
  }
  return $order
}

# Keep a synchronizer's first stage off the end of a chain
proc move_sync_from_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![is_sync_first_stage [[lindex $order $i] getName]]} {
      break
    }
  }
  if {$i == $last} {
    return $order
  }
  set keep [lindex $order $i]
  set order [lreplace $order $i $i]
  return [linsert $order end $keep]
}

# Find the driving pin of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Look up the scan output gate's cell and check its pins
proc scan_gate_master {} {
  set master [[ord::get_db] findMaster $::scan_gate_cell]
  if {$master == "NULL"} {
    puts "ERROR: no $::scan_gate_cell in the loaded libraries"
    exit 1
  }
  foreach pin {A B Y} {
    if {[$master findMTerm $pin] == "NULL"} {
      puts "ERROR: $::scan_gate_cell has no pin $pin"
      exit 1
    }
  }
  return $master
}

# Put a cell on the row site nearest a port
proc place_beside_port {inst bterm} {
  set block [ord::get_db_block]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set nearest "NULL"
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$nearest == "NULL" || $distance < $nearest_distance} {
      set nearest $row
      set nearest_distance $distance
    }
  }
  if {$nearest == "NULL"} {
    puts "ERROR: no row to place [$inst getName] in"
    exit 1
  }
  set box [$nearest getBBox]
  set spacing [$nearest getSpacing]
  set last_site [expr {([$box xMax] - [$box xMin] - $width) / $spacing}]
  set site [expr {min(max(($x - [$box xMin]) / $spacing, 0), $last_site)}]
  $inst setOrient [$nearest getOrient]
  $inst setLocation [expr {[$box xMin] + $site * $spacing}] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Drive a scan output port from the end of its chain, gated by scan_en
# Chains that end on flip-flops without reset would leave the port unknown after reset. An AND
# with scan_en holds it low in functional mode, as the RTL's tie did, and passes the chain in shift.
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable == "NULL"} {
    puts "ERROR: no scan_en net"
    exit 1
  }
  regexp {\[(\d+)\]} $port -> index

  # Gate the chain's end
  set gate [odb::dbInst_create $block [scan_gate_master] scan_out_gate_$index]
  set gated_net [odb::dbNet_create $block scan_out_gated_$index]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated_net

  # Feed the port buffer from the gate
  # The tie is cut off, and the port buffer kept if synthesis left one.
  set driver [net_driver $port_net]
  set inst "NULL"
  if {$driver != "NULL"} {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
  }
  set tie_net "NULL"
  if {$inst != "NULL" && [regexp {^BUF} $master_name]} {
    set input [$inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $gated_net
    set buffer $inst
  } else {
    if {$inst != "NULL" && ![regexp {^TIE} $master_name]} {
      puts "ERROR: $port is driven by [$inst getName], not by a tie"
      exit 1
    }
    if {[llength [$port_net getITerms]] > ($inst == "NULL" ? 0 : 1) || [llength [$port_net getBTerms]] != 1} {
      puts "ERROR: the net of $port reaches other pins or ports"
      exit 1
    }
    if {$inst != "NULL"} {
      odb::dbInst_destroy $inst
    }
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $port_net
  }

  # Place the buffer and the gate beside the port
  place_beside_port $buffer $bterm
  place_beside_port $gate $bterm

  # Remove ties left without loads
  if {$tie_net != "NULL"} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
}

# Stitch the chains by location
proc scan_stitch {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Sort flip-flops by root clock
  set domains {}
  set failures 0
  set first_stages 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_flip_flop $master_name]} {
      continue
    }
    if {![is_scan_flip_flop $master_name]} {
      puts "ERROR: [$inst getName] ($master_name) is not a scan flip-flop"
      incr failures
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $::scan_clock_chains $root]} {
      puts "ERROR: [$inst getName] is clocked from '$root', which has no scan chain"
      incr failures
      continue
    }
    if {[is_sync_first_stage [$inst getName]]} {
      incr first_stages
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend domains $root [list $inst $x $y]
  }
  if {$failures > 0} {
    puts "ERROR: $failures flip-flops cannot be stitched"
    exit 1
  }
  if {$first_stages == 0} {
    puts "ERROR: no synchronizer first stage found by name, so chain ends cannot be checked"
    exit 1
  }
  puts "scan: $first_stages synchronizer first stages kept off chain ends"

  # Cut each clock's flip-flops into strips of equal count, west to east
  set chain 0
  set chains {}
  dict for {clock count} $::scan_clock_chains {
    if {![dict exists $domains $clock]} {
      puts "ERROR: no flip-flops on $clock"
      exit 1
    }
    set flops [lsort -real -index 1 [dict get $domains $clock]]
    set total [llength $flops]
    set start 0
    for {set k 0} {$k < $count} {incr k} {
      set length [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
      set strip [lrange $flops $start [expr {$start + $length - 1}]]
      set order [move_sync_from_end [strip_order $strip]]
      lappend chains [list $chain $clock $order]
      incr start $length
      incr chain
    }
  }

  # Connect scan inputs, flip-flop to flip-flop, and scan outputs
  foreach entry $chains {
    lassign $entry chain clock order
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output connect $net
      }
    }
    connect_scan_out "scan_out\[$chain\]" $net
  }

  # Write the chain list
  file mkdir [file dirname $::scan_chain_file]
  set out [open $::scan_chain_file w]
  puts $out "# chain clock scan_in scan_out length"
  foreach entry $chains {
    lassign $entry chain clock order
    puts $out "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  }
  puts $out "# chain position instance"
  foreach entry $chains {
    lassign $entry chain clock order
    set position 0
    foreach inst $order {
      puts $out "cell $chain $position [plain_name [$inst getName]]"
      incr position
    }
  }
  close $out

  foreach entry $chains {
    lassign $entry chain clock order
    puts [format "scan: chain %2d on %-4s %5d flip-flops" $chain $clock [llength $order]]
  }
  puts "scan: wrote $::scan_chain_file"
}

# Find an instance by its Verilog name
proc find_plain_inst {name} {
  if {![info exists ::plain_insts]} {
    foreach inst [[ord::get_db_block] getInsts] {
      set ::plain_insts([plain_name [$inst getName]]) $inst
    }
  }
  if {[info exists ::plain_insts($name)]} {
    return $::plain_insts($name)
  }
  return "NULL"
}

# Check the chains and enables against the netlist
# Buffers that repair has put on scan nets are traced through.
proc scan_verify {} {
  set block [ord::get_db_block]
  set failures 0

  # Check every enable
  foreach inst [$block getInsts] {
    set se [$inst findITerm SE]
    if {$se == "NULL"} {
      continue
    }
    set net [$se getNet]
    set driver [expr {$net == "NULL" ? "" : [logical_driver $net]}]
    if {$driver != "scan_en"} {
      puts "ERROR: [plain_name [$inst getName]]/SE is driven by '$driver', not by scan_en"
      incr failures
    }
  }

  # Walk each chain of the list
  set previous {}
  set chain -1
  set file [open $::scan_chain_file]
  foreach line [split [read $file] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] == "chain" && [llength $fields] == 6} {
      lassign $fields - number clock scan_in scan_out length
      dict set outputs $number $scan_out
      dict set inputs $number $scan_in
    } elseif {[lindex $fields 0] == "cell" && [llength $fields] == 4} {
      lassign $fields - number position name
      set inst [find_plain_inst $name]
      if {$inst == "NULL"} {
        puts "ERROR: chain $number lists $name, which is not in the design"
        incr failures
        continue
      }
      if {$number != $chain} {
        set expected [dict get $inputs $number]
        set chain $number
      } else {
        set expected "$previous/QN"
      }
      set net [[$inst findITerm SI] getNet]
      set driver [expr {$net == "NULL" ? "" : [logical_driver $net]}]
      if {$driver != $expected} {
        puts "ERROR: $name/SI is driven by '$driver', not by $expected"
        incr failures
      }
      set previous $name
      dict set lasts $number $name
    } elseif {[llength $fields] > 0 && [string index $line 0] != "#"} {
      puts "ERROR: unread line in $::scan_chain_file: $line"
      incr failures
    }
  }
  close $file

  # Check every scan output gate
  # Repair may swap the gate's input pins, so its inputs are compared in either order.
  dict for {number port} $outputs {
    set expected [list "[dict get $lasts $number]/QN" scan_en]
    set driver [logical_driver [[$block findBTerm $port] getNet]]
    set gate "NULL"
    if {[regexp {^([^!].*)/Y$} $driver -> gate_name]} {
      set gate [find_plain_inst $gate_name]
    }
    if {$gate == "NULL" || ![regexp {^AND2x} [[$gate getMaster] getName]]} {
      puts "ERROR: $port is driven by '$driver', not by an AND gate"
      incr failures
      continue
    }
    set inputs {}
    foreach pin {A B} {
      set net [[$gate findITerm $pin] getNet]
      lappend inputs [expr {$net == "NULL" ? "" : [logical_driver $net]}]
    }
    if {[lsort $inputs] != [lsort $expected]} {
      puts "ERROR: $port is gated from '[join $inputs {' and '}]', not from [join $expected { and }]"
      incr failures
    }
  }

  if {$failures > 0} {
    puts "ERROR: $failures scan connections are wrong"
    exit 1
  }
  puts "scan: every chain and enable checked against the netlist"
}

# Read a chain list into chain, clock and member names
proc read_chain_file {file_name} {
  set chains {}
  set handle [open $file_name]
  foreach line [split [read $handle] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index $line 0] == "#"} {
      continue
    }
    if {[lindex $fields 0] == "chain" && [llength $fields] == 6} {
      dict set chains [lindex $fields 1] clock [lindex $fields 2]
      dict set chains [lindex $fields 1] members {}
    } elseif {[lindex $fields 0] == "cell" && [llength $fields] == 4} {
      dict with chains [lindex $fields 1] {
        lappend members [lindex $fields 3]
      }
    } else {
      puts "ERROR: unread line in $file_name: $line"
      exit 1
    }
  }
  close $handle
  return $chains
}

# Remove buffers and inverters that drive nothing, back along their inputs
proc remove_dead_buffers {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 || $driver == "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$input != "NULL"} {
        lappend next $input
      }
    }
    set nets $next
  }
  return $removed
}

# Stitch each chain again in the order of its clock leaves
# Each chain keeps its flip-flops, which the placement stitch chose by location. Within a chain the
# flip-flops of one leaf (the buffer or clock gate that drives their clock pins) follow each other,
# and the leaves follow in falling order of their earliest clock arrival at the fast corner, so that
# every shift path is launched from the same leaf or a later one and needs no hold cells.
proc scan_restitch {chain_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains [read_chain_file $::scan_chain_file]
  set dead {}
  set joins 0

  dict for {chain entry} $chains {
    set clock [dict get $entry clock]
    set members [dict get $entry members]
    if {[llength $members] == 0} {
      puts "ERROR: chain $chain has no flip-flops"
      exit 1
    }

    # Note the chain's input net and its scan output gate
    set first [find_plain_inst [lindex $members 0]]
    set input_net [[$first findITerm SI] getNet]
    set gate [$block findInst scan_out_gate_$chain]
    if {$input_net == "NULL" || $gate == "NULL"} {
      puts "ERROR: chain $chain has no input net or no scan output gate"
      exit 1
    }
    set gate_input [$gate findITerm A]
    if {[logical_driver [$gate_input getNet]] != "[lindex $members end]/QN"} {
      set gate_input [$gate findITerm B]
    }

    # Group the flip-flops by leaf
    set leaves {}
    foreach name $members {
      set inst [find_plain_inst $name]
      if {$inst == "NULL"} {
        puts "ERROR: chain $chain lists $name, which is not in the design"
        exit 1
      }
      set clock_net [[$inst findITerm CLK] getNet]
      set driver [net_driver $clock_net]
      if {$driver == "NULL"} {
        puts "ERROR: $name has no driven clock"
        exit 1
      }
      set leaf [[$driver getInst] getName]
      set arrival [get_property [sta::find_pin $name/CLK] arrival_min_rise]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      dict lappend leaves $leaf [list $inst $x $y $arrival]
    }

    # Order the leaves by arrival, latest first, and each leaf's flip-flops through its area
    set ranked {}
    dict for {leaf flops} $leaves {
      set earliest [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 3}]]
      lappend ranked [list $leaf $earliest]
    }
    set order {}
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
      lappend order {*}[strip_order [dict get $leaves [lindex $entry 0]]]
    }
    set order [move_sync_from_end $order]
    incr joins [expr {[dict size $leaves] - 1}]

    # Connect the chain anew
    set net $input_net
    foreach inst $order {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old != "NULL" && $old != $net} {
        lappend dead $old
      }
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
    set old [$gate_input getNet]
    if {$old != $net} {
      lappend dead $old
    }
    $gate_input disconnect
    $gate_input connect $net
    dict set chains $chain members [lmap inst $order {plain_name [$inst getName]}]
    puts [format "scan: chain %2d on %-4s %5d flip-flops on %4d leaves" $chain $clock [llength $order] \
      [dict size $leaves]]
  }
  set removed [remove_dead_buffers $dead]
  puts "scan: chains stitched again with $joins joins between leaves, $removed unused buffers removed"

  # Write the new chain list
  file mkdir [file dirname $chain_file]
  set out [open $chain_file w]
  puts $out "# chain clock scan_in scan_out length"
  dict for {chain entry} $chains {
    puts $out "chain $chain [dict get $entry clock] scan_in\[$chain\] scan_out\[$chain\] [llength [dict get $entry members]]"
  }
  puts $out "# chain position instance"
  dict for {chain entry} $chains {
    set position 0
    foreach name [dict get $entry members] {
      puts $out "cell $chain $position $name"
      incr position
    }
  }
  close $out
  set ::scan_chain_file $chain_file
  puts "scan: wrote $chain_file"
}

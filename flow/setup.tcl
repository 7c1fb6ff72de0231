# Design setup

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $project_dir/build
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
}
set sdc_file $project_dir/constraints/kdb_func.sdc
if {[info exists ::env(FUNC_SDC)]} {
  set sdc_file [file normalize $::env(FUNC_SDC)]
}

set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set vt_flavors {R L SL}

# Read timing views
# Stages up to placement time the slow corner alone. A stage that repairs hold sets timing_corners
# to {SS FF} before it sources this file. The SRAMs have one typical view, which serves every corner.
set lib_dir $platform_dir/lib/NLDM
proc read_corner_views {corner args} {
  global lib_dir vt_flavors macro_masters
  foreach vt $vt_flavors {
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$args $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    read_liberty {*}$args $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty {*}$args $lib_dir/$master.lib
  }
}

if {[info exists timing_corners]} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    read_corner_views $corner -corner $corner
  }
} else {
  read_corner_views SS
}

# Read the layout views and the design
if {[info exists input_stage]} {
  puts "setup: reading $build_dir/$input_stage/kdb.odb"
  read_db $build_dir/$input_stage/kdb.odb
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  puts "setup: reading $build_dir/synth/kdb.v"
  read_verilog $build_dir/synth/kdb.v
  link_design kdb
}

# Read the constraints
# Fail on any SDC object that matches nothing, since the timer only warns and drops the line.
# Stages after the clock tree read them again, so that port budgets follow the built tree.
proc read_constraints {} {
  puts "setup: reading $::sdc_file"
  tee -variable sdc_messages [list read_sdc $::sdc_file]
  set sdc_misses [regexp -all -line {not found|does nothing} $sdc_messages]
  if {$sdc_misses > 0} {
    puts "ERROR: $sdc_misses constraint lines of $::sdc_file match nothing"
    exit 1
  }
}
read_constraints

# Set wire parasitics
source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops power grid analysis; use the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Keep signals on M2 to M7
# M8 and M9 carry only the power mesh. The floorplan sets these layers again once it has made the tracks.
set signal_layers M2-M7
set clock_layers M4-M7
if {[info exists input_stage]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Bar the kit's weak cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Repair hold with the kit's delay cells
# The HB delay cells give several times a buffer's delay in the same area, so hold repair alone may
# use them. Every other step keeps them barred with the other weak cells.
proc repair_hold {args} {
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold {*}$args
  set_dont_use $delay_cells
}

# Check that every supply pin is on its net and both grids are whole
proc check_supplies {args} {
  global_connect
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
        puts "ERROR: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    puts "ERROR: $unconnected supply pins unconnected"
    exit 1
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      puts "ERROR: $net fails the grid check: $message"
      exit 1
    }
  }
  puts "supplies: every supply pin connected, VDD and VSS grids whole"
}

# Check that every endpoint is timed
proc check_endpoints {} {
  tee -variable report [list check_setup -unconstrained_endpoints -verbose]
  if {[regexp -line {^Warning:.*unconstrained endpoints} $report]} {
    puts "ERROR: unconstrained endpoints"
    exit 1
  }
  puts "endpoints: every endpoint constrained"
}

# Report setup and hold at each corner
# Setup counts at the slow corner and hold at the fast one, but both sides are printed for each.
proc report_corners {title {file ""}} {
  set lines {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    set figures {}
    foreach side {max min} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      lappend figures [format "%s WNS %.1f ps TNS %.1f ps" [expr {$side == "max" ? "setup" : "hold"}] \
        [expr {min($worst, 0.0)}] $total]
    }
    lappend lines "$title: $name [join $figures {, }]"
  }
  foreach line $lines {
    puts $line
  }
  if {$file != ""} {
    set out [open $file [expr {[file exists $file] ? "a" : "w"}]]
    puts $out [join $lines "\n"]
    close $out
  }
}

# Count the cells that each step put in, by the prefix of their names
proc report_inserted_cells {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clkbuf|clkload|hold|rebuffer|split|wire|max_cap|max_length|input|output|delay|place|buffer|cloned|gate|load_slew|fanout)[_a-z]*[0-9]} \
        [$inst getName] -> prefix]} {
      dict incr counts $prefix
    }
  }
  foreach prefix [lsort [dict keys $counts]] {
    puts [format "inserted: %-10s %6d cells" $prefix [dict get $counts $prefix]]
  }
}

# Report the clock arrival of the registers, and of the port registers against their mean
# Sign-off holds the registers on port paths within 30 ps of the mean at every corner on ASAP7.
# The arrivals come from the sign-off helper that the constraints source, and leave out the SRAMs
# and clock gates.
proc report_port_registers {patterns limit} {
  set registers {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] == "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        dict set registers [get_full_name $cell]/CLK 1
      }
    }
  }
  set arrivals [::clock_arrival::sinks clk]
  if {[dict size $registers] == 0 || [dict size $arrivals] == 0} {
    puts "ERROR: no port registers or no clock arrivals to compare"
    exit 1
  }
  set failures 0
  dict for {corner pins} $arrivals {
    set named {}
    dict for {pin time} $pins {
      dict set named [get_full_name $pin] $time
    }
    set times [dict values $named]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "register arrivals: %s %.1f to %.1f ps, skew %.1f ps over %d registers" $corner \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
    set worst 0.0
    set worst_pin ""
    set over 0
    set missing 0
    foreach pin [dict keys $registers] {
      if {![dict exists $named $pin]} {
        incr missing
        continue
      }
      set offset [expr {[dict get $named $pin] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $pin
      }
      if {abs($offset) > $limit} {
        incr over
      }
    }
    puts [format "port registers: %s mean arrival %.1f ps, %d registers, worst %+.1f ps at %s, %d over %.0f ps" \
      $corner $mean [dict size $registers] $worst $worst_pin $over $limit]
    if {$missing > 0} {
      puts "port registers: $corner has $missing port registers without a rising-edge arrival"
    }
    incr failures $over
  }
  return $failures
}

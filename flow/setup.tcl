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

# Read timing views at the slow corner
set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_flavors {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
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
puts "setup: reading $sdc_file"
tee -variable sdc_messages [list read_sdc $sdc_file]
set sdc_misses [regexp -all -line {not found|does nothing} $sdc_messages]
if {$sdc_misses > 0} {
  puts "ERROR: $sdc_misses constraint lines of $sdc_file match nothing"
  exit 1
}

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

# Port timing of a timing model beside the routed design

set view_dir $::env(VIEW_DIR)
set corner $::env(ARCS_CORNER)
set source $::env(ARCS_SOURCE)
set out_file $::env(ARCS_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set ports {
  s_axis_tdata[0] s_axis_tdata[255] s_axis_tvalid s_axis_tready
  m_axis_tdata[0] m_axis_tdata[255] m_axis_tvalid m_axis_tready
  apb_paddr[2] apb_psel apb_pwdata[0] apb_prdata[0] apb_pready
}

# Take every stream and APB port when asked
# The clocks, resets and scan ports are left out, since they have no budget of their own here.
set all_ports [expr {[info exists ::env(ARCS_PORTS)] && $::env(ARCS_PORTS) == "all"}]
if {$all_ports} {
  set handle [open $view_dir/kdb.v]
  set netlist [read $handle]
  close $handle
  set ports {}
  foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $netlist] {
    if {![regexp {^(s_axis_|m_axis_|apb_)} $name]} {
      continue
    }
    if {[regexp {\[([0-9]+):([0-9]+)\]} $range -> high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    } else {
      lappend ports $name
    }
  }
  puts "port arcs: [llength $ports] stream and APB ports"
}

# Read the corner's cells and the SRAM views
foreach vt {R L SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$master.lib
}

# Read the block, as its model inside a wrapper or as the routed netlist
# The wrapper has the block's ports, so that both sessions take the same constraints.
if {$source == "model"} {
  read_liberty $view_dir/kdb_$corner.lib
  set handle [open $view_dir/kdb.v]
  set netlist [read $handle]
  close $handle
  set header [string range $netlist [string first "module kdb" $netlist] end]
  set declarations {}
  set names {}
  foreach line [split $header "\n"] {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|[A-Za-z0-9_]+\s+\S+\s*\()} $line] && [llength $names] > 0} {
      break
    }
  }
  set wrapper [file rootname $out_file]_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module kdb_chip ([join $names {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  kdb u_block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design kdb_chip
} else {
  read_verilog $view_dir/kdb.v
  link_design kdb
  read_spef $view_dir/kdb.spef
}

# Time each port against its clock's edge at the port
# Both sides see the same clocks, loads, derates and zero external delays. The model's arcs hold no
# derate, so the chip's own derates apply to them as to any cell.
create_clock -name clk -period 937 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 8 [all_outputs]
foreach port $ports {
  set clock [expr {[string match apb_* $port] ? "pclk" : "clk"}]
  if {[get_property [get_ports $port] direction] == "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$source == "routed"} {
  set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Write the worst setup and hold slack at each port, for each edge at the port
set handle [open $out_file w]
foreach port $ports {
  set object [get_ports $port]
  set direction [get_property $object direction]
  foreach {side check} {max setup min hold} {
    foreach edge {rise fall} {
      if {$direction == "input"} {
        set paths [find_timing_paths -${edge}_from $object -path_delay $side -group_path_count 1]
      } else {
        set paths [find_timing_paths -${edge}_to $object -path_delay $side -group_path_count 1]
      }
      # Note a port without a path when every port is taken
      # An input bit that no register reads has none, and the other side must agree.
      if {[llength $paths] == 0} {
        if {$all_ports} {
          puts $handle "$port $direction $check $edge none"
          puts "port arcs: $source $corner $port $check $edge has no path"
          continue
        }
        puts "ERROR: no $check path at $port, $edge"
        exit 1
      }
      set slack [get_property [lindex $paths 0] slack]
      puts $handle [format "%s %s %s %s %.1f" $port $direction $check $edge $slack]
      puts [format "port arcs: %s %s %s %s %s slack %.1f ps" $source $corner $port $check $edge $slack]
    }
  }
}
close $handle

# Set the routed slacks beside the model's
if {$source == "routed"} {
  set tolerance_ps $::env(ARCS_TOLERANCE_PS)
  set handle [open $::env(ARCS_MODEL)]
  set model_lines [split [string trim [read $handle]] "\n"]
  close $handle
  set handle [open $out_file]
  set routed_lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {[llength $model_lines] != [llength $routed_lines]} {
    puts "ERROR: the model gave [llength $model_lines] slacks and the routed design [llength $routed_lines]"
    exit 1
  }
  set failures 0
  set unloaded 0
  puts [format "%-18s %-6s %-5s %-4s %9s %9s %9s" port dir check edge model routed diff]
  foreach model_line $model_lines routed_line $routed_lines {
    lassign $model_line port direction check edge model_slack
    lassign $routed_line routed_port routed_direction routed_check routed_edge routed_slack
    if {$port != $routed_port || $check != $routed_check || $edge != $routed_edge} {
      puts "ERROR: model line '$model_line' and routed line '$routed_line' do not match"
      exit 1
    }
    if {$model_slack == "none" || $routed_slack == "none"} {
      if {$model_slack != $routed_slack} {
        puts "ERROR: at $port $check $edge the model gives $model_slack and the routed design $routed_slack"
        exit 1
      }
      incr unloaded
      continue
    }
    set difference [expr {$model_slack - $routed_slack}]
    set mark ""
    if {$difference > $tolerance_ps} {
      set mark " optimistic"
      incr failures
    } elseif {$difference < -$tolerance_ps} {
      set mark " pessimistic"
    }
    puts [format "%-18s %-6s %-5s %-4s %9.1f %9.1f %+9.1f%s" $port $direction $check $edge $model_slack $routed_slack $difference $mark]
  }

  # Fail on a model that promises more slack than the routed design has
  # A pessimistic model costs the chip margin only, so it is listed and passes.
  if {$failures > 0} {
    puts "ERROR: at $failures port checks the $corner model gives more than $tolerance_ps ps of slack beyond the routed design"
    exit 1
  }
  if {$unloaded > 0} {
    puts "port arcs: $unloaded port checks have no path in the model and none in the routed design"
  }
  puts "port arcs: the $corner model is within $tolerance_ps ps of the routed design or below it at [expr {[llength $model_lines] - $unloaded}] port checks"
}

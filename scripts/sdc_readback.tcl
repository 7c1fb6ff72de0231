# Hand-off constraints read back

package require json

set view_dir $::env(VIEW_DIR)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set report_file $::env(SIGNOFF_REPORT)
set tolerance_ps 2.0
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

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

# Read the views
puts "readback: $mode mode at $corner from $view_dir"
read_verilog $view_dir/kdb.v
link_design kdb
read_spef $view_dir/kdb.spef
file mkdir $view_dir/logs
set sdc_log $view_dir/logs/readback_${mode}_${corner}.sdc.log
log_begin $sdc_log
read_sdc $view_dir/kdb_$mode.sdc
log_end
set handle [open $sdc_log]
set sdc_messages [read $handle]
close $handle
if {[regexp -line {^(Warning|Error).*} $sdc_messages line]} {
  puts "ERROR: the constraints did not read cleanly: $line"
  exit 1
}

# Hold the scan enable at its loads instead of the port in shift mode
# The timer passes no rising edge through a clock gate whose test enable is held at 1, which would
# leave the gated registers untimed. The enable is therefore held at every load of its buffer tree
# but the gates' test enables. Those and the gates' functional enables are taken out of timing,
# since neither has a path while the test enable is held. The gated clocks then pass, while the
# flip-flops still select their scan inputs and the scan outputs stay open.
set handle [open $view_dir/kdb_$mode.sdc]
set sdc_text [read $handle]
close $handle
if {[regexp -line {^set_case_analysis 1 \[get_ports \{?scan_en\}?\]$} $sdc_text]} {
  set held {}
  set gate_enables {}
  set nets [get_nets scan_en]
  while {[llength $nets] > 0} {
    set next {}
    foreach load [get_pins -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[regexp {^ICG} $master]} {
        lappend gate_enables $load {*}[get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
      } else {
        lappend held $load
      }
    }
    set nets $next
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $held
  set_disable_timing $gate_enables
  set_false_path -to $gate_enables
  puts "readback: scan enable held at [llength $held] loads, [llength $gate_enables] clock gate enables out of timing"
}

# Compare the worst slack of each side with the sign-off run
set handle [open $report_file]
set report [json::json2dict [read $handle]]
close $handle
set figures [dict get $report figures]
set failures 0
foreach {side check} {max setup min hold} {
  set name ${check}_slack_${mode}_${corner}_ns
  if {![dict exists $figures $name]} {
    puts "ERROR: $report_file has no figure $name"
    exit 1
  }
  set signoff_ps [expr {1000.0 * [dict get $figures $name]}]
  set readback_ps [expr {1e12 * [sta::worst_slack_cmd $side]}]
  set difference [expr {$readback_ps - $signoff_ps}]
  set verdict [expr {abs($difference) <= $tolerance_ps ? "agrees" : "DIFFERS"}]
  puts [format "readback: %s %s %s slack %.1f ps, sign-off %.1f ps, difference %+.1f ps, %s" \
    $mode $corner $check $readback_ps $signoff_ps $difference $verdict]
  if {$verdict != "agrees"} {
    incr failures
  }
}
if {$failures > 0} {
  puts "ERROR: $failures slacks differ from sign-off by more than $tolerance_ps ps"
  exit 1
}

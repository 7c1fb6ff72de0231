# Hand-off views

set view_dir [file normalize $::env(VIEW_DIR)]
set view_corner $::env(VIEW_CORNER)
set view_outputs $::env(VIEW_OUTPUTS)
set view_sdc [file normalize $::env(VIEW_SDC)]
file mkdir $view_dir

# Take the port drivers out of the constraints of a timing model
# The chip gives its own drivers, and a driving cell here would be counted into every arc of the
# model.
set ::env(FUNC_SDC) $view_sdc
if {"lib" in $view_outputs} {
  set handle [open $view_sdc]
  set sdc_text [read $handle]
  close $handle
  file mkdir $view_dir/logs
  set sdc_copy $view_dir/logs/[file rootname [file tail $view_sdc]]_${view_corner}_no_drivers.sdc
  set handle [open $sdc_copy w]
  foreach line [split $sdc_text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $handle $line
    }
  }
  close $handle
  set ::env(FUNC_SDC) $sdc_copy
}

# Read the finished design
# A timing model is written in a session of one corner, since with several loaded the fast model
# takes the slow clock-to-output. The constraints are written with the slow and fast corners loaded,
# so that the register that the port budgets count from lies near the mean clock arrival at both.
set timing_corners [list $view_corner]
if {"sdc" in $view_outputs} {
  set timing_corners {SS FF}
}
set input_stage final
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/routed.tcl
set_propagated_clock [all_clocks]

# Read the parasitics of the views
# They come from the open extraction, whose figures sign-off shares, and are read once for each
# corner of the session.
foreach corner $timing_corners {
  read_spef -corner $corner $view_dir/kdb.spef
}

# Write the timing model
if {"lib" in $view_outputs} {
  write_timing_model -library_name kdb_$view_corner $view_dir/kdb_$view_corner.lib
  puts "views: wrote $view_dir/kdb_$view_corner.lib"
}

# Write the netlist
if {"netlist" in $view_outputs} {
  write_verilog $view_dir/kdb.v
  puts "views: wrote $view_dir/kdb.v"
}

# Write the stand-alone constraints
# The written file holds the constraints as the timer resolved them: values, object names and the
# register clock pins that the port budgets count from, with no variable, procedure or sourced file.
# They are read again on the extracted wires first, since the register whose clock arrival lies
# nearest the mean is chosen when they are read.
if {"sdc" in $view_outputs} {
  set sdc_name $::env(VIEW_SDC_NAME)
  read_constraints
  write_sdc -no_timestamp $view_dir/${sdc_name}.raw

  # Drop the corner's library from the port drivers, and one-line commands written once for each corner
  # The driving cell is then found in whichever corner the reader loads.
  set handle [open $view_dir/${sdc_name}.raw]
  set lines [split [read $handle] "\n"]
  close $handle
  set handle [open $view_dir/$sdc_name w]
  set written {}
  foreach line $lines {
    regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
    if {[regexp {^set_.*[^\\]$} $line] && [dict exists $written $line]} {
      continue
    }
    puts $handle $line
    dict set written $line 1
  }
  close $handle
  file delete $view_dir/${sdc_name}.raw
  puts "views: wrote $view_dir/$sdc_name"
}

# Write the abstract
if {"lef" in $view_outputs} {
  write_abstract_lef $view_dir/kdb.lef
  puts "views: wrote $view_dir/kdb.lef"
}

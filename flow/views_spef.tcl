# Hand-off parasitics

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set layout_dir [file normalize $::env(BUILD_DIR)]
set view_dir [file normalize $::env(VIEW_DIR)]
file mkdir $view_dir

# Read the finished layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $layout_dir/final/kdb.def

# Set the kit's via resistances
# The technology LEF gives the cuts no resistance. The platform's settings give it in kilohms.
set handle [open $platform_dir/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * $kilohms}]
  }
}
close $handle

# Extract with coupling and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/kdb.spef
puts "views: wrote $view_dir/kdb.spef"

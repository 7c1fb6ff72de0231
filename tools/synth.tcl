# kdb synthesis

# Read the run settings
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set sdc $env(SYNTH_SDC)
set sources $env(SYNTH_SOURCES)
set bins $env(SYNTH_BINS)
set threads $env(SYNTH_THREADS)
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out
set_thread_count $threads

# Read the slow libraries, standard cells first for the units and the macros last
foreach vt {L SL R} {
  foreach group {INVBUF_ SIMPLE_ AO_ OA_} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layouts for wire estimates
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef -library $platform/lef/$macro.lef
}
source $platform/setRC.tcl

# Bar the cells that layout cannot use
# DFFHQx4 has no scan twin and the asynchronous flop has none either, so both stay out of the
# netlist. Scan flops are swapped in by layout after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQN*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# Keep every register of the source under its own name
# The sign-off check pairs registers by name with the RTL, so none may be joined, dropped as
# constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

# Read the design
if {$bins ne ""} {
  read_rtl -top $top -parameter BINS=$bins {*}$sources
} else {
  read_rtl -top $top {*}$sources
}
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# Keep the clock gates that the source places
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Gate the clock of each register group that shares a load enable
# Groups of 8 to 32 flops share one gate, placed by layout beside its group. The test enable of
# every gate is scan_en, as in the source's own gates.
set gating_options {-cells ICGx2_ASAP7_75t_R -min_bits 8 -max_bits 32}

# Leave ungated the registers that the revision before this one had no gate for
# An ECO synthesis reads the list, so that its gates clock the same register groups as those of the
# layout that it changes. Without it the patched RTL regroups some registers and the netlist
# comparison finds clock gates that the layout lacks.
if {[info exists env(SYNTH_UNGATED)] && $env(SYNTH_UNGATED) ne ""} {
  set handle [open $env(SYNTH_UNGATED)]
  set ungated [split [string trim [read $handle]] "\n"]
  close $handle
  if {[llength $ungated] > 0} {
    lappend gating_options -except $ungated
  }
  puts "synth: [llength $ungated] registers kept ungated as listed in $env(SYNTH_UNGATED)"
}
set_clock_gating {*}$gating_options

# Build
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
report_cell_usage -flat > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt

# Spare pool check, sourced by the layout targets check

# Spare targets
set spare_reach_um 30.0
set largest_spare_area_pct 2.0
set spares_in_use 0
if {[llength $argv] > 3} {
  set spares_in_use [lindex $argv 3]
}

# Read the pin directions
set pin_directions {}
set master_pins {}
foreach path $lef_files {
  set macro ""
  set pin ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
      dict set pin_directions $macro/$pin $direction
      dict lappend master_pins $macro [list $pin $direction]
      set pin ""
    }
  }
}

# Read the components and nets of the last layout
set spare_stage [lindex $layouts end-1]
set spare_def [lindex $layouts end]
set components {}
set nets {}
set pin_nets {}
set section ""
set net ""
set collecting 0
set handle [open $spare_def]
while {[gets $handle line] >= 0} {
  set first [string index $line 0]
  if {$first in {C N E}} {
    if {[regexp {^(COMPONENTS|NETS)\s} $line -> section]} {
      continue
    }
    if {[regexp {^END (COMPONENTS|NETS)} $line]} {
      set section ""
      continue
    }
  }
  if {$section eq "COMPONENTS"} {
    if {[string match "*FILLER*" $line]} {
      continue
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name master x y]} {
      dict set components [string map {\\ {}} $name] [list $master $x $y]
    }
  } elseif {$section eq "NETS"} {
    set line [string trimleft $line]
    if {[string index $line 0] eq "-"} {
      regexp {^-\s+(\S+)(.*)$} $line -> net line
      set net [string map {\\ {}} $net]
      set collecting 1
    } elseif {!$collecting} {
      continue
    }
    set head [lindex [split $line "+;"] 0]
    foreach {- inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head] {
      set inst [string map {\\ {}} $inst]
      dict lappend nets $net [list $inst $pin]
      if {$inst ne "PIN"} {
        dict set pin_nets $inst/$pin $net
      }
    }
    if {[string first "+" $line] >= 0 || [string first ";" $line] >= 0} {
      set collecting 0
    }
  }
}
close $handle
if {[dict size $components] == 0 || [dict size $nets] == 0} {
  puts "FAIL: no components or nets read from $spare_def"
  exit 1
}

proc pin_direction {master pin} {
  if {![dict exists $::pin_directions $master/$pin]} {
    puts "FAIL: no direction of pin $pin of $master"
    exit 1
  }
  return [dict get $::pin_directions $master/$pin]
}

# Find a net's driving pin
proc net_driver {net} {
  foreach entry [dict get $::nets $net] {
    lassign $entry inst pin
    if {$inst eq "PIN"} {
      continue
    }
    set master [lindex [dict get $::components $inst] 0]
    if {[pin_direction $master $pin] eq "OUTPUT"} {
      return $entry
    }
  }
  return {}
}

proc is_tied {inst pin} {
  if {![dict exists $::pin_nets $inst/$pin]} {
    return 0
  }
  set driver [net_driver [dict get $::pin_nets $inst/$pin]]
  return [expr {$driver ne {} && [regexp {^TIE(HI|LO)x} [lindex [dict get $::components [lindex $driver 0]] 0]]}]
}

# Loads of a net other than the given pin
proc net_loads {net driver} {
  set loads {}
  foreach entry [dict get $::nets $net] {
    if {$entry ne $driver} {
      lappend loads $entry
    }
  }
  return $loads
}

# Check that a spare flip-flop's output reaches only scan inputs and scan outputs
# Hold buffers of the shift paths and the gates of the scan outputs are passed through.
proc scan_only {net depth} {
  if {$depth > 8} {
    return 0
  }
  foreach entry [dict get $::nets $net] {
    lassign $entry inst pin
    if {$inst eq "PIN"} {
      if {![regexp {^scan_out\[\d+\]$} $pin]} {
        return 0
      }
      continue
    }
    set master [lindex [dict get $::components $inst] 0]
    if {[pin_direction $master $pin] eq "OUTPUT"} {
      continue
    }
    if {$pin eq "SI" && [regexp {^SDF} $master]} {
      continue
    }
    if {![regexp {^(BUF|HB|INV|AND2)} $master] || ![dict exists $::pin_nets $inst/Y]} {
      return 0
    }
    if {![scan_only [dict get $::pin_nets $inst/Y] [expr {$depth + 1}]]} {
      return 0
    }
  }
  return 1
}

# Sort the spares into clusters and kinds
set clusters {}
set kinds {}
set spare_area 0.0
set spare_cells 0
set cell_area 0.0
set used 0
set used_kinds {}
set spare_misses 0
dict for {name component} $components {
  lassign $component master x y
  set kind [master_kind $master]
  if {$kind in {macro physical}} {
    continue
  }
  lassign [dict get $sizes $master] width height
  set cell_area [expr {$cell_area + $width * $height}]
  if {![regexp {^(spare_[a-z0-9]+_\d+)_([a-z]+)\d+$} $name -> cluster spare_kind]} {
    continue
  }
  set spare_area [expr {$spare_area + $width * $height}]
  incr spare_cells
  dict lappend clusters $cluster [list [expr {$x + $width * $dbu / 2.0}] [expr {$y + $height * $dbu / 2.0}]]
  dict incr kinds $spare_kind

  # Check the spare's pins
  set outputs {}
  set inputs {}
  foreach entry [dict get $master_pins $master] {
    lassign $entry pin direction
    if {$direction eq "OUTPUT"} {
      lappend outputs $pin
    } elseif {$direction eq "INPUT"} {
      lappend inputs $pin
    }
  }
  set loaded 0
  foreach pin $outputs {
    if {[dict exists $pin_nets $name/$pin] && [llength [net_loads [dict get $pin_nets $name/$pin] [list $name $pin]]] > 0} {
      set loaded 1
    }
  }
  if {$spare_kind in {tiehi tielo}} {
    continue
  }
  if {$spare_kind eq "flop"} {
    if {![is_tied $name D]} {
      fail "$spare_stage: spare flip-flop $name has D untied"
      incr spare_misses
    }
    if {![dict exists $pin_nets $name/QN] || ![scan_only [dict get $pin_nets $name/QN] 0]} {
      fail "$spare_stage: spare flip-flop $name drives more than its scan chain"
      incr spare_misses
    }
    continue
  }
  if {$loaded} {
    incr used
    dict incr used_kinds $spare_kind
    continue
  }
  foreach pin $inputs {
    if {![is_tied $name $pin]} {
      fail "$spare_stage: spare $name has input $pin untied"
      incr spare_misses
    }
  }
}
if {[dict size $clusters] == 0} {
  fail "$spare_stage: no spare cells (spare_*) in $spare_def"
} else {
  puts [format "check: %s: %d spare clusters, %d cells, %.1f um2, %.2f%% of the standard-cell area" \
    $spare_stage [dict size $clusters] $spare_cells \
    $spare_area [expr {100.0 * $spare_area / $cell_area}]]
  set kind_list {}
  foreach kind [lsort [dict keys $kinds]] {
    lappend kind_list "$kind [dict get $kinds $kind]"
  }
  puts "check: $spare_stage: spares by kind: [join $kind_list {, }]"
  if {100.0 * $spare_area / $cell_area > $largest_spare_area_pct} {
    fail [format "%s: spares take %.2f%% of the standard-cell area, over %.0f%%" $spare_stage \
      [expr {100.0 * $spare_area / $cell_area}] $largest_spare_area_pct]
  }
}

# Check the spares in use
if {$used != $spares_in_use} {
  fail "$spare_stage: $used spare gates drive a load, where the revision uses $spares_in_use"
} elseif {$used > 0} {
  set kind_list {}
  foreach kind [lsort [dict keys $used_kinds]] {
    lappend kind_list "$kind [dict get $used_kinds $kind]"
  }
  puts "check: $spare_stage: $used spare gates in use ([join $kind_list {, }])"
}
if {$spare_misses == 0} {
  puts "check: $spare_stage: every unused spare gate has its inputs tied and no load, every spare flip-flop D tied and QN on its chain"
}

# Count the clusters by region
# The macro row's extent splits the core into the band above it, the strips at its ends and the
# channels between its macros.
set macro_x0 {}
set macro_x1 {}
set macro_top {}
dict for {name component} $components {
  lassign $component master x y
  if {[master_kind $master] ne "macro"} {
    continue
  }
  lassign [dict get $sizes $master] width height
  set right [expr {$x + round($width * $dbu)}]
  set top [expr {$y + round($height * $dbu)}]
  set macro_x0 [expr {$macro_x0 eq {} ? $x : min($macro_x0, $x)}]
  set macro_x1 [expr {$macro_x1 eq {} ? $right : max($macro_x1, $right)}]
  set macro_top [expr {$macro_top eq {} ? $top : max($macro_top, $top)}]
}
set centres {}
set regions {}
dict for {cluster points} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  lappend centres [list $x $y]
  if {$y >= $macro_top} {
    set region band
  } elseif {$x < $macro_x0} {
    set region west
  } elseif {$x > $macro_x1} {
    set region east
  } else {
    set region channels
  }
  dict incr regions $region
}
set region_list {}
foreach region {band channels west east} {
  lappend region_list "$region [expr {[dict exists $regions $region] ? [dict get $regions $region] : 0}]"
}
puts "check: $spare_stage: spare clusters by region: [join $region_list {, }]"

# Check the distance rule
# Every standard cell, spares and taps aside, must lie within reach of a cluster's centre.
set farthest 0.0
set farthest_cell ""
set beyond 0
set reach [expr {$spare_reach_um * $dbu}]
dict for {name component} $components {
  lassign $component master x y
  if {[master_kind $master] in {macro physical} || [string match spare_* $name]} {
    continue
  }
  lassign [dict get $sizes $master] width height
  set cell_x [expr {$x + $width * $dbu / 2.0}]
  set cell_y [expr {$y + $height * $dbu / 2.0}]
  set nearest {}
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set distance [expr {abs($cell_x - $centre_x) + abs($cell_y - $centre_y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell $name
  }
  if {$nearest > $reach} {
    incr beyond
  }
}
if {$beyond > 0} {
  fail [format "%s: %d cells lie over %.0f um from every spare cluster, the farthest %s at %.1f um" \
    $spare_stage $beyond $spare_reach_um $farthest_cell [expr {$farthest / $dbu}]]
} else {
  puts [format "check: %s: every cell within %.0f um of a spare cluster, the farthest %s at %.1f um" \
    $spare_stage $spare_reach_um $farthest_cell [expr {$farthest / $dbu}]]
}

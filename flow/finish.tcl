# Finishing

set input_stage fix
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set result_dir $build_dir/final
file mkdir $result_dir
set start [clock seconds]

proc elapsed {} {
  return [format "%d s" [expr {[clock seconds] - $::start}]]
}

# Fill the rows
# Fill cells carry no signal metal, so they go in after routing. Decap cells are left out, since
# their M1 can come too close to the routed wires. Each flavor's gaps take its own fill cells.
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement
puts "finish: rows filled after [elapsed]"

# Check the netlist against the flow's gates
scan_verify
check_supplies

# Write the final views
write_db $result_dir/kdb.odb
write_def $result_dir/kdb.def
write_verilog $result_dir/kdb.v
puts "finish: wrote $result_dir/kdb.odb, kdb.def and kdb.v after [elapsed]"

# Merge the cell layouts into the GDS
# KLayout reads the DEF with the kit's layer map and the LEFs given here by full path, since the
# technology file names its LEF relative to the DEF's folder and vias would go missing. The SRAMs
# have no layout in the kit and stay empty cells.
set merge_script {
import re
import sys

import klayout.db as db


def main(tech_file, def_file, out_file, top, lefs, cell_files, allow_empty):
    print(f"merge: reading {def_file}")
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)

    # Empty the cells that the LEFs drew, keeping the vias
    top_index = layout.cell(top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()

    # Read the cell layouts
    for path in cell_files:
        print(f"merge: reading {path}")
        layout.read(path)

    # Copy the design's own tree
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(layout.cell(top))

    # Check for cells without a layout
    errors = 0
    allowed = re.compile(allow_empty)
    for cell in merged.each_cell():
        if cell.is_empty() and not allowed.match(cell.name):
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print(f"ERROR: cell {cell.name} is not placed in {top}")
            errors += 1
    if errors:
        return 1

    merged.write(out_file)
    print(f"merge: wrote {out_file} with {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    sys.exit(main(arguments[0], arguments[1], arguments[2], arguments[3],
                  arguments[4].split(","), arguments[5].split(","), arguments[6]))
}
set merge_file $result_dir/merge_gds.py
set handle [open $merge_file w]
puts $handle $merge_script
close $handle

set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavors {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lefs $platform_dir/lef/$master.lef
}
set cell_files {}
foreach vt $vt_flavors {
  lappend cell_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach path [concat $lefs $cell_files] {
  if {![file readable $path]} {
    puts "ERROR: cannot read $path"
    exit 1
  }
}
if {[catch {exec $::env(PYTHON_EXE) $merge_file $platform_dir/KLayout/asap7.lyt $result_dir/kdb.def \
    $result_dir/kdb.gds kdb [join $lefs ,] [join $cell_files ,] {fakeram.*} >@ stdout 2>@ stderr} message]} {
  puts "ERROR: the GDS merge failed: $message"
  exit 1
}
puts "finish: wrote $result_dir/kdb.gds after [elapsed]"

# Draw the layout
exec python3 $project_dir/scripts/picture.py $result_dir/kdb.def $result_dir/kdb.png >@ stdout
puts "finish: wrote $result_dir after [elapsed]"

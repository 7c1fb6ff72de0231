#!/usr/bin/env python3
"""Layout picture"""

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"]
VT_FLAVORS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser(description="Draw a DEF of kdb to a PNG with OpenROAD.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png_file", type=Path)
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--mark", help="name pattern of instances to highlight, such as spare_*")
    options = parser.parse_args()

    # Find the kit's views
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    lefs = [platform / "asap7_tech_1x_201209.lef"]
    lefs += [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VT_FLAVORS]
    lefs += [platform / f"{macro}.lef" for macro in MACROS]
    for path in lefs + [options.def_file]:
        if not path.is_file():
            sys.exit(f"ERROR: {path} not found")

    # Draw the layout
    # The picture is taken inside a headless GUI session. Signal and supply wiring is hidden, so that
    # the macros, the placement density and the pin markers stay legible at a small size.
    png = options.png_file.resolve()
    view = [
        "gui::fit",
        'gui::set_display_controls "*" visible false',
        'gui::set_display_controls "Layers/*" visible true',
        'gui::set_display_controls "Instances/*" visible true',
        'gui::set_display_controls "Instances/Physical/*" visible false',
        'gui::set_display_controls "Nets/*" visible true',
        'gui::set_display_controls "Nets/Power" visible false',
        'gui::set_display_controls "Nets/Ground" visible false',
        'gui::set_display_controls "Shape Types/*" visible true',
        'gui::set_display_controls "Shape Types/Routing/*" visible false',
        'gui::set_display_controls "Misc/Instances/*" visible true',
        'gui::set_display_controls "Misc/Scale bar" visible true',
        'gui::set_display_controls "Heat Maps/Placement Density" visible true',
        "gui::set_heatmap Placement ShowLegend 1",
        "gui::set_heatmap Placement GridX 4",
        "gui::set_heatmap Placement GridY 4",
        "gui::set_heatmap Placement Alpha 90",
    ]
    if options.mark:
        view.append(f'select -type Inst -name "{options.mark}" -highlight 0')
    view.append(f"save_image -width {options.width} {png}")
    print(f"picture: drawing {options.def_file} to {png}", flush=True)
    png.unlink(missing_ok=True)
    with tempfile.TemporaryDirectory() as folder:
        view_script = Path(folder) / "view.tcl"
        view_script.write_text("\n".join(view) + "\n")
        script = [f"read_lef {path}" for path in lefs]
        script += [f"read_def {options.def_file.resolve()}", f'gui::show "source {view_script}" false']
        main_script = Path(folder) / "picture.tcl"
        main_script.write_text("\n".join(script) + "\n")
        environment = dict(os.environ, QT_QPA_PLATFORM="offscreen", XDG_RUNTIME_DIR=folder)
        result = subprocess.run(["openroad", "-no_init", "-exit", str(main_script)],
                                env=environment, capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not png.is_file() or png.stat().st_size == 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"ERROR: no picture written to {png}")
    print(f"picture: wrote {png}")


if __name__ == "__main__":
    main()

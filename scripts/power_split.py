#!/usr/bin/env python3
# Sign-off power split

import argparse
import json
import math
import re
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "macro_power_mw", "clock_power_mw", "sequential_power_mw"]
PARTS = ["spare cells", "flip-flops", "clock gates", "clock buffers", "setup buffers", "hold buffers",
         "port and slew buffers", "flip-flop output inverters", "logic", "tie/fill/tap"]
TOLERANCE_MW = 0.01
SPARE_LIMIT_MW = 0.2

FLIP_FLOP = re.compile(r"(ASYNC_)?DFF|SDF")
INVERTER = re.compile(r"(CK)?INV")
PHYSICAL = re.compile(r"TIE|FILLER|TAPCELL|DECAP")
SPARE = re.compile(r"spare_")
CLOCK_BUFFER = re.compile(r"clkbuf|clkload|.*_clock_buffer\d*$")
SETUP_BUFFER = re.compile(r"(rebuffer|split)\d")
HOLD_BUFFER = re.compile(r"hold\d")
PORT_BUFFER = re.compile(r"(input|output|max_cap|max_length|wire|load_slew|fanout|buffer)\d|scan_out_")
DECLARATION = re.compile(r"(input|output|inout|wire|supply0|supply1|tri)\b")
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
ASSIGN = re.compile(r"assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


class SplitError(Exception):
    pass


def progress(text):
    print(f"power split: {text}", flush=True)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_standard(master):
    return "_ASAP7_" in master


# Read the run's figures
def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        raise SplitError(f"{path} not found")
    try:
        figures = json.loads(path.read_text()).get("figures", {})
    except json.JSONDecodeError as error:
        raise SplitError(f"{path}: {error}")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise SplitError(f"{path}: no figure {', '.join(missing)}")
    return figures


# Read the full-activity SRAM figures
def read_macro_mw(path):
    if not path.is_file():
        raise SplitError(f"{path} not found")
    try:
        macro_mw = tomllib.loads(path.read_text()).get("power", {}).get("macro_mw")
    except tomllib.TOMLDecodeError as error:
        raise SplitError(f"{path}: {error}")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise SplitError(f"{path}: no [power] macro_mw")
    for master, milliwatts in macro_mw.items():
        if not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
            raise SplitError(f"{path}: macro_mw.{master} is not a power above zero")
    return macro_mw


# Read the instance table
def read_instances(path):
    if not path.is_file():
        raise SplitError(f"{path} not found")
    instances = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise SplitError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SplitError(f"{path} line {number}: {len(fields)} fields, expected {len(header)}")
            name, master, *text = (fields[position] for position in index)
            try:
                watts = [float(value) for value in text]
            except ValueError:
                raise SplitError(f"{path} line {number}: a power is not a number: {line.strip()}")
            if not name or not master or not all(math.isfinite(value) for value in watts):
                raise SplitError(f"{path} line {number}: unparsed row: {line.strip()}")
            # The timer writes the total on its own, so a row whose parts do not add up is taken as damaged.
            if abs(sum(watts[:3]) - watts[3]) > 1e-6 * abs(watts[3]) + 1e-15:
                raise SplitError(f"{path} line {number}: internal, switching and leakage do not add up to total_w")
            instances.append((name, master, [value * 1e3 for value in watts]))
    if not instances:
        raise SplitError(f"{path}: no instance rows")
    return instances


# Find the inverters on flip-flop outputs
def read_output_inverters(path, instances):
    if not path.is_file():
        raise SplitError(f"{path} not found")
    masters = {}
    inverter_inputs = {}
    inverted_outputs = set()
    aliases = {}
    modules = 0
    for number, statement in enumerate(path.read_text().split(";"), 1):
        statement = re.sub(r"^\s*endmodule\b", "", statement.strip()).strip()
        if not statement or DECLARATION.match(statement):
            continue
        if statement.startswith("module"):
            modules += 1
            if modules > 1:
                raise SplitError(f"{path}: more than one module, only a flat netlist is read")
            continue
        if statement.startswith("assign"):
            match = ASSIGN.match(statement)
            if not match:
                raise SplitError(f"{path} statement {number}: unparsed assign: {statement[:80]}")
            aliases[unescape(match[1])] = unescape(match[2])
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            raise SplitError(f"{path} statement {number}: unparsed: {statement[:80]}")
        master, name = match[1], unescape(match[2])
        pins = {pin: unescape(net) for pin, net in PIN.findall(match[3])}
        masters[name] = master
        if FLIP_FLOP.match(master):
            if "QN" not in pins and "Q" not in pins:
                raise SplitError(f"{path}: flip-flop {name} has no Q or QN pin")
            if pins.get("QN"):
                inverted_outputs.add(pins["QN"])
        elif INVERTER.match(master):
            if not pins.get("A"):
                raise SplitError(f"{path}: inverter {name} has no input net")
            inverter_inputs[name] = pins["A"]
    if not masters:
        raise SplitError(f"{path}: no instances read")

    # Check that the netlist is the run's own
    differ = [name for name, master, _ in instances if masters.get(name) != master]
    if differ or len(masters) != len(instances):
        example = differ[0] if differ else "(count)"
        raise SplitError(f"{path} does not match the instance table: {len(differ)} instances differ, "
                         f"{len(masters)} in the netlist, {len(instances)} in the table; first: {example}")

    def source(net):
        for _ in range(len(aliases) + 1):
            if net not in aliases:
                return net
            net = aliases[net]
        raise SplitError(f"{path}: assign loop at {net}")

    return {name for name, net in inverter_inputs.items() if source(net) in inverted_outputs}


# Sort a standard cell into its part
def part_of(name, master, output_inverters):
    if SPARE.match(name):
        return "spare cells"
    if PHYSICAL.match(master):
        return "tie/fill/tap"
    if master.startswith("ICG"):
        return "clock gates"
    if FLIP_FLOP.match(master):
        return "flip-flops"
    if CLOCK_BUFFER.match(name):
        return "clock buffers"
    if SETUP_BUFFER.match(name):
        return "setup buffers"
    if HOLD_BUFFER.match(name):
        return "hold buffers"
    if PORT_BUFFER.match(name):
        return "port and slew buffers"
    if output_inverters is not None and name in output_inverters:
        return "flip-flop output inverters"
    return "logic"


def format_row(label, cells, values, width):
    numbers = ["-" if value is None else f"{value:.3f}" for value in values]
    return f"{label:<{width}} {cells:>8} " + " ".join(f"{number:>10}" for number in numbers)


def main():
    parser = argparse.ArgumentParser(description="split the power of a sign-off run into parts")
    parser.add_argument("run", type=Path, help="sign-off run folder, holding report.json and power/instances.tsv")
    parser.add_argument("--netlist", type=Path, help="final netlist of the run, to find the flip-flop output inverters")
    parser.add_argument("--limits", type=Path, default=Path(__file__).resolve().parent.parent / "signoff" / "kdb.limits.toml",
                        help="limits file with [power] macro_mw")
    parser.add_argument("--out", type=Path, help="TSV file to write the table to")
    args = parser.parse_args()
    start = time.monotonic()

    try:
        figures = read_figures(args.run)
        macro_mw = read_macro_mw(args.limits)
        table_path = args.run / "power" / "instances.tsv"
        progress(f"reading {table_path}")
        instances = read_instances(table_path)
        progress(f"{len(instances)} instances read")

        output_inverters = None
        if args.netlist:
            progress(f"reading {args.netlist}")
            output_inverters = read_output_inverters(args.netlist, instances)
            progress(f"{len(output_inverters)} inverters read a flip-flop's QN")
        else:
            progress("no netlist given, so the flip-flop output inverters stay in logic")

        # Add up each part
        sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        sram_copies = defaultdict(int)
        spare_flops = 0
        logic_inverters = [0, 0.0]
        other_inverters = defaultdict(int)
        for name, master, milliwatts in instances:
            if is_standard(master):
                key = part_of(name, master, output_inverters)
            else:
                key = "SRAM views"
                sram_copies[master] += 1
            if key == "spare cells" and FLIP_FLOP.match(master):
                spare_flops += 1
            entry = sums[key]
            entry[0] += 1
            for position, value in enumerate(milliwatts, 1):
                entry[position] += value
            if output_inverters is not None and INVERTER.match(master):
                if key == "logic":
                    logic_inverters[0] += 1
                    logic_inverters[1] += milliwatts[3]
                elif name in output_inverters and key != "flip-flop output inverters":
                    other_inverters[key] += 1

        for key, count in sorted(other_inverters.items()):
            progress(f"{count} of the inverters on a QN are counted as {key}, by their names")
        if output_inverters is not None:
            progress(f"logic holds {logic_inverters[0]} more inverters ({logic_inverters[1]:.3f} mW) that read no QN")

        # Count the SRAM figures that sign-off adds
        # Sign-off adds macro_mw to each SRAM's total only. The figure is in power_mw and
        # macro_power_mw, never in the internal, switching or leakage figures, nor in instances.tsv.
        unknown = sorted(set(sram_copies) - set(macro_mw))
        if unknown:
            raise SplitError(f"{args.limits}: no macro_mw for {', '.join(unknown)}")
        absent = sorted(set(macro_mw) - set(sram_copies))
        if absent:
            raise SplitError(f"{table_path}: no instance of {', '.join(absent)}, which macro_mw names")
        added_mw = 0.0
        for master, copies in sorted(sram_copies.items()):
            added_mw += copies * macro_mw[master]
            progress(f"{master}: {copies} x {macro_mw[master]} mW added by sign-off")

        # Print the standard cells
        width = 30
        header = f"{'part':<{width}} {'cells':>8} " + " ".join(f"{column:>10}" for column in ("internal", "switching", "leakage", "total"))
        lines = [header]
        tsv = ["part\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"]
        standard = [0, 0.0, 0.0, 0.0, 0.0]

        def emit(label, cells, values):
            lines.append(format_row(label, cells, values, width))
            tsv.append("\t".join([label, str(cells)] + ["-" if value is None else f"{value:.6f}" for value in values]))

        for key in PARTS:
            if key == "flip-flop output inverters" and output_inverters is None:
                emit(key, "-", [None] * 4)
                continue
            entry = sums.get(key, [0, 0.0, 0.0, 0.0, 0.0])
            label = "logic (with output inverters)" if key == "logic" and output_inverters is None else key
            emit(label, entry[0], entry[1:])
            standard = [total + value for total, value in zip(standard, entry)]
        emit("standard cells", standard[0], standard[1:])
        lines.append("")
        tsv.append("")

        # Print the top level
        lines.append(header)
        views = sums["SRAM views"]
        emit("SRAM full activity (sign-off)", sum(sram_copies.values()), [None, None, None, added_mw])
        emit("SRAM views", views[0], views[1:])
        emit("standard cells", standard[0], standard[1:])
        total = [views[position] + standard[position] for position in range(1, 5)]
        total[3] += added_mw
        emit("sum", "", total)
        emit("report.json", "", [figures["internal_power_mw"], figures["switching_power_mw"],
                                 figures["leakage_power_mw"], figures["power_mw"]])
        print("\n".join(lines), flush=True)
        if args.out:
            args.out.write_text("\n".join(tsv) + "\n")
            progress(f"wrote {args.out}")

        # Compare with sign-off's own figures
        checks = [
            ("power_mw", total[3], figures["power_mw"]),
            ("internal_power_mw", total[0], figures["internal_power_mw"]),
            ("switching_power_mw", total[1], figures["switching_power_mw"]),
            ("leakage_power_mw", total[2], figures["leakage_power_mw"]),
            ("macro_power_mw", views[4] + added_mw, figures["macro_power_mw"]),
        ]
        failed = []
        for name, found, reported in checks:
            ok = abs(found - reported) <= TOLERANCE_MW
            progress(f"{name}: {found:.3f} split, {reported:.3f} in report.json, {'matches' if ok else 'DIFFERS'}")
            if not ok:
                failed.append(name)
        clock = sums["clock buffers"][4] + sums["clock gates"][4]
        progress(f"clock buffers and gates {clock:.3f}, clock_power_mw {figures['clock_power_mw']:.3f} (not checked)")
        progress(f"flip-flops {sums['flip-flops'][4]:.3f}, sequential_power_mw {figures['sequential_power_mw']:.3f} (not checked)")
        if failed:
            raise SplitError(f"the split does not add up to report.json within {TOLERANCE_MW} mW: {', '.join(failed)}")

        # Hold the spare cells to their cap
        # Their flip-flops are clock sinks, so they take a share of the clock buffers by their count.
        spares = sums.get("spare cells", [0, 0.0, 0.0, 0.0, 0.0])
        if spares[0] > 0:
            flops = sums["flip-flops"][0] + spare_flops
            share = sums["clock buffers"][4] * spare_flops / flops if flops else 0.0
            spare_mw = spares[4] + share
            progress(f"spare cells {spares[4]:.3f} mW, with {share:.3f} mW of clock buffers for their "
                     f"{spare_flops} of {flops} flip-flops {spare_mw:.3f} mW, "
                     f"{'within' if spare_mw <= SPARE_LIMIT_MW else 'OVER'} {SPARE_LIMIT_MW} mW")
            if spare_mw > SPARE_LIMIT_MW:
                raise SplitError(f"the spare cells take {spare_mw:.3f} mW, over {SPARE_LIMIT_MW} mW")
    except SplitError as error:
        print(f"power split: error: {error}", file=sys.stderr)
        return 1

    progress(f"done in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

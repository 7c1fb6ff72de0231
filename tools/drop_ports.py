#!/usr/bin/env python3
"""Output ports, and unused cells of a name prefix, taken off a netlist"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="kdb")
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--carry", action="append", default=[],
                        help="name prefix of cells that are left out while unused, such as spare cells")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the top module's header
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"drop_ports: module {args.top} not found in {args.netlist}")

    for port in args.port:
        # Take the port out of the header
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            raise SystemExit(f"drop_ports: {port} is no port of {args.top}")
        names.remove(port)
        start, end = header.span(1)
        text = text[:start] + ", ".join(names) + text[end:]

        # Turn its declaration into a wire, so that its drivers stay connected
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        text, found = declaration.subn(lambda match: "wire" + match.group(1).replace("wire", "") + port + ";", text, count=1)
        if not found:
            raise SystemExit(f"drop_ports: no output declaration of {port}")
        header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
        print(f"drop_ports: removed {port} from {args.top}", file=sys.stderr)

    for prefix in args.carry:
        text = drop_unused(text, prefix)

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


# Output pins of the kit's cells, and the pins that only scan and the clock use
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
SCAN_PINS = {"CLK", "SE", "SI"}


def drop_unused(text, prefix):
    """Remove the cells of a prefix whose logic inputs are all tied within the prefix.

    Their outputs then read 0 wherever else they are read, which only scan chains do. Tie cells of
    the prefix go when nothing but removed cells reads them.
    """
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + re.escape(prefix) + r"\S*)\s*\((.*?)\);[ \t]*\n",
                           re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    cells = {}
    for match in statement.finditer(text):
        pins = dict(pin_pattern.findall(match.group(3)))
        cells[match.group(2)] = (match.group(1), pins, match.span())
    if not cells:
        raise SystemExit(f"drop_ports: no cell named {prefix}*")

    tie_nets = {net for master, pins, _ in cells.values() if master.startswith("TIE")
                for pin, net in pins.items() if pin in OUTPUT_PINS}
    dropped = set()
    for name, (master, pins, _) in cells.items():
        if master.startswith("TIE"):
            continue
        logic_inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS | SCAN_PINS]
        if all(net in tie_nets for net in logic_inputs):
            dropped.add(name)

    # Keep the ties that a kept cell reads
    read_by_kept = {net for name, (master, pins, _) in cells.items() if name not in dropped
                    for pin, net in pins.items() if pin not in OUTPUT_PINS}
    outside = re.sub(statement, "", text)
    for name, (master, pins, _) in cells.items():
        if master.startswith("TIE"):
            outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
            if not any(net in read_by_kept or re.search(r"\(\s*" + re.escape(net) + r"\s*\)", outside)
                       for net in outputs):
                dropped.add(name)

    # Remove the cells, last first, and tie what read their outputs
    freed = set()
    for name in sorted(dropped, key=lambda name: cells[name][2][0], reverse=True):
        master, pins, (start, end) = cells[name]
        text = text[:start] + text[end:]
        freed.update(net for pin, net in pins.items() if pin in OUTPUT_PINS)
    for net in freed:
        text = re.sub(r"(\.\w+\s*\(\s*)" + re.escape(net) + r"(\s*\))", r"\g<1>1'b0\g<2>", text)
    print(f"drop_ports: left out {len(dropped)} unused cells named {prefix}*, "
          f"{len(cells) - len(dropped)} kept", file=sys.stderr)
    return text


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Ungated registers

import argparse
import re
import sys
from pathlib import Path

FLIP_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_BUFFER = re.compile(r"^(BUF|HB\d|CKINV|INV)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description="list the registers of a netlist that no inferred clock gate drives")
    parser.add_argument("netlist", type=Path, help="synthesized or layout netlist")
    parser.add_argument("--gate-prefix", default="clockgate$",
                        help="name prefix of the clock gates that synthesis inferred")
    args = parser.parse_args()

    # Read the cells that carry or gate the clock
    text = re.sub(r"//[^\n]*", "", args.netlist.read_text())
    drivers = {}
    flip_flops = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, pins_text = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {pin: unescape(net) for pin, net in PIN.findall(pins_text)}
        if master.startswith("ICG"):
            if "GCLK" not in pins or "CLK" not in pins:
                sys.exit(f"ungated_registers: clock gate {name} lacks GCLK or CLK")
            drivers[pins["GCLK"]] = ("gate", name, pins["CLK"])
        elif CLOCK_BUFFER.match(master) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = ("buffer", name, pins["A"])
        elif FLIP_FLOP.match(master):
            if "CLK" not in pins:
                sys.exit(f"ungated_registers: flip-flop {name} has no clock")
            flip_flops[name] = pins["CLK"]
    if not flip_flops:
        sys.exit(f"ungated_registers: no flip-flop read from {args.netlist}")

    # Follow each clock up to the port and note any inferred gate on the way
    ungated = []
    for name, net in sorted(flip_flops.items()):
        gated = False
        for _ in range(64):
            if net not in drivers:
                break
            kind, driver, net = drivers[net]
            if kind == "gate" and driver.startswith(args.gate_prefix):
                gated = True
                break
        else:
            sys.exit(f"ungated_registers: the clock of {name} loops")
        if not gated:
            ungated.append(name.split("$", 1)[0])

    print(f"ungated_registers: {len(ungated)} of {len(flip_flops)} registers in {args.netlist} have no inferred gate",
          file=sys.stderr)
    print("\n".join(ungated))
    return 0


if __name__ == "__main__":
    sys.exit(main())

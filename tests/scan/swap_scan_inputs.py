#!/usr/bin/env python3
# Scan input swap

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with the SI nets of two chained flip-flops swapped.")
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--positions", type=int, nargs=2, default=[100, 700])
    arguments = parser.parse_args()

    # Find the two flip-flops in the chain list
    wanted = {}
    for line in open(arguments.chain_file):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "cell" and int(fields[1]) == arguments.chain:
            if int(fields[2]) in arguments.positions:
                wanted[fields[3]] = int(fields[2])
    if len(wanted) != 2:
        sys.exit(f"swap: positions {arguments.positions} of chain {arguments.chain} not found")

    # Find their SI connections
    lines = open(arguments.netlist).read().split("\n")
    instance = re.compile(r"^\s*\w+\s+\\?(\S+)\s*\(")
    scan_input = re.compile(r"\.SI\(([^)]*)\)")
    found = {}
    current = None
    for index, line in enumerate(lines):
        match = instance.match(line)
        if match:
            current = match.group(1) if match.group(1) in wanted else None
        if current and scan_input.search(line):
            found[current] = index
            current = None
    if len(found) != 2:
        sys.exit("swap: SI pins of both flip-flops not found in the netlist")

    # Swap the nets and write the copy
    first, second = (found[name] for name in wanted)
    first_net = scan_input.search(lines[first]).group(1)
    second_net = scan_input.search(lines[second]).group(1)
    lines[first] = lines[first].replace(f".SI({first_net})", f".SI({second_net})")
    lines[second] = lines[second].replace(f".SI({second_net})", f".SI({first_net})")
    open(arguments.output, "w").write("\n".join(lines))
    for name, position in wanted.items():
        print(f"swap: chain {arguments.chain} position {position} {name}")
    print(f"swap: SI nets {first_net} and {second_net} exchanged in {arguments.output}")


if __name__ == "__main__":
    main()

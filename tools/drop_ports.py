#!/usr/bin/env python3
"""Output ports taken off a netlist"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="kdb")
    parser.add_argument("--port", action="append", required=True)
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

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

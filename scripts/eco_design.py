#!/usr/bin/env python3
"""Design file of an ECO revision"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="design file of an ECO revision, read from the project root")
    parser.add_argument("source", type=Path, help="patched copy of the project")
    parser.add_argument("cases", type=Path, help="test cases of the revision")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    design_file = args.source / "design.json"
    if not design_file.is_file():
        print(f"eco design: {design_file} not found", file=sys.stderr)
        return 1
    design = json.loads(design_file.read_text())

    # Point every file at the patched copy
    def moved(path):
        return str(args.source / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [str(args.cases)]
    bench["plusargs"] = [f"{entry} +cases={args.cases}" for entry in bench["plusargs"]]
    for path in design["files"] + bench["files"] + [design["spec"], design["model"]]:
        if not Path(path).is_file():
            print(f"eco design: {path} not found", file=sys.stderr)
            return 1

    args.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco design: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cell counts of a flat netlist"""

import argparse
import re
import sys

MACROS = ("fakeram",)
FLOPS = ("DFF", "SDF")
LATCHES = ("DHL", "DLL")
BUFFERS = ("BUF", "HB", "TIE")
NON_LOGIC = ("TAPCELL", "FILLER", "DECAP")

DECLARATIONS = ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\(", re.S)


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for chunk in text.split(";"):
        chunk = chunk.strip()
        while chunk.startswith("endmodule"):
            chunk = chunk[len("endmodule"):].strip()
        if chunk:
            yield chunk


def count(path, top):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    current = None
    for statement in statements(text):
        if statement.startswith("module "):
            current = statement.split()[1].split("(")[0]
            modules[current] = []
            continue
        if current is None:
            raise SystemExit(f"count_cells: text outside a module in {path}: {statement[:60]}")
        if statement.split()[0] in DECLARATIONS or statement.startswith("`"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"count_cells: unparsed statement in {path}: {statement[:80]}")
        modules[current].append(match.group(1))
    if top not in modules:
        raise SystemExit(f"count_cells: module {top} not found in {path}")
    if len(modules) != 1:
        raise SystemExit(f"count_cells: {path} is not flat ({len(modules)} modules)")
    return modules[top]


def starts(master, prefixes):
    return master.startswith(prefixes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="kdb")
    parser.add_argument("--max-slvt-pct", type=float)
    parser.add_argument("--output")
    args = parser.parse_args()

    print(f"count_cells: reading {args.netlist}", file=sys.stderr)
    masters = count(args.netlist, args.top)
    if not masters:
        raise SystemExit(f"count_cells: no instances in {args.netlist}")

    macros = [m for m in masters if starts(m, MACROS)]
    cells = [m for m in masters if not starts(m, MACROS + NON_LOGIC)]
    unknown = [m for m in cells if not re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", m)]
    if unknown:
        raise SystemExit(f"count_cells: unknown masters, such as {unknown[0]}")
    logic = [m for m in cells if not starts(m, BUFFERS)]
    flops = [m for m in cells if starts(m, FLOPS)]
    latches = [m for m in cells if starts(m, LATCHES)]
    gates = [m for m in cells if m.startswith("ICG")]
    by_vt = {vt: sum(1 for m in cells if m.endswith("_" + vt)) for vt in ("L", "SL", "R")}
    slvt_pct = 100.0 * by_vt["SL"] / len(cells)

    rows = [
        ("standard cells", len(cells)),
        ("without buffers and ties", len(logic)),
        ("flip-flops", len(flops)),
        ("latches", len(latches)),
        ("clock gates", len(gates)),
        ("macros", len(macros)),
        ("LVT cells", by_vt["L"]),
        ("SLVT cells", by_vt["SL"]),
        ("RVT cells", by_vt["R"]),
        ("SLVT share (%)", f"{slvt_pct:.1f}"),
    ]
    report = "".join(f"{name:<26} {value:>8}\n" for name, value in rows)
    print(report, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(report)

    if args.max_slvt_pct is not None and slvt_pct > args.max_slvt_pct:
        print(f"count_cells: FAIL SLVT share {slvt_pct:.1f}% is over {args.max_slvt_pct}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cells and flops per unit of a flat netlist."""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def unit_of(name, depth):
    parts = name.lstrip("\\").split(".")
    if len(parts) == 1:
        return "(unattributed logic)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--max-slvt", type=float, default=28.0, help="largest share of SLVT cells, in percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # count instances of the top module
    cells = defaultdict(Counter)
    inside = False
    for line in open(args.netlist):
        if re.match(rf"^\s*module\s+{re.escape(args.top)}\b", line):
            inside = True
            continue
        if inside and line.strip().startswith("endmodule"):
            break
        match = INSTANCE.match(line) if inside else None
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name = match.groups()
        unit = unit_of(name, args.depth)
        cells[unit]["cells"] += 1
        if re.match(r"(DFF|SDF)", master):
            cells[unit]["flops"] += 1
        elif master.startswith("ICG"):
            cells[unit]["clock gates"] += 1
        elif master.startswith("fakeram") or not master.endswith(("_L", "_R", "_SL")):
            cells[unit]["blocks"] += 1
        if master.endswith("_SL"):
            cells[unit]["slvt"] += 1
    if not cells:
        sys.exit(f"unit_counts: no instances of module {args.top} in {args.netlist}")

    # table by unit
    total = Counter()
    for counts in cells.values():
        total.update(counts)
    slvt_share = 100.0 * total["slvt"] / max(1, total["cells"] - total["blocks"])
    lines = [f"{'unit':<32} {'cells':>8} {'flops':>8} {'gates':>6} {'blocks':>6}"]
    for unit in sorted(cells, key=lambda key: -cells[key]["cells"]):
        counts = cells[unit]
        lines.append(f"{unit:<32} {counts['cells']:>8} {counts['flops']:>8} {counts['clock gates']:>6} {counts['blocks']:>6}")
    lines.append(f"{'total':<32} {total['cells']:>8} {total['flops']:>8} {total['clock gates']:>6} {total['blocks']:>6}")
    lines.append(f"SLVT cells: {total['slvt']} of {total['cells'] - total['blocks']} standard cells ({slvt_share:.1f}%, at most {args.max_slvt:g}%)")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if slvt_share > args.max_slvt:
        sys.exit(f"unit_counts: SLVT share {slvt_share:.1f}% is over {args.max_slvt:g}%")


if __name__ == "__main__":
    main()

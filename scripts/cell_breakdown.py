#!/usr/bin/env python3
"""Cell breakdown of a routed netlist"""
import argparse
import re
import sys
from collections import Counter

# flow-added cells by the instance names that each step gives them
ADDED = [
    ("hold buffers", r"^hold\d+$"),
    ("clock tree", r"^(clkbuf|clkload|cts|clknet|delaybuf)"),
    ("port buffers", r"^(input|output)\d+$"),
    ("timing repair", r"^(rebuffer|split|load_slew|max_cap|max_length|wire|gain|place|repair)"),
]
PHYSICAL = r"^(TAPCELL|FILLER|DECAP|FILLERxp5)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    module = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        print(f"cells: no module {args.top} in {args.netlist}")
        return 1
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module.group(1), re.M | re.S)
    if not instances:
        print(f"cells: no instance in {args.top}")
        return 1

    # drivers of each net, to find the inverter behind each QN flop
    flop_outputs = set()
    for master, name, body in instances:
        if master.startswith(("SDFH", "DFFH")):
            for net in re.findall(r"\.QN\(\s*([^()\s]+)\s*\)", body):
                flop_outputs.add(net)

    counts = Counter()
    for master, name, body in instances:
        name = name.lstrip("\\")
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master.startswith("fakeram") or master == "pucch_carrier":
            counts["macros and partitions"] += 1
            continue
        if master.startswith(("SDFH", "DFFH", "DFFL", "DLL", "DHL")):
            counts["flops"] += 1
            continue
        kind = next((label for label, pattern in ADDED if re.match(pattern, name)), None)
        if kind:
            counts[kind] += 1
            continue
        if master.startswith("INV"):
            inputs = re.findall(r"\.A\(\s*([^()\s]+)\s*\)", body)
            if inputs and inputs[0] in flop_outputs:
                counts["inverters behind QN flops"] += 1
                continue
        if master.startswith("ICG"):
            counts["clock gates"] += 1
            continue
        counts["logic"] += 1

    total = sum(value for key, value in counts.items() if key != "macros and partitions")
    order = ["flops", "inverters behind QN flops", "clock gates", "logic", "timing repair", "port buffers",
             "clock tree", "hold buffers"]
    print(f"cells: {args.top} from {args.netlist}")
    for key in order:
        print(f"cells: {key:28s} {counts[key]:8d}")
    print(f"cells: {'total':28s} {total:8d}")
    print(f"cells: {'macros and partitions':28s} {counts['macros and partitions']:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

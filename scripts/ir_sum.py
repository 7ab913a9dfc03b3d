#!/usr/bin/env python3
"""IR drop of the partition and the top added per rail."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

ITEM = re.compile(r"^\s*([-+0-9.eE]+) % \(at most ([0-9.eE+-]+)\), ([-+0-9.eE]+) mV at (\S+)")


class Unreadable(Exception):
    pass


def level_drops(report_path):
    """Worst drop of each supply net in one sign-off run, as (percent, millivolts, instance)."""
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"can't read {report_path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Unreadable(f"{report_path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    if check.get("status") not in ("pass", "fail"):
        raise Unreadable(f"the ir check of {report_path} is '{check.get('status')}'")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise Unreadable(f"{report_path}: can't read the item {item['name']}: {item.get('text')!r}")
        drops[net] = (float(match.group(1)), float(match.group(3)), match.group(4))
    if not drops:
        raise Unreadable(f"{report_path}: the ir check gives no drop per net")
    return report.get("name", "?"), report.get("verdict", "?"), drops


def drop_at_blocks(report_path, net, supply_mv, pattern):
    """The top's worst drop at the partition instances, from its voltage file, or None without one."""
    stem = re.sub(r"[^\w.!-]", "_", net)
    path = Path(report_path).parent / "ir" / f"{stem}.voltage.csv"
    if not path.exists():
        return None
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    try:
        volts = [float(row["Voltage"]) * 1e3 for row in rows]
    except (KeyError, ValueError) as error:
        raise Unreadable(f"can't read {path}: {error}")
    if not volts:
        raise Unreadable(f"{path} holds no voltage")

    # A ground net sits near 0 V and a power net near the supply
    reference = supply_mv if sorted(volts)[len(volts) // 2] > supply_mv / 2 else 0.0
    drops = [abs(value - reference) for value, row in zip(volts, rows)
             if re.fullmatch(pattern, row.get("Instance", "").replace("\\", ""))]
    return max(drops) if drops else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partition", help="report.json of the partition's sign-off run")
    parser.add_argument("top", help="report.json of the top's sign-off run")
    parser.add_argument("--limit", type=float, default=3.0, help="limit on the sum per rail, percent")
    parser.add_argument("--blocks", default=r"u_carrier\d+", help="instance names of the partitions at the top")
    args = parser.parse_args()

    try:
        levels = [level_drops(args.partition), level_drops(args.top)]
    except Unreadable as error:
        print(f"ir: {error}")
        return 1
    for (name, verdict, drops), path in zip(levels, (args.partition, args.top)):
        rails = ", ".join(f"{net} {pct:.3f}% ({mv:.2f} mV at {where})" for net, (pct, mv, where) in sorted(drops.items()))
        print(f"ir: {name} from {path} (verdict {verdict}): {rails}")

    partition, top = levels[0][2], levels[1][2]
    if set(partition) != set(top):
        print(f"ir: the levels name different rails: {sorted(partition)} and {sorted(top)}")
        return 1

    failures = 0
    for net in sorted(top):
        total = partition[net][0] + top[net][0]
        ok = total <= args.limit
        failures += not ok
        print(f"target: ir_drop_{net}_pct {total:.3f} {args.limit:g} {'PASS' if ok else 'FAIL'}")

        # The top's drop where the partitions sit, which is what a partition's cells see on top of their own
        pct, mv, _ = top[net]
        supply_mv = mv / (pct / 100) if pct else None
        try:
            at_blocks = drop_at_blocks(args.top, net, supply_mv, args.blocks) if supply_mv else None
        except Unreadable as error:
            print(f"ir: {error}")
            return 1
        if at_blocks is None:
            print(f"ir: {net}: no voltage file of the top, so its drop at the partitions is not shown")
        else:
            share = 100 * at_blocks / supply_mv
            print(f"ir: {net}: the top drops {share:.3f}% at the partitions, so their cells see at most "
                  f"{partition[net][0] + share:.3f}%")
    print(f"ir: {failures} rails over {args.limit:g}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

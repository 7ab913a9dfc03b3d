#!/usr/bin/env python3
"""Flat timing against the top's own run, per mode, corner and side."""

import argparse
import csv
import sys
from pathlib import Path

VIEWS = ("flat", "abstract")
SIDES = ("setup", "hold")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the timing sessions' summaries")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="ss ff")
    args = parser.parse_args()
    folder = Path(args.folder)

    # Read every session's summary; a missing one fails the check
    rows = {}
    missing = []
    for view in VIEWS:
        for mode in args.modes.split():
            for corner in args.corners.split():
                path = folder / f"{view}.{mode}.{corner}.tsv"
                if not path.exists():
                    missing.append(path.name)
                    continue
                with open(path) as stream:
                    for row in csv.DictReader(stream, delimiter="\t"):
                        try:
                            rows[view, mode, corner, row["side"]] = row | {
                                "wns": float(row["wns_ps"]), "tns": float(row["tns_ps"]),
                                "failing": int(row["endpoints_failing"]), "seconds": float(row["seconds"])}
                        except (KeyError, ValueError) as error:
                            print(f"flat timing: can't read {path}: {error}")
                            return 1
    if missing:
        print(f"flat timing: no summary {', '.join(missing)} in {folder}")
        return 1
    expected = [(view, mode, corner, side) for view in VIEWS for mode in args.modes.split()
                for corner in args.corners.split() for side in SIDES]
    if absent := [key for key in expected if key not in rows]:
        print(f"flat timing: no figures for {absent}")
        return 1

    parasitics = sorted({row["parasitics"] for row in rows.values()})
    print(f"flat timing: parasitics {', '.join(parasitics)}")
    print()
    header = ("mode", "corner", "side", "flat WNS", "own WNS", "diff", "flat TNS", "own TNS", "diff",
              "flat fail", "own fail")
    print("{:<6} {:<6} {:<5} {:>9} {:>9} {:>8} {:>10} {:>10} {:>10} {:>9} {:>9}".format(*header))
    for mode in args.modes.split():
        for corner in args.corners.split():
            for side in SIDES:
                flat = rows["flat", mode, corner, side]
                own = rows["abstract", mode, corner, side]
                print("{:<6} {:<6} {:<5} {:>9.1f} {:>9.1f} {:>+8.1f} {:>10.1f} {:>10.1f} {:>+10.1f} {:>9d} {:>9d}".format(
                    mode, corner, side, flat["wns"], own["wns"], flat["wns"] - own["wns"], flat["tns"], own["tns"],
                    flat["tns"] - own["tns"], flat["failing"], own["failing"]))
    print()
    print("worst paths, flat:")
    for mode in args.modes.split():
        for corner in args.corners.split():
            for side in SIDES:
                flat = rows["flat", mode, corner, side]
                print(f"  {mode} {corner} {side}: {flat['wns']:.1f} ps, "
                      f"{flat['worst_startpoint']} -> {flat['worst_endpoint']}")
    seconds = {view: sum(row["seconds"] for key, row in rows.items() if key[0] == view and key[3] == "setup")
               for view in VIEWS}
    print(f"\nflat timing: sessions took {seconds['flat']:.0f} s flat and {seconds['abstract']:.0f} s with the "
          "partition's views")
    print()

    # Judge the flat figures: no negative slack in any mode or corner
    failures = 0
    for (view, mode, corner, side), row in sorted(rows.items()):
        if view != "flat":
            continue
        ok = row["wns"] >= 0
        failures += not ok
        print(f"target: flat_{side}_wns_{mode}_{corner} {row['wns']:.1f} >=0 {'PASS' if ok else 'FAIL'}")
    print(f"flat timing: {failures} of {len(expected) // 2} flat figures negative")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hold each layout checkpoint to the flow's margin table."""

import argparse
import os
import re
import sys

LINES = {
    "7_cts": re.compile(r"^cts: setup (-?[\d.]+) ps, hold (-?[\d.]+) ps"),
    "8_global_route": re.compile(r"^global route: setup (-?[\d.]+) ps, hold (-?[\d.]+) ps$"),
    "10_eco": re.compile(r"^eco: setup (-?[\d.]+) ps, hold (-?[\d.]+) ps$"),
}
FINISH = re.compile(r"^finish: (\w+) setup (-?[\d.]+) ps, hold (-?[\d.]+) ps")


def last_match(path, pattern):
    found = None
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found = match
    return found


def figures(build, stage):
    """Setup and hold of a checkpoint in ps; hold is None where clocks are ideal."""
    if stage == "6_detail_place":
        path = os.path.join(build, "place", "reports", "timing.rpt")
        for line in open(path):
            words = line.split()
            if words[:1] == ["wns_ps"]:
                return float(words[1]), None
        raise ValueError(f"no wns_ps in {path}")
    path = os.path.join(build, "place", "logs", f"{stage}.log")
    if stage == "11_finish":
        corners = {}
        with open(path) as handle:
            for line in handle:
                match = FINISH.match(line)
                if match:
                    corners[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        if "ss" not in corners or "ff" not in corners:
            raise ValueError(f"no ss and ff figures in {path}")
        return corners["ss"][0], min(hold for _, hold in corners.values())
    match = last_match(path, LINES[stage])
    if not match:
        raise ValueError(f"no figures in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--table", default="flow/margins.tsv")
    args = parser.parse_args()

    misses = 0
    print(f"margins: {args.level} against {args.table}")
    for line in open(args.table):
        if line.startswith("#") or not line.strip():
            continue
        stage, setup_margin, hold_margin = line.split("\t")[:3]
        try:
            setup, hold = figures(args.build, stage)
        except (OSError, ValueError) as error:
            print(f"margin: {stage} FAIL ({error})")
            misses += 1
            continue
        verdicts = []
        if setup < float(setup_margin):
            verdicts.append("setup")
        if hold_margin != "-" and (hold is None or hold < float(hold_margin)):
            verdicts.append("hold")
        hold_text = "-" if hold is None else f"{hold:.1f}"
        state = "MISS " + " and ".join(verdicts) if verdicts else "PASS"
        print(f"margin: {stage} setup {setup:.1f} ps (table {setup_margin}), hold {hold_text} ps "
              f"(table {hold_margin}) {state}")
        misses += bool(verdicts)
    print(f"margins: {misses} checkpoints missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hold each layout checkpoint to the flow's margin table."""

import argparse
import os
import re
import sys

STAGES = ["6_detail_place", "7_cts", "8_global_route", "10_eco", "11_finish"]
TOLERANCE_PS = 25.0
OTHER_LEVEL_RUN = {"pucch_carrier": "top-", "pucch_rx": "carrier-"}
TABLE_COLUMNS = ["level", "stage", "setup_ps", "hold_ps", "pass"]

LINES = {
    "7_cts": re.compile(r"^cts: setup (-?[\d.]+) ps, hold (-?[\d.]+) ps"),
    "8_global_route": re.compile(r"^global route: setup (-?[\d.]+) ps, hold (-?[\d.]+) ps$"),
    "10_eco": re.compile(r"^eco: setup (-?[\d.]+) ps, hold (-?[\d.]+) ps$"),
}
FINISH = re.compile(r"^finish: (\w+) setup (-?[\d.]+) ps, hold (-?[\d.]+) ps")
FINISH_CORNERS = ("ss", "tt", "ff")


def read_table(path, level):
    rows = {}
    header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                missing = [column for column in TABLE_COLUMNS if column not in header]
                if missing:
                    raise ValueError(f"{path} has no column {', '.join(missing)}")
                continue
            row = dict(zip(header, fields))
            if row["level"] == level:
                rows[row["stage"]] = row
    if not rows:
        raise ValueError(f"{path} has no rows for {level}")
    missing = [stage for stage in STAGES if stage not in rows]
    if missing:
        raise ValueError(f"{path} has no row of {level} for {', '.join(missing)}")
    passes = sorted({row["pass"] for row in rows.values()})
    if len(passes) != 1:
        raise ValueError(f"the rows of {level} in {path} come from {len(passes)} passes: {', '.join(passes)}")
    return rows, passes[0]


def margin(text):
    return None if text == "-" else float(text)


def last_match(path, pattern):
    found = None
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found = match
    return found


def stage_finished(build, stage):
    path = os.path.join(build, "place", "logs", f"{stage}.status")
    with open(path) as handle:
        status = handle.read().strip()
    if status != "0":
        raise ValueError(f"{path} reads {status or 'nothing'}, so the stage did not end")


def build_figures(build, stage):
    """Setup and hold of a checkpoint in ps from the build folder; hold is None where clocks are ideal."""
    if stage == "6_detail_place":
        stage_finished(build, "7_place_timing")
        path = os.path.join(build, "place", "reports", "timing.rpt")
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["wns_ps"]:
                    return float(words[1]), None
        raise ValueError(f"no wns_ps in {path}")
    stage_finished(build, stage)
    path = os.path.join(build, "place", "logs", f"{stage}.log")
    if stage == "11_finish":
        corners = {}
        with open(path) as handle:
            for line in handle:
                match = FINISH.match(line)
                if match:
                    corners[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        missing = [corner for corner in FINISH_CORNERS if corner not in corners]
        if missing:
            raise ValueError(f"no {' and '.join(missing)} figures in {path}")
        return corners["ss"][0], min(corners[corner][1] for corner in FINISH_CORNERS)
    match = last_match(path, LINES[stage])
    if not match:
        raise ValueError(f"no figures in {path}")
    return float(match.group(1)), float(match.group(2))


def read_figures(path):
    """Run, level and checkpoint figures of a pass as its record gives them."""
    run = level = None
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] == "run":
                run = fields[1]
            elif fields[0] == "level":
                level = fields[1]
            elif fields[0] in STAGES and len(fields) == 3:
                figures[fields[0]] = (float(fields[1]), margin(fields[2]))
            else:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
    if run is None or level is None:
        raise ValueError(f"{path} names no run or no level")
    return run, level, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(OTHER_LEVEL_RUN))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--build", help="the level's build folder")
    source.add_argument("--figures", help="a pass's checkpoint figures, with its run named inside")
    parser.add_argument("--run", help="the name of the run whose figures are judged")
    parser.add_argument("--table", default="flow/margins.tsv")
    args = parser.parse_args()

    # Name the judged run and read its figures
    recorded = {}
    run = args.run
    try:
        if args.figures:
            run, level, recorded = read_figures(args.figures)
            if level != args.level:
                raise ValueError(f"{args.figures} holds figures of {level}, not {args.level}")
            if args.run and args.run != run:
                raise ValueError(f"{args.figures} holds figures of {run}, not {args.run}")
        if not run:
            raise ValueError("no run named: give the name of the run that built the folder with --run")
        if run.startswith(OTHER_LEVEL_RUN[args.level]):
            raise ValueError(f"{run} is a run of the other level")
        rows, table_pass = read_table(args.table, args.level)
    except (OSError, ValueError) as error:
        print(f"margins: {args.level} FAIL: {error}")
        return 1

    print(f"margins: {args.level}, run {run}, against {args.table} (rows built from {table_pass})")
    if run == table_pass:
        print(f"margins: the rows of {args.level} were built from {run}, so its figures do not test them")

    # Read every checkpoint, then the routed WNS that the predictions aim at
    figures = {}
    errors = {}
    for stage in STAGES:
        try:
            if args.figures:
                if stage not in recorded:
                    raise ValueError(f"{args.figures} has no {stage} figures")
                figures[stage] = recorded[stage]
            else:
                figures[stage] = build_figures(args.build, stage)
        except (OSError, ValueError) as error:
            errors[stage] = str(error)
    reached = figures["11_finish"][0] if "11_finish" in figures else None
    if reached is None:
        print(f"margins: no routed WNS for {run}, so no prediction can be judged")
    else:
        print(f"margins: routed WNS of {run} is {reached:.1f} ps (finish, ss, extracted)")

    # Hold each checkpoint to its row and its prediction to the routed WNS
    failed = 0
    off_count = 0
    for stage in STAGES:
        setup_margin = margin(rows[stage]["setup_ps"])
        hold_margin = margin(rows[stage]["hold_ps"])
        if stage in errors:
            print(f"margin: {stage} FAIL (no figures): {errors[stage]}")
            failed += 1
            continue
        setup, hold = figures[stage]
        reasons = []
        if setup < setup_margin:
            reasons.append("setup")
        if hold_margin is not None and (hold is None or hold < hold_margin):
            reasons.append("hold")
        predicted = setup - setup_margin
        if reached is None:
            reasons.append("no routed WNS")
            prediction = f"predicts {predicted:.1f} ps"
        else:
            off = predicted - reached
            prediction = f"predicts {predicted:.1f} ps, off by {off:+.1f} ps"
            if abs(off) > TOLERANCE_PS:
                reasons.append("prediction")
                off_count += 1
        hold_text = "-" if hold is None else f"{hold:.1f} ps"
        state = f"FAIL ({', '.join(reasons)})" if reasons else "PASS"
        print(f"margin: {stage} {state}: setup {setup:.1f} ps against {rows[stage]['setup_ps']}, {prediction}; "
              f"hold {hold_text} against {rows[stage]['hold_ps']}")
        failed += bool(reasons)

    # Sum up
    if failed:
        print(f"margins: {run} FAIL: {failed} of {len(STAGES)} checkpoints failed, "
              f"{off_count} predictions off by more than {TOLERANCE_PS:.0f} ps")
        return 1
    print(f"margins: {run} PASS: every checkpoint meets its row, every prediction within {TOLERANCE_PS:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

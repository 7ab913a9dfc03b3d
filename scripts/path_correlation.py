#!/usr/bin/env python3
"""Estimated setup paths against the same paths on extracted wires."""

import argparse
import json
import sys
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from rc_table import read_spef, read_wires  # noqa: E402

PERCENTILES = [1, 5, 10, 25, 50, 75, 90, 95, 99]


def fail(message):
    print(f"path correlation: {message}")
    sys.exit(1)


def read_checks(path):
    if not Path(path).is_file():
        fail(f"no paths in {path}")
    try:
        checks = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is no JSON: {error}")
    if not checks:
        fail(f"{path} holds no path")
    return checks


def stages(check):
    """Data path as (instance, cell, driver pin, net, cell delay, wire delay, load in fF) per driven net."""
    points = check["source_path"]
    rows = []
    for index, point in enumerate(points):
        if "capacitance" not in point or index + 1 >= len(points):
            continue
        same_cell = index and points[index - 1].get("instance") == point.get("instance")
        cell_delay = 1e12 * (point["arrival"] - points[index - 1]["arrival"]) if same_cell else 0.0
        wire_delay = 1e12 * (points[index + 1]["arrival"] - point["arrival"])
        rows.append((point.get("instance", ""), point.get("cell", ""), point["pin"], points[index + 1].get("net", ""),
                     cell_delay, wire_delay, 1e15 * point["capacitance"]))
    return rows


def cells_of(check):
    return [(point.get("instance"), point.get("cell")) for point in check["source_path"] if point.get("instance")]


def launch_time(check):
    """Arrival at the launching register's clock pin, or at the input port."""
    clock_path = check.get("source_clock_path") or []
    if clock_path and check["source_path"][0].get("instance"):
        return clock_path[-1]["arrival"]
    return check["source_path"][0]["arrival"]


def path_delay(check):
    return 1e12 * (check["data_arrival_time"] - launch_time(check))


def layer_mix(lengths):
    total = sum(lengths.values())
    if total <= 0:
        return "no wire"
    shares = sorted(((value / total, layer) for layer, value in lengths.items() if value > 0), reverse=True)
    return " ".join(f"{layer} {100 * share:.0f}%" for share, layer in shares[:3])


def read_guides(path):
    guides = {}
    if not Path(path).is_file():
        return guides
    with open(path) as handle:
        layers = handle.readline().rstrip("\n").split("\t")[1:]
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            guides[fields[0]] = dict(zip(layers, map(float, fields[1:])))
    return guides


def explain(estimate, extracted, context):
    """The main cause of one path's miss, as words and the figures behind them."""
    estimated_stages, extracted_stages = stages(estimate), stages(extracted)
    estimated_cells = {row[0]: row[1] for row in estimated_stages}
    extracted_cells = {row[0]: row[1] for row in extracted_stages}
    only_estimate = sorted(set(estimated_cells) - set(extracted_cells))
    only_extracted = sorted(set(extracted_cells) - set(estimated_cells))
    resized = sorted(name for name in set(estimated_cells) & set(extracted_cells)
                     if estimated_cells[name] != extracted_cells[name])
    notes = []
    if only_estimate or only_extracted:
        extracted_delays = {row[0]: row[4] + row[5] for row in extracted_stages}
        estimated_delays = {row[0]: row[4] + row[5] for row in estimated_stages}
        added = " ".join(f"{name} ({extracted_cells[name]}, {extracted_delays[name]:.1f} ps)" for name in only_extracted[:2])
        removed = " ".join(f"{name} ({estimated_cells[name]}, {estimated_delays[name]:.1f} ps)" for name in only_estimate[:2])
        notes.append("the ECO changed the path's cells:"
                     + (f" added {added}" if added else "") + (f" removed {removed}" if removed else ""))
    if resized:
        notes.append(f"the ECO resized {len(resized)} of the path's cells: "
                     + ", ".join(f"{name} {estimated_cells[name]} to {extracted_cells[name]}" for name in resized[:2]))

    # Find the stage that moved most between the two
    by_net = {row[3]: row for row in estimated_stages}
    worst = None
    for row in extracted_stages:
        other = by_net.get(row[3])
        if other is None:
            continue
        change = (row[5] + row[4]) - (other[5] + other[4])
        if worst is None or abs(change) > abs(worst[0]):
            worst = (change, other, row)
    if worst:
        change, before, after = worst
        net = after[3]
        routed = context["wires"].get(net)
        guide = context["guides"].get(net)
        estimated_rc = context["estimate_rc"].get(net)
        extracted_rc = context["extracted_rc"].get(net)
        text = (f"net {net}: stage {before[4] + before[5]:.1f} to {after[4] + after[5]:.1f} ps, "
                f"load {before[6]:.2f} to {after[6]:.2f} fF")
        if estimated_rc and extracted_rc:
            text += (f", wire C {estimated_rc[1]:.2f} to {extracted_rc[1]:.2f} fF, "
                     f"R {estimated_rc[0]:.0f} to {extracted_rc[0]:.0f} ohm")
        if routed and guide:
            metal = {key: value for key, value in routed[1].items() if key.startswith("M")}
            routed_length, guide_length = sum(metal.values()), sum(guide.values())
            text += (f", global route {guide_length:.1f} um on {layer_mix(guide)}, "
                     f"routed {routed_length:.1f} um on {layer_mix(metal)}")
            if routed_length > 1.25 * guide_length + 2:
                notes.append("detour: the routed wire is longer than its global route")
            elif layer_mix(guide).split()[:1] != layer_mix(metal).split()[:1] and routed_length > 5:
                notes.append("the wire was routed mainly on another layer than its global route")
        notes.append(text)
    return notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="paths on estimated wires (JSON)")
    parser.add_argument("--extracted", required=True, help="the same pairs on extracted wires (JSON)")
    parser.add_argument("--tolerance", type=float, default=10.0, help="largest error of a path in percent")
    parser.add_argument("--wires", help="routed length per layer of each net")
    parser.add_argument("--guides", help="global route length per layer of each net")
    parser.add_argument("--estimate-spef", help="estimated parasitics")
    parser.add_argument("--extracted-spef", help="extracted parasitics")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--table", help="write each path's figures here")
    args = parser.parse_args()
    if args.tolerance <= 0:
        fail(f"tolerance of {args.tolerance}% is no tolerance")

    estimates = read_checks(args.estimate)
    extracted = read_checks(args.extracted)
    if len(estimates) != len(extracted):
        fail(f"{len(estimates)} estimated paths against {len(extracted)} extracted ones")
    print(f"path correlation: {len(estimates)} estimated paths from {args.estimate}")

    # Pair by position, and hold each pair to the same startpoint and endpoint
    rows, unmatched, mismatched = [], [], []
    for estimate, other in zip(estimates, extracted):
        if estimate.get("missing"):
            fail(f"the estimate lacks its own path {estimate['startpoint']} to {estimate['endpoint']}")
        start, end = estimate["startpoint"], estimate["endpoint"]
        if other.get("missing"):
            unmatched.append((start, end))
            continue
        same_start = other["startpoint"] == start or other["startpoint"].rsplit("/", 1)[0] == start.rsplit("/", 1)[0]
        if not same_start or other["endpoint"] != end:
            mismatched.append((start, end, other["startpoint"], other["endpoint"]))
            continue
        estimated_delay, extracted_delay = path_delay(estimate), path_delay(other)
        error = 100.0 * (estimated_delay - extracted_delay) / extracted_delay
        rows.append((error, estimated_delay, extracted_delay, 1e12 * estimate["slack"], 1e12 * other["slack"],
                     start, end, estimate, other))
    if mismatched:
        start, end, other_start, other_end = mismatched[0]
        fail(f"{len(mismatched)} pairs end elsewhere on the extracted side, such as {start} to {end} "
             f"against {other_start} to {other_end}")
    if not rows:
        fail("no path could be matched")

    errors = np.array([row[0] for row in rows])
    within = int((np.abs(errors) <= args.tolerance).sum())
    total = len(estimates)
    print(f"path correlation: {len(rows)} matched, {len(unmatched)} without a path on the extracted side "
          "(counted as beyond the tolerance)")
    print("path correlation: error of the estimate in % of the extracted delay, by percentile")
    print("path correlation: " + "  ".join(f"p{value} {percentile:+.1f}" for value, percentile
                                          in zip(PERCENTILES, np.percentile(errors, PERCENTILES))))
    print(f"path correlation: mean {errors.mean():+.1f}%, mean of magnitudes {np.abs(errors).mean():.1f}%, "
          f"largest {errors[np.argmax(np.abs(errors))]:+.1f}%")
    same_cells = np.array([cells_of(row[7]) == cells_of(row[8]) for row in rows])
    if same_cells.any():
        kept = errors[same_cells]
        print(f"path correlation: {same_cells.sum()} paths keep their cells through the ECO; on these "
              + "  ".join(f"p{value} {percentile:+.1f}" for value, percentile
                          in zip(PERCENTILES, np.percentile(kept, PERCENTILES)))
              + f", {int((np.abs(kept) <= args.tolerance).sum())} within {args.tolerance:g}%")
    slack_changes = np.array([row[4] - row[3] for row in rows])
    print(f"path correlation: slack on extracted wires minus estimated, median {np.median(slack_changes):+.1f} ps, "
          f"range {slack_changes.min():+.1f} to {slack_changes.max():+.1f} ps")

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("rank\terror_pct\testimated_ps\textracted_ps\testimated_slack_ps\textracted_slack_ps\tstartpoint\tendpoint\n")
            for rank, row in enumerate(rows, 1):
                handle.write(f"{rank}\t{row[0]:.2f}\t{row[1]:.1f}\t{row[2]:.1f}\t{row[3]:.1f}\t{row[4]:.1f}\t{row[5]}\t{row[6]}\n")
            for start, end in unmatched:
                handle.write(f"-\t-\t-\t-\t-\t-\t{start}\t{end}\n")
        print(f"path correlation: each path in {args.table}")

    # The worst paths and what moved them
    context = {
        "wires": read_wires(args.wires) if args.wires else {},
        "guides": read_guides(args.guides) if args.guides else {},
        "estimate_rc": read_spef(args.estimate_spef) if args.estimate_spef else {},
        "extracted_rc": read_spef(args.extracted_spef) if args.extracted_spef else {},
    }
    # How far the detailed router kept the layers of the global routes on the paths' nets
    same_main = counted = 0
    overlap = total_length = 0.0
    for net, guide in context["guides"].items():
        routed = context["wires"].get(net)
        if not routed:
            continue
        metal = {key: value for key, value in routed[1].items() if key.startswith("M")}
        length = sum(metal.values())
        if length < 20 or not sum(guide.values()):
            continue
        counted += 1
        scale = length / sum(guide.values())
        overlap += sum(min(metal.get(layer, 0.0), scale * value) for layer, value in guide.items())
        total_length += length
        same_main += layer_mix(guide).split()[:1] == layer_mix(metal).split()[:1]
    if counted:
        print(f"path correlation: {same_main} of {counted} nets of 20 um or more on the paths keep the main layer of "
              f"their global route, and {100 * overlap / total_length:.1f}% of their routed length lies on its layers")
    print(f"path correlation: the {args.worst} largest errors")
    for row in sorted(rows, key=lambda row: -abs(row[0]))[:args.worst]:
        error, estimated_delay, extracted_delay, _, _, start, end, estimate, other = row
        print(f"path correlation: {error:+6.1f}%  {estimated_delay:6.1f} against {extracted_delay:6.1f} ps  {start} -> {end}")
        for note in explain(estimate, other, context):
            print(f"path correlation:          {note}")

    beyond = total - within
    print(f"path correlation: {within} of {total} paths within {args.tolerance:g}% of extraction")
    if beyond:
        fail(f"{beyond} of {total} paths beyond {args.tolerance:g}% of extraction, or without a path")


if __name__ == "__main__":
    main()

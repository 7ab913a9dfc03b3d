#!/usr/bin/env python3
"""Unit wire resistance and capacitance per layer, fitted to extraction."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
# Least share of the signal length for a layer to be fitted and held to the tolerance
MIN_SHARE = 0.01


def fail(message):
    print(f"rc table: {message}")
    sys.exit(1)


def read_wires(path):
    if not Path(path).is_file():
        fail(f"no routed wires in {path}")
    nets = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["net", "kind"]:
            fail(f"{path} has no net and kind columns")
        columns = header[2:]
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            values = dict(zip(columns, map(float, fields[2:])))
            nets[fields[0]] = (fields[1], values)
    if not nets:
        fail(f"{path} lists no net")
    return nets


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Sum of resistors (ohm) and of capacitors, coupling counted as grounded (fF), of each net."""
    if not Path(path).is_file():
        fail(f"no SPEF {path}")
    names, nets = {}, {}
    r_scale = c_scale = None
    net = None
    section = None
    in_name_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                words = line.split()
                key = words[0]
                if in_name_map and re.fullmatch(r"\*\d+", key) and len(words) == 2:
                    names[key] = plain(words[1])
                    continue
                in_name_map = key == "*NAME_MAP"
                if key == "*R_UNIT":
                    r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2]]
                elif key == "*C_UNIT":
                    c_scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2]]
                elif key == "*D_NET":
                    net = [0.0, 0.0]
                    nets[words[1]] = net
                    section = None
                elif key in ("*CAP", "*RES", "*CONN"):
                    section = key
                elif key == "*END":
                    net = section = None
                continue
            if net is None or section not in ("*CAP", "*RES"):
                continue
            words = line.split()
            if not words:
                continue
            if section == "*RES":
                net[0] += float(words[-1])
            else:
                net[1] += float(words[-1])
    if r_scale is None or c_scale is None:
        fail(f"{path} gives no R_UNIT or C_UNIT")
    if not nets:
        fail(f"{path} holds no net")
    return {plain(names.get(key, key)): (r * r_scale, c * c_scale) for key, (r, c) in nets.items()}


def read_rc_tcl(path):
    """The flow's values: per layer (ohm/um, fF/um), per cut (ohm), and the two wire kinds."""
    if not Path(path).is_file():
        fail(f"no wire values in {path}")
    values = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        layer = re.match(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?", line)
        via = re.match(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        wire = re.match(r"set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if layer:
            capacitance = float(layer.group(3)) if layer.group(3) else None
            values[layer.group(1)] = (1e3 * float(layer.group(2)), capacitance)
        elif via:
            values[via.group(1)] = (1e3 * float(via.group(2)), None)
        elif wire:
            values[wire.group(1)] = (1e3 * float(wire.group(2)), float(wire.group(3)))
    if not values:
        fail(f"{path} sets no wire values")
    return values


def read_calibration(path):
    if not Path(path).is_file():
        fail(f"no calibration file {path}")
    values = {}
    for line in open(path):
        if line.startswith("#") or not line.strip() or line.startswith("name\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        values[fields[0]] = (float(fields[1]), float(fields[2]))
    if not values:
        fail(f"{path} holds no values")
    return values


def read_values(path):
    return read_calibration(path) if path.endswith(".tsv") else read_rc_tcl(path)


def fit(nets, parasitics, kind):
    """Least squares of each net's total R on its lengths and vias, and of its total C on its lengths."""
    chosen = [name for name, (net_kind, _) in nets.items() if net_kind == kind and name in parasitics]
    if not chosen:
        fail(f"no {kind} net to fit")
    lengths = np.array([[nets[name][1].get(layer, 0.0) for layer in LAYERS] for name in chosen])
    vias = np.array([[nets[name][1].get(cut, 0.0) for cut in CUTS] for name in chosen])
    resistance = np.array([parasitics[name][0] for name in chosen])
    capacitance = np.array([parasitics[name][1] for name in chosen])
    total = lengths.sum()
    layers = [index for index, _ in enumerate(LAYERS) if lengths[:, index].sum() >= MIN_SHARE * total]
    cuts = [index for index, _ in enumerate(CUTS) if vias[:, index].sum() > 0]

    r_matrix = np.hstack([lengths[:, layers], vias[:, cuts]])
    r_fit, *_ = np.linalg.lstsq(r_matrix, resistance, rcond=None)
    c_fit, *_ = np.linalg.lstsq(lengths[:, layers], capacitance, rcond=None)
    r_residual = resistance - r_matrix @ r_fit
    c_residual = capacitance - lengths[:, layers] @ c_fit

    result = {
        "nets": len(chosen),
        "length": total,
        "resistance_total": resistance.sum(),
        "capacitance_total": capacitance.sum(),
        "r_error": np.sqrt((r_residual ** 2).sum() / (resistance ** 2).sum()),
        "c_error": np.sqrt((c_residual ** 2).sum() / (capacitance ** 2).sum()),
        "layers": {},
        "cuts": {CUTS[index]: r_fit[len(layers) + position] for position, index in enumerate(cuts)},
    }
    for position, index in enumerate(layers):
        layer_length = lengths[:, index]
        # Nets that lie almost wholly on this layer, as a check of the fit
        alone = (layer_length >= 0.95 * lengths.sum(axis=1)) & (layer_length >= 5.0)
        via_ohms = vias[:, cuts] @ r_fit[len(layers):]
        single_r = np.median((resistance[alone] - via_ohms[alone]) / layer_length[alone]) if alone.sum() >= 20 else None
        single_c = np.median(capacitance[alone] / layer_length[alone]) if alone.sum() >= 20 else None
        result["layers"][LAYERS[index]] = {
            "resistance": r_fit[position], "capacitance": c_fit[position],
            "length": layer_length.sum(), "share": layer_length.sum() / total,
            "alone": int(alone.sum()), "alone_resistance": single_r, "alone_capacitance": single_c,
        }
    return result


def error_pct(value, reference):
    return 100.0 * (value - reference) / reference


def priced(nets, parasitics, kind, held):
    """A kind's nets priced by the held values of their layers and vias, as the global-route
    estimate prices them, over their routed length: (R, C), or None where a value is missing."""
    chosen = [name for name, (net_kind, _) in nets.items() if net_kind == kind and name in parasitics]
    resistance = capacitance = length = 0.0
    for name in chosen:
        for key, amount in nets[name][1].items():
            if not amount:
                continue
            if key not in held or (key in LAYERS and held[key][1] is None):
                return None
            resistance += amount * held[key][0]
            if key in LAYERS:
                capacitance += amount * held[key][1]
                length += amount
    return (resistance / length, capacitance / length) if length else None


def table_rows(signal, clock, held, nets=None, parasitics=None):
    """Rows of name, held (R, C), extracted R, extracted C and share of the signal length."""
    rows = []
    for layer, fitted in signal["layers"].items():
        rows.append((layer, held.get(layer), fitted["resistance"], fitted["capacitance"], fitted["share"]))
    for name, data in (("signal", signal), ("clock", clock)):
        rows.append((name, held.get(name), data["resistance_total"] / data["length"],
                     data["capacitance_total"] / data["length"], None))
    # The clock priced by its layers and vias, as the router prices it from the global route on,
    # where the held values give the vias (rc.tcl does, a calibration file does not)
    if nets is not None and any(name in held for name in CUTS):
        rows.append(("clk/lyr", priced(nets, parasitics, "clock", held), clock["resistance_total"] / clock["length"],
                     clock["capacitance_total"] / clock["length"], None))
    return rows


def format_value(value, digits):
    return "-" if value is None else f"{value:.{digits}f}"


def print_table(rows, tolerance, label):
    print(f"rc table: {label} against extraction, resistance in ohm/um, capacitance in fF/um")
    print("rc table: name      R_held  R_extr  R_err%   C_held  C_extr  C_err%  share%  result")
    failures = []
    for name, held, resistance, capacitance, share in rows:
        if held is None or held[1] is None:
            failures.append(f"{name} has no held value")
            print(f"rc table: {name:<8} {'-':>7} {resistance:7.2f} {'-':>7} {'-':>8} {capacitance:7.4f} {'-':>7} "
                  f"{format_value(share and 100 * share, 1):>7}  FAIL")
            continue
        r_error = error_pct(held[0], resistance)
        c_error = error_pct(held[1], capacitance)
        ok = abs(r_error) <= tolerance and abs(c_error) <= tolerance
        if not ok:
            failures.append(f"{name} off by {r_error:+.1f}% in R and {c_error:+.1f}% in C")
        print(f"rc table: {name:<8} {held[0]:7.2f} {resistance:7.2f} {r_error:+7.1f} {held[1]:8.4f} {capacitance:7.4f} "
              f"{c_error:+7.1f} {format_value(share and 100 * share, 1):>7}  {'PASS' if ok else 'FAIL'}")
    return failures


def write_calibration(path, signal, clock, source, layout, target, kit):
    digest = hashlib.sha256()
    with open(layout, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    lines = [
        "# Unit wire resistance (ohm/um) and capacitance (fF/um) fitted to extraction",
        f"# Generated by scripts/rc_table.py ({target}); do not edit by hand.",
        f"# Run: {source}, {Path(layout).name} sha256 {digest.hexdigest()[:12]}.",
        "# Layers are fitted by least squares over the signal nets, R on lengths and vias, C on lengths.",
        "# The signal and clock rows are each kind's extracted total over its routed length, vias included.",
        "# The last column compares each value with the kit's setRC.tcl.",
        "name\tresistance_ohm_per_um\tcapacitance_ff_per_um\tnets\tlength_um\tagainst_kit",
    ]
    rows = [(layer, fitted["resistance"], fitted["capacitance"], signal["nets"], fitted["length"])
            for layer, fitted in signal["layers"].items()]
    rows += [(name, data["resistance_total"] / data["length"], data["capacitance_total"] / data["length"],
              data["nets"], data["length"]) for name, data in (("signal", signal), ("clock", clock))]
    for name, resistance, capacitance, nets, length in rows:
        if name in kit and kit[name][1]:
            against = f"R {error_pct(resistance, kit[name][0]):+.1f}% C {error_pct(capacitance, kit[name][1]):+.1f}%"
        else:
            against = "-"
        lines.append(f"{name}\t{resistance:.4f}\t{capacitance:.5f}\t{nets}\t{length:.0f}\t{against}")
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"rc table: calibration written to {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wires", required=True, help="routed length per layer and vias per cut of each net")
    parser.add_argument("--spef", required=True, help="extraction to fit to")
    parser.add_argument("--compare-spef", help="a second extraction, fitted and listed beside the first")
    parser.add_argument("--hold", help="rc.tcl or a calibration file, held to the tolerance")
    parser.add_argument("--show", action="append", default=[], help="rc.tcl or a calibration file, listed only")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest error in percent")
    parser.add_argument("--write-calibration", help="write the fitted values here")
    parser.add_argument("--source", default="an unnamed run", help="run and commit for the calibration header")
    parser.add_argument("--layout", help="routed layout of the run, named by its hash in the header")
    parser.add_argument("--target", default="by hand", help="make target that writes the calibration")
    parser.add_argument("--kit", help="the kit's setRC.tcl, compared in the calibration")
    args = parser.parse_args()
    if args.tolerance <= 0:
        fail(f"tolerance of {args.tolerance}% is no tolerance")

    nets = read_wires(args.wires)
    print(f"rc table: {len(nets)} routed nets in {args.wires}")
    parasitics = read_spef(args.spef)
    missing = [name for name in nets if name not in parasitics]
    print(f"rc table: {len(parasitics)} nets in {args.spef}, {len(missing)} routed nets not in it")
    if len(missing) > 0.01 * len(nets):
        fail(f"{len(missing)} of {len(nets)} routed nets are not in {args.spef}, such as {missing[0]}")

    signal = fit(nets, parasitics, "signal")
    clock = fit(nets, parasitics, "clock")
    print(f"rc table: fitted {signal['nets']} signal nets, {signal['length']:.0f} um; "
          f"rms residual {100 * signal['r_error']:.1f}% of R, {100 * signal['c_error']:.1f}% of C")
    print(f"rc table: {clock['nets']} clock nets, {clock['length']:.0f} um")
    print("rc table: layer  R_fit  R_alone  C_fit   C_alone  nets_alone")
    for layer, fitted in signal["layers"].items():
        print(f"rc table: {layer:<5} {fitted['resistance']:6.2f} {format_value(fitted['alone_resistance'], 2):>7} "
              f"{fitted['capacitance']:7.4f} {format_value(fitted['alone_capacitance'], 4):>8} {fitted['alone']:6d}")
    print("rc table: via ohms fitted " + ", ".join(f"{cut} {ohms:.1f}" for cut, ohms in signal["cuts"].items()))

    if args.compare_spef:
        other = read_spef(args.compare_spef)
        other_signal = fit(nets, other, "signal")
        other_clock = fit(nets, other, "clock")
        print(f"rc table: {args.compare_spef} against {args.spef}")
        for name, data in list(other_signal["layers"].items()) + [("signal", other_signal), ("clock", other_clock)]:
            reference = signal["layers"].get(name) if name in LAYERS else None
            if name in LAYERS:
                if reference is None:
                    continue
                pairs = ((data["resistance"], reference["resistance"]), (data["capacitance"], reference["capacitance"]))
            else:
                base = signal if name == "signal" else clock
                pairs = ((data["resistance_total"] / data["length"], base["resistance_total"] / base["length"]),
                         (data["capacitance_total"] / data["length"], base["capacitance_total"] / base["length"]))
            (r_other, r_base), (c_other, c_base) = pairs
            print(f"rc table: {name:<8} R {r_other:7.2f} against {r_base:7.2f} ({error_pct(r_other, r_base):+.1f}%), "
                  f"C {c_other:.4f} against {c_base:.4f} ({error_pct(c_other, c_base):+.1f}%)")

    for path in args.show:
        print_table(table_rows(signal, clock, read_values(path), nets, parasitics), args.tolerance, path)
    if args.write_calibration:
        if not args.layout or not args.kit:
            fail("a calibration needs --layout to name its run and --kit to compare with")
        write_calibration(args.write_calibration, signal, clock, args.source, args.layout, args.target,
                          read_rc_tcl(args.kit))
    if args.hold:
        failures = print_table(table_rows(signal, clock, read_values(args.hold), nets, parasitics), args.tolerance, args.hold)
        for failure in failures:
            print(f"rc table: {failure}, beyond {args.tolerance:g}%")
        if failures:
            fail(f"{len(failures)} values of {args.hold} miss extraction by more than {args.tolerance:g}%")
        print(f"rc table: every value of {args.hold} within {args.tolerance:g}% of extraction")


if __name__ == "__main__":
    main()

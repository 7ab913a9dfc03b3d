#!/usr/bin/env python3
# Power at the workload by level, unit and class

import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path


class Failure(Exception):
    pass


def say(message):
    print(f"power: {message}", flush=True)


def need(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    return path


# Sign-off report figures

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns")


def read_report(path):
    try:
        figures = json.loads(need(path).read_text())["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise Failure(f"{path}: not a sign-off report ({error})")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{path}: no figure {name}")
    return figures


# Each instance's power, watts

Instance = collections.namedtuple("Instance", "name cell internal switching leakage total")


def read_instances(path):
    with open(need(path)) as file:
        lines = file.read().split("\n")
    if lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        raise Failure(f"{path}:1: unexpected header")
    if lines[-1] != "":
        raise Failure(f"{path}:{len(lines)}: last line has no end, the file is cut short")
    instances = []
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{number}: {len(fields)} fields, expected 6")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: a power that is not a number")
        if not all(math.isfinite(value) and value >= 0 for value in values):
            raise Failure(f"{path}:{number}: a power that is negative or not finite")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
            raise Failure(f"{path}:{number}: total is not the sum of its parts")
        instances.append(Instance(fields[0], fields[1], *values))
    if not instances:
        raise Failure(f"{path}: no instance")
    return instances


# Per-pin activity the power was computed with: toggles per second and duty

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need(path)) as file:
        lines = file.read().split("\n")
    trailer = False
    for number, line in enumerate(lines, start=1):
        match = ACTIVITY_LINE.match(line)
        if match and not trailer:
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path}:{number}: activity that is not a number")
        elif line.startswith("foreach "):
            trailer = True
        elif not trailer and line:
            raise Failure(f"{path}:{number}: not an activity line")
    if not trailer or not activity:
        raise Failure(f"{path}: no loop that applies the activity at its end, the file is cut short")
    return activity


# Fixed figure per macro cell from the locked limits

def read_macro_figures(path):
    try:
        limits = tomllib.loads(need(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    figures = limits.get("power", {}).get("macro_mw", {})
    if not isinstance(figures, dict) or not all(isinstance(value, (int, float)) for value in figures.values()):
        raise Failure(f"{path}: [power] macro_mw is not a table of figures")
    return figures


# Macro Liberty: pin energies and leakage

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", need(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Failure(f"{path}: '{expected}' expected, found '{token}'")
        position += 1
        return token

    def group_body():
        items = []
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                words = []
                while tokens[position] != ";":
                    words.append(take())
                take(";")
                items.append((name, " ".join(words).strip('"'), None))
                continue
            take("(")
            args = []
            while tokens[position] != ")":
                token = take()
                if token != ",":
                    args.append(token.strip('"'))
            take(")")
            if position < len(tokens) and tokens[position] == "{":
                take("{")
                items.append((name, args, group_body()))
                take("}")
            else:
                if position < len(tokens) and tokens[position] == ";":
                    take(";")
                items.append((name, args, None))
        return items

    take()
    take("(")
    library = take().strip('"')
    take(")")
    take("{")
    body = group_body()
    take("}")
    return library, body


def numbers(text):
    return [float(word) for word in re.split(r"[,\s]+", " ".join(text)) if word]


def unit_scale(text, base):
    match = re.fullmatch(r"([0-9.]*)\s*([a-zA-Z]*)", text.strip())
    prefixes = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
    if not match or not match.group(2).lower().endswith(base) or match.group(2)[:-1].lower() not in prefixes:
        raise Failure(f"unit '{text}' is not understood")
    return float(match.group(1) or 1) * prefixes[match.group(2)[:-1].lower()]


MacroModel = collections.namedtuple("MacroModel", "cell clock_pin clock_energy pin_energy bus_pins leakage")


def read_macro(path):
    library, body = parse_liberty(path)
    attributes = {name: value for name, value, group in body if group is None}
    try:
        cap = attributes["capacitive_load_unit"]
        energy_unit = float(cap[0]) * unit_scale(cap[1], "f") * unit_scale(attributes["voltage_unit"], "v") ** 2
        leakage_unit = unit_scale(attributes["leakage_power_unit"], "w")
    except (KeyError, IndexError, ValueError):
        raise Failure(f"{path}: no energy or leakage unit")
    cells = [(value, group) for name, value, group in body if name == "cell" and group is not None]
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, expected one")
    cell, cell_body = cells[0][0][0], cells[0][1]

    # Energy per toggle of each input pin, the mean of its rise and fall tables
    pin_energy = {}
    bus_pins = set()
    clock_pin = None
    for name, value, group in cell_body:
        if name not in ("pin", "bus") or group is None:
            continue
        fields = {item[0]: item[1] for item in group if item[2] is None}
        if fields.get("direction") != "input":
            continue
        tables = []
        for item in group:
            if item[0] == "internal_power" and item[2] is not None:
                for table in item[2]:
                    if table[0] in ("rise_power", "fall_power"):
                        tables += [numbers(entry[1]) for entry in table[2] if entry[0] == "values"]
        if not tables:
            continue
        values = [number for table in tables for number in table]
        if max(values) - min(values) > 1e-9:
            raise Failure(f"{path}: the energy of pin {value[0]} varies with slew or state, and the split needs it flat")
        pin_energy[value[0]] = values[0] * energy_unit
        if name == "bus":
            bus_pins.add(value[0])
        if fields.get("clock") == "true":
            clock_pin = value[0]
    if clock_pin is None:
        raise Failure(f"{path}: no clock pin with internal power")
    leakage = [value for name, value, group in cell_body if name == "cell_leakage_power"]
    if len(leakage) != 1:
        raise Failure(f"{path}: no cell_leakage_power")
    return MacroModel(cell, clock_pin, pin_energy.pop(clock_pin), pin_energy, bus_pins,
                      float(leakage[0]) * leakage_unit)


# Flat netlist: instances and their pin nets

NETLIST_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
NETLIST_NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NETLIST_PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", need(path).read_text(), flags=re.S)
    cells, pins = {}, {}
    for number, statement in enumerate(text.split(";"), start=1):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(rf"({NETLIST_NAME})\s+({NETLIST_NAME})\s*\((.*)\)\s*$", statement, re.S)
        head = statement.split(None, 1)[0]
        if head in NETLIST_KEYWORDS or head.startswith("module") or head.startswith("endmodule"):
            continue
        if not match:
            raise Failure(f"{path}: statement {number} is not an instance: {statement[:60]}")
        name = net_name(match.group(2))
        cells[name] = match.group(1)
        connections = {}
        for pin, expression in NETLIST_PIN.findall(match.group(3)):
            if expression.startswith("{"):
                connections[pin] = [net_name(part) for part in expression[1:-1].split(",") if part.strip()]
            elif expression:
                connections[pin] = [net_name(expression)]
        pins[name] = connections
    if not cells:
        raise Failure(f"{path}: no instance")
    return cells, pins


# Classes of cells

def is_register(cell):
    return re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", cell) is not None


def is_buffer(cell):
    return re.match(r"(BUF|INV|CKINV|CKBUF|HB)", cell) is not None


def is_physical(cell):
    return re.match(r"(FILLER|DECAP|TAPCELL)", cell) is not None


DRIVING_PINS = {"Y", "GCLK", "Q", "QN"}


def is_gate(cell):
    return cell.startswith("ICG")


def own_unit(name):
    if "." in name:
        return name.split(".", 1)[0]
    if "$_" in name:
        return "(level's own module)"
    return None


# Level: power, macros, netlist and clock network

class Level:
    def __init__(self, name, signoff, limits, clock_ports):
        self.name = name
        folder = signoff / name
        say(f"reading {folder}")
        self.report = read_report(folder / "report.json")
        self.instances = read_instances(folder / "power" / "instances.tsv")
        self.activity = read_activity(folder / "activity" / "activity.tcl")
        self.fixed_mw = read_macro_figures(limits / f"{name}.limits.toml")
        self.macros = {}
        for path in sorted((folder / "power").glob("macro*.lib")):
            cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", path.read_text())
            if cell and cell.group(1) in PARTITION_CELLS:
                continue
            model = read_macro(path)
            self.macros[model.cell] = model
        self.cells, self.pins = read_netlist(folder / "layout" / "final.v")
        self.by_name = {instance.name: instance for instance in self.instances}
        self.trace_clocks(clock_ports)

    def toggles(self, pin):
        if pin not in self.activity:
            raise Failure(f"{self.name}: no activity for pin {pin}")
        return self.activity[pin]

    # Follow the clock ports through buffers, inverters and clock gates to their sinks
    def trace_clocks(self, clock_ports):
        sinks = collections.defaultdict(list)
        for instance, connections in self.pins.items():
            for pin, nets in connections.items():
                for net in nets:
                    sinks[net].append((instance, pin))
        self.tree, self.gate_of, self.clock_logic = set(), {}, set()
        self.behind = collections.defaultdict(list)
        self.clock_nets = set()
        pending = [(port, None) for port in clock_ports if port in sinks]
        if not pending:
            raise Failure(f"{self.name}: none of the clock ports {' '.join(clock_ports)} is in the netlist")
        while pending:
            net, gate = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for instance, pin in sinks[net]:
                cell = self.cells[instance]
                if pin in DRIVING_PINS:
                    continue
                outputs = self.pins[instance]
                if is_buffer(cell) and pin == "A":
                    self.tree.add(instance)
                    pending += [(out, gate) for out in outputs.get("Y", [])]
                elif is_gate(cell) and pin == "CLK":
                    self.gate_of[instance] = gate
                    pending += [(out, instance) for out in outputs.get("GCLK", [])]
                elif ((is_register(cell) and pin == "CLK") or cell in PARTITION_CELLS
                      or (cell in self.macros and pin == self.macros[cell].clock_pin)):
                    self.behind[gate].append(instance)
                else:
                    self.clock_logic.add(instance)

    def fixed_figure(self, instance):
        return self.fixed_mw.get(instance.cell, 0.0)

    def cell_class(self, instance):
        if instance.cell in self.macros:
            return "SRAM"
        if instance.cell in PARTITION_CELLS:
            return "partition"
        if instance.name in self.tree:
            return "clock tree"
        if is_gate(instance.cell):
            return "clock gates"
        if is_register(instance.cell):
            return "registers"
        if instance.name.startswith("hold"):
            return "hold buffers"
        if is_physical(instance.cell):
            return "fill, decap and tap"
        return "other logic"

    # Tool-named cells take the unit that most of their named neighbours belong to
    def units(self):
        unit = {}
        for instance in self.instances:
            if instance.name in self.tree:
                unit[instance.name] = "clock tree"
            elif is_physical(instance.cell):
                unit[instance.name] = "fill, decap and tap"
            else:
                unit[instance.name] = own_unit(instance.name)
        attributed = set()
        nets_of = {name: [net for nets in self.pins.get(name, {}).values() for net in nets] for name in unit}
        members = collections.defaultdict(list)
        for name, nets in nets_of.items():
            for net in nets:
                members[net].append(name)
        for _ in range(50):
            changes = {}
            for name, label in unit.items():
                if label is not None:
                    continue
                votes = collections.Counter()
                for net in nets_of[name]:
                    if net in self.clock_nets or len(members[net]) > 64:
                        continue
                    if "." in net:
                        votes[net.split(".", 1)[0]] += 1
                    for other in members[net]:
                        label_other = unit[other]
                        if other != name and label_other not in (None, "clock tree", "fill, decap and tap"):
                            votes[label_other] += 1
                if votes:
                    changes[name] = max(sorted(votes), key=votes.get)
            if not changes:
                break
            unit.update(changes)
            attributed.update(changes)
        for name, label in unit.items():
            if label is None:
                unit[name] = "(not attributed)"
        return unit, attributed


PARTITION_CELLS = set()


# Plain tables in reStructuredText's simple form

def table(title, header, rows, footer=None):
    text = [[str(cell) for cell in row] for row in [header] + rows + ([footer] if footer else [])]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    print()
    print(title)
    print()
    print(rule)
    print(line(text[0]))
    print(rule)
    for row in text[1:len(rows) + 1]:
        print(line(row))
    if footer:
        print("  ".join("-" * width for width in widths))
        print(line(text[-1]))
    print(rule)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%"


# Checks of the figures against the report

def check(label, got, expected, failures, tolerance=1e-6):
    ok = abs(got - expected) <= tolerance
    say(f"check {label}: {got:.6f} against {expected:.6f} mW, {'ok' if ok else 'DIFFERS'}")
    if not ok:
        failures.append(label)


def level_sums(level):
    internal = sum(instance.internal for instance in level.instances)
    switching = sum(instance.switching for instance in level.instances)
    leakage = sum(instance.leakage for instance in level.instances)
    fixed = sum(level.fixed_figure(instance) for instance in level.instances) * 1e-3
    return internal, switching, leakage, fixed


# SRAM split: clock pin, other pins and outputs, leakage, fixed figure

def sram_split(level, instance):
    model = level.macros[instance.cell]
    clock = model.clock_energy * level.toggles(f"{instance.name}.{model.clock_pin}")[0]
    scalar = bus = 0.0
    for pin, energy in model.pin_energy.items():
        if pin in model.bus_pins:
            rates = [rate for name, (rate, duty) in level.activity.items()
                     if name.startswith(f"{instance.name}.{pin}[")]
            if not rates:
                raise Failure(f"{level.name}: no activity for bus {instance.name}.{pin}")
            bus += energy * sum(rates)
        else:
            scalar += energy * level.toggles(f"{instance.name}.{pin}")[0]
    other = instance.internal - clock
    if other < -1e-12:
        raise Failure(f"{instance.name}: internal power {instance.internal} W below its clock pin's {clock} W")
    return {"clock": clock, "other": other + instance.switching, "leakage": instance.leakage,
            "fixed": level.fixed_figure(instance) * 1e-3, "scalar": scalar, "bus": bus,
            "model_leakage": model.leakage}


CLASSES = ("SRAM clock pins", "SRAM other pins and outputs", "SRAM leakage", "SRAM fixed figure",
           "clock tree", "clock gates", "registers", "hold buffers", "other logic", "fill, decap and tap")


def class_totals(level):
    totals = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}

    def add(name, count, internal, switching, leakage, fixed=0.0):
        entry = totals[name]
        entry[0] += count
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += fixed

    for instance in level.instances:
        kind = level.cell_class(instance)
        if kind == "partition":
            continue
        if kind == "SRAM":
            split = sram_split(level, instance)
            add("SRAM clock pins", 1, split["clock"], 0.0, 0.0)
            add("SRAM other pins and outputs", 0, instance.internal - split["clock"], instance.switching, 0.0)
            add("SRAM leakage", 0, 0.0, 0.0, instance.leakage)
            add("SRAM fixed figure", 0, 0.0, 0.0, 0.0, split["fixed"])
        else:
            add(kind, 1, instance.internal, instance.switching, instance.leakage)
    return totals


def class_rows(totals, whole):
    rows = []
    for name in CLASSES:
        count, internal, switching, leakage, fixed = totals[name]
        total = internal + switching + leakage + fixed
        rows.append([name, f"{count:,}" if count else "", mw(internal), mw(switching), mw(leakage), mw(fixed),
                     mw(total), share(total, whole)])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Power at the workload from the sign-off runs' results")
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"))
    parser.add_argument("--limits", type=Path, default=Path("signoff"))
    parser.add_argument("--partition", default="pucch_carrier")
    parser.add_argument("--top", default="pucch_rx")
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--activity", type=Path, help="log of the RTL workload run with the monitors bound in")
    parser.add_argument("--gate-table", type=Path, help="write every clock gate's row to this TSV file")
    options = parser.parse_args()

    PARTITION_CELLS.add(options.partition)
    partition = Level(options.partition, options.signoff, options.limits, options.clock_ports)
    top = Level(options.top, options.signoff, options.limits, options.clock_ports)
    failures = []

    # Level sums against the reports
    say("checking the instance sums against the reports")
    sums = {}
    for level in (partition, top):
        internal, switching, leakage, fixed = sums[level.name] = level_sums(level)
        check(f"{level.name} internal", internal * 1e3, level.report["internal_power_mw"], failures)
        check(f"{level.name} switching", switching * 1e3, level.report["switching_power_mw"], failures)
        check(f"{level.name} leakage", leakage * 1e3, level.report["leakage_power_mw"], failures)
    copies = [instance for instance in top.instances if instance.cell == options.partition]
    if not copies:
        raise Failure(f"{options.top}: no instance of {options.partition}")
    for instance in copies:
        if instance.total != 0.0:
            raise Failure(f"{options.top}: {instance.name} has power of its own, which the sum would count twice")
    partition_mw = partition.report["power_mw"]
    own = sum(sums[options.partition][:3])
    check(f"{options.partition} power_mw = cells + fixed", (own + sums[options.partition][3]) * 1e3,
          partition_mw, failures)
    top_own = sum(sums[options.top][:3])
    check(f"{options.top} power_mw = own cells + fixed + {len(copies)} x {options.partition}",
          (top_own + sums[options.top][3]) * 1e3 + len(copies) * partition_mw, top.report["power_mw"], failures)
    for level in (partition, top):
        for instance in level.instances:
            if instance.cell in level.macros:
                model = level.macros[instance.cell]
                if abs(model.leakage - instance.leakage) > 1e-3 * model.leakage:
                    failures.append(f"{instance.name} leakage")
                    say(f"check {instance.name} leakage against its Liberty: DIFFERS")
            elif instance.cell.startswith("fakeram"):
                raise Failure(f"{level.name}: no Liberty for macro {instance.cell}")
        missing = set(level.fixed_mw) - {instance.cell for instance in level.instances}
        if missing:
            say(f"note: {level.name} limits name {' '.join(sorted(missing))}, which it does not place")

    die = top.report["power_mw"] * 1e-3
    say(f"workload {top.report['workload_ns']:.1f} ns, clock pin of every SRAM toggles at "
        f"{partition.toggles('clk')[0]:.5g} per second")

    # By level
    internal, switching, leakage, fixed = sums[options.top]
    p_internal, p_switching, p_leakage, p_fixed = sums[options.partition]
    count = len(copies)
    rows = [
        [f"{options.top}, own cells", mw(internal), mw(switching), mw(leakage), mw(0), mw(internal + switching + leakage),
         share(internal + switching + leakage, die)],
        [f"{options.top}, fixed macro figure", "", "", "", mw(fixed), mw(fixed), share(fixed, die)],
        [f"{options.partition}, one", mw(p_internal), mw(p_switching), mw(p_leakage), mw(p_fixed), mw(partition_mw * 1e-3),
         share(partition_mw * 1e-3, die)],
        [f"{options.partition}, {count} copies", mw(count * p_internal), mw(count * p_switching), mw(count * p_leakage),
         mw(count * p_fixed), mw(count * partition_mw * 1e-3), share(count * partition_mw * 1e-3, die)],
    ]
    footer = ["die", mw(internal + count * p_internal), mw(switching + count * p_switching),
              mw(leakage + count * p_leakage), mw(fixed + count * p_fixed), mw(die), "100.0%"]
    table("Die power by level, mW", ["level", "internal", "switching", "leakage", "fixed", "total", "share"],
          [rows[0], rows[1], rows[3]], footer)
    table("One partition, mW", ["level", "internal", "switching", "leakage", "fixed", "total", "share of die"], [rows[2]])

    # By unit
    for level in (partition, top):
        unit, attributed = level.units()
        totals = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0])
        for instance in level.instances:
            if instance.cell == options.partition:
                continue
            entry = totals[unit[instance.name]]
            entry[0] += 1
            entry[1] += instance.name in attributed
            entry[2] += instance.internal
            entry[3] += instance.switching
            entry[4] += instance.leakage
            entry[5] += level.fixed_figure(instance) * 1e-3
            entry[6] += instance.total if instance.name in attributed else 0.0
        whole = sum(entry[2] + entry[3] + entry[4] + entry[5] for entry in totals.values())
        rows = []
        for name, entry in sorted(totals.items(), key=lambda item: -(sum(item[1][2:6]))):
            if name == "fill, decap and tap":
                continue
            total = sum(entry[2:6])
            rows.append([name, f"{entry[0]:,}", f"{entry[1]:,}", mw(entry[6]), mw(entry[2]), mw(entry[3]), mw(entry[4]),
                         mw(entry[5]), mw(total), share(total, whole)])
        table(f"{level.name} by unit, mW (cells named by the tools are attributed by their nets)",
              ["unit", "cells", "by nets", "mW by nets", "internal", "switching", "leakage", "fixed",
               "total", "share"], rows,
              ["level", "", "", "", "", "", "", "", mw(whole), "100.0%"])

    # By class, each level and the die
    partition_classes = class_totals(partition)
    top_classes = class_totals(top)
    header = ["class", "cells", "internal", "switching", "leakage", "fixed", "total", "share"]
    table(f"{options.partition} by class, mW", header, class_rows(partition_classes, partition_mw * 1e-3),
          ["level", "", mw(p_internal), mw(p_switching), mw(p_leakage), mw(p_fixed), mw(partition_mw * 1e-3), "100.0%"])
    top_own_mw = top_own + fixed
    table(f"{options.top} without its partitions, by class, mW", header, class_rows(top_classes, top_own_mw),
          ["level", "", mw(internal), mw(switching), mw(leakage), mw(fixed), mw(top_own_mw), "100.0%"])
    die_classes = {name: [top_classes[name][index] + count * partition_classes[name][index] for index in range(5)]
                   for name in CLASSES}
    table(f"Die by class, mW ({options.top} own cells and {count} partitions)", header, class_rows(die_classes, die),
          ["die", "", mw(internal + count * p_internal), mw(switching + count * p_switching),
           mw(leakage + count * p_leakage), mw(fixed + count * p_fixed), mw(die), "100.0%"])
    for level in (partition, top):
        named = {instance.name for instance in level.instances if instance.name.startswith(("clkbuf", "clkload"))}
        say(f"{level.name} clock tree: {len(level.tree)} buffers and inverters traced from "
            f"{' '.join(port for port in options.clock_ports if port in level.clock_nets)} through buffers, inverters "
            f"and clock gates, {len(level.tree & named)} of them named by the tree builder, "
            f"{len(named - level.tree)} such names off the traced clock")
        if level.clock_logic:
            say(f"note: {level.name} clock nets reach {len(level.clock_logic)} logic inputs: "
                f"{' '.join(sorted(level.clock_logic)[:5])}")

    # SRAM instances
    rows = []
    scalar_total = bus_total = other_total = 0.0
    for level in (partition, top):
        for instance in level.instances:
            if instance.cell not in level.macros:
                continue
            split = sram_split(level, instance)
            model = level.macros[instance.cell]
            enable = [value for pin, value in level.activity.items() if pin == f"{instance.name}.ce_in"]
            if not enable:
                raise Failure(f"{level.name}: no activity for {instance.name}.ce_in")
            rows.append([f"{level.name}: {instance.name.removesuffix('.u_macro')}", instance.cell,
                         f"{enable[0][1]:.4f}", mw(split["clock"]), mw(split["other"]), mw(split["leakage"]),
                         mw(split["fixed"]), mw(instance.total + split["fixed"]),
                         f"{model.clock_energy * 1e12:.3f}"])
            scalar_total += split["scalar"] * (count if level is partition else 1)
            bus_total += split["bus"] * (count if level is partition else 1)
            other_total += (instance.internal - split["clock"]) * (count if level is partition else 1)
    table("SRAM instances at the workload, mW (typical-only abstract model, an estimate)",
          ["instance", "cell", "ce duty", "clock pin", "other pins and outputs", "leakage", "fixed", "total",
           "pJ per clock edge"], rows)
    say(f"SRAM input pins other than the clock over the die: {other_total * 1e3:.4f} mW counted by the power run; "
        f"their Liberty energies at the same toggle rates give {scalar_total * 1e3:.4f} mW on scalar pins and "
        f"{bus_total * 1e3:.4f} mW on bus pins (addr_in, wd_in)")

    # Clock gates
    gate_rows = []
    for level in (partition, top):
        for instance in level.instances:
            if not is_gate(instance.cell):
                continue
            if instance.name not in level.gate_of:
                raise Failure(f"{level.name}: clock gate {instance.name} is not on a traced clock")
            registers = [name for name in level.behind.get(instance.name, []) if is_register(level.cells[name])]
            others = len(level.behind.get(instance.name, [])) - len(registers)
            power = sum(level.by_name[name].total for name in registers)
            enable = level.toggles(f"{instance.name}.ENA")
            gate_rows.append({"level": level.name, "gate": instance.name.removesuffix(".u_icg"), "registers": len(registers),
                              "other sinks": others, "ena_duty": enable[1], "register_mw": power * 1e3,
                              "gate_mw": instance.total * 1e3, "parent": level.gate_of[instance.name]})
        ungated = [name for name in level.behind.get(None, []) if is_register(level.cells[name])]
        say(f"{level.name}: {len(ungated)} registers on a clock with no gate, "
            f"{sum(level.by_name[name].total for name in ungated) * 1e3:.3f} mW")

    rtl = read_rtl_activity(options.activity) if options.activity else None
    groups = collections.OrderedDict()
    for row in gate_rows:
        key = (row["level"], re.sub(r"\[\d+\]", "[*]", row["gate"]))
        groups.setdefault(key, []).append(row)
    rows = []
    for (level_name, pattern), members in groups.items():
        duties = [row["ena_duty"] for row in members]
        registers = [row["registers"] for row in members]
        line = [f"{level_name}: {pattern}", str(len(members)), f"{sum(registers):,}",
                f"{min(registers)}" + (f"-{max(registers)}" if max(registers) != min(registers) else ""),
                f"{sum(duties) / len(duties):.4f}", f"{min(duties):.4f}-{max(duties):.4f}",
                f"{sum(row['register_mw'] for row in members):.3f}", f"{sum(row['gate_mw'] for row in members):.3f}"]
        if rtl is not None:
            values = [rtl_gate_duty(rtl, level_name, options, row["gate"]) for row in members]
            first = [copies_of[0][0] for copies_of in values]
            every = [value[0] for copies_of in values for value in copies_of]
            line.append(f"{sum(first) / len(first):.4f}")
            line.append(f"{sum(every) / len(every):.4f}" if level_name == options.partition else "")
        rows.append(line)
    header = ["clock gates", "gates", "registers", "per gate", "ENA duty", "range", "registers mW", "gates mW"]
    if rtl is not None:
        header += ["RTL duty", "RTL, all copies"]
    table("Clock gates: enable duty at the workload and registers behind them (ENA duty of the gate-level run, "
          "RTL duty of the same copy, and the mean over every copy)", header, rows)

    # Registers by unit, behind a clock gate or not
    rows = []
    for level in (partition, top):
        gated_by = {name: gate for gate, names in level.behind.items() for name in names}
        counts = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
        for instance in level.instances:
            if not is_register(instance.cell):
                continue
            entry = counts[own_unit(instance.name) or "(named by the tools)"]
            ungated = gated_by.get(instance.name) is None
            entry[0 if ungated else 1] += 1
            entry[2 if ungated else 3] += instance.total
        for unit_name, entry in sorted(counts.items(), key=lambda item: -item[1][2]):
            rows.append([f"{level.name}: {unit_name}", f"{entry[0]:,}", mw(entry[2]), f"{entry[1]:,}", mw(entry[3])])
    table("Registers by unit, on a clock with no gate and behind a clock gate, mW",
          ["unit", "no gate", "mW", "behind a gate", "mW"], rows)
    nested = [row for row in gate_rows if row["parent"] is not None]
    if nested:
        say(f"note: {len(nested)} clock gates sit behind another gate")
    if options.gate_table:
        with open(options.gate_table, "w") as file:
            file.write("level\tgate\tregisters\tother_sinks\tena_duty\tregisters_mw\tgate_mw\n")
            for row in gate_rows:
                file.write(f"{row['level']}\t{row['gate']}\t{row['registers']}\t{row['other sinks']}\t"
                           f"{row['ena_duty']:.6g}\t{row['register_mw']:.6f}\t{row['gate_mw']:.6f}\n")
        say(f"wrote {options.gate_table} with {len(gate_rows)} clock gates")

    if rtl is not None:
        sram_activity_table(rtl, partition, top, options)

    if failures:
        raise Failure(f"{len(failures)} checks differ: {', '.join(failures)}")
    say("every check agrees")


# RTL workload run with the monitors

def read_rtl_activity(path):
    with open(need(path)) as file:
        lines = file.read().split("\n")
    if "BENCH PASS" not in lines:
        raise Failure(f"{path}: the workload run did not pass")
    srams, gates = {}, {}
    for number, line in enumerate(lines, start=1):
        if not line.startswith("POWER "):
            continue
        words = line.split()
        if len(words) < 4 or words[1] not in ("sram", "gate"):
            raise Failure(f"{path}:{number}: not a monitor line")
        try:
            counts = dict((key, int(value)) for key, value in (word.split("=", 1) for word in words[3:]))
        except ValueError:
            raise Failure(f"{path}:{number}: a count that is not a number")
        name = words[2].removesuffix(".u_power_activity")
        name = re.sub(r"^[^.]+\.dut\.", "", name)
        expected = {"sram": ("width", "cycles", "accessed", "writes", "unknown", "idle_addr", "idle_wdata", "idle_we",
                             "idle_moved", "busy_addr", "busy_wdata", "busy_we"),
                    "gate": ("cycles", "enabled", "unknown", "high_ps", "run_ps")}[words[1]]
        if set(counts) != set(expected) or counts["cycles"] <= 0:
            raise Failure(f"{path}:{number}: counts missing")
        (srams if words[1] == "sram" else gates)[name] = counts
    if not srams or not gates:
        raise Failure(f"{path}: no monitor lines")
    return {"srams": srams, "gates": gates}


def carrier_copies(rtl, kind):
    return sorted({name.split(".", 1)[0] for name in rtl[kind] if re.match(r"u_carrier\d+\.", name)})


def rtl_gate_duty(rtl, level_name, options, gate):
    if level_name == options.partition:
        names = [f"{copy}.{gate}" for copy in carrier_copies(rtl, "gates")]
    else:
        names = [gate]
    duties = []
    for name in names:
        if name not in rtl["gates"]:
            raise Failure(f"the RTL run has no monitor on clock gate {name}")
        counts = rtl["gates"][name]
        duties.append((counts["enabled"] / counts["cycles"], counts["high_ps"] / counts["run_ps"]))
    return duties


def sram_activity_table(rtl, partition, top, options):
    rows = []
    copies = carrier_copies(rtl, "srams")
    for level in (partition, top):
        for instance in level.instances:
            if instance.cell not in level.macros:
                continue
            wrapper = instance.name.removesuffix(".u_macro")
            names = [f"{copy}.{wrapper}" for copy in copies] if level is partition else [wrapper]
            for name in names:
                if name not in rtl["srams"]:
                    raise Failure(f"the RTL run has no monitor on SRAM {name}")
            first = rtl["srams"][names[0]]
            duties = [rtl["srams"][name]["accessed"] / rtl["srams"][name]["cycles"] for name in names]
            idle = first["cycles"] - first["accessed"] - first["unknown"]
            busy = first["accessed"]

            def rate(count, cycles):
                return f"{count / cycles:.2f}" if cycles else "-"

            gate_level = level.toggles(f"{instance.name}.ce_in")[1]
            label = f"{level.name}: {wrapper}" + (f" ({names[0].split('.', 1)[0]})" if level is partition else "")
            rows.append([label, f"{duties[0]:.4f}",
                         f"{min(duties):.4f}-{max(duties):.4f}" if len(duties) > 1 else "", f"{gate_level:.4f}",
                         f"{first['writes']:,}", f"{first['unknown']}", share(first["idle_moved"], idle),
                         f"{rate(first['idle_addr'], idle)} / {rate(first['busy_addr'], busy)}",
                         f"{rate(first['idle_wdata'], idle)} / {rate(first['busy_wdata'], busy)}",
                         f"{rate(first['idle_we'], idle)} / {rate(first['busy_we'], busy)}",
                         share(first["idle_addr"] + first["idle_wdata"] + first["idle_we"],
                               first["idle_addr"] + first["idle_wdata"] + first["idle_we"]
                               + first["busy_addr"] + first["busy_wdata"] + first["busy_we"])])
    cycles = next(iter(rtl["srams"].values()))["cycles"]
    table(f"SRAM access duty and pin toggles at the workload, RTL run of {cycles:,} clock cycles "
          f"(toggled bits per idle / per accessed cycle)",
          ["SRAM", "ce duty", "all copies", "gate-level ce duty", "writes", "ce unknown", "idle cycles with a change",
           "addr", "wdata", "we", "toggles while idle"], rows)


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"power: FAIL {error}", file=sys.stderr)
        sys.exit(1)

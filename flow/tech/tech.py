#!/usr/bin/env python3
"""Technology set-up from the installed ASAP7 kit."""

import argparse
import glob
import gzip
import os
import re
import sys
from fnmatch import fnmatchcase

# Cells barred on top of the kit's own list, each with its reason
EXTRA_DONT_USE = [
    ("DFFHQx4*", "the only plain flop with a Q output, and it has no scan twin (SDFH has QN only)"),
    ("DFFASRHQN*", "asynchronous set and clear, which no scan flop has, and every reset here is synchronous"),
    ("DFFLQ*", "falling-edge flops, and every register here takes the rising edge"),
    ("DHLx*", "latches: the RTL holds none, so an inferred latch must fail synthesis"),
    ("DLLx*", "latches: every scan chain stays in one clock domain, so no lockup latch is needed"),
]

# Vt of each cell group, named by the kit's file tags
LOGIC_VT = ["LVT", "SLVT"]
SEQUENTIAL_VT = "RVT"
CLOCK_VT = "RVT"
LOGIC_GROUPS = ["AO", "OA", "SIMPLE", "INVBUF"]
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"]

CORNERS = {"SS": "slow", "FF": "fast", "TT": "typical"}

CLOCK_BUFFERS = ["BUFx4_ASAP7_75t_R", "BUFx8_ASAP7_75t_R", "BUFx12_ASAP7_75t_R",
                 "BUFx16f_ASAP7_75t_R", "BUFx24_ASAP7_75t_R"]
CLOCK_ROOT_BUFFER = "BUFx24_ASAP7_75t_R"
# The kit's hold cells (HB1xp67 to HB4xp67) stay out, since its configuration bars every xp cell
HOLD_BUFFERS = ["BUFx2_ASAP7_75t_R", "BUFx3_ASAP7_75t_R", "BUFx4_ASAP7_75t_R"]
FILL_CELLS = ["FILLERxp5_ASAP7_75t_R", "FILLER_ASAP7_75t_R", "DECAPx1_ASAP7_75t_R",
              "DECAPx2_ASAP7_75t_R", "DECAPx4_ASAP7_75t_R", "DECAPx6_ASAP7_75t_R",
              "DECAPx10_ASAP7_75t_R"]
TAP_CELL = "TAPCELL_ASAP7_75t_R"
TIE_HIGH = ("TIEHIx1_ASAP7_75t_L", "H")
TIE_LOW = ("TIELOx1_ASAP7_75t_L", "L")

# Signal layers of each level; M1 holds the cell pins and rails
LEVEL_LAYERS = {"pucch_carrier": ("M2", "M6"), "pucch_rx": ("M2", "M7")}
CLOCK_BOTTOM_LAYER = "M4"


def fail(message):
    print(f"tech: {message}", file=sys.stderr)
    sys.exit(1)


def one_file(pattern):
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        fail(f"expected one file for {pattern}, found {len(found)}")
    return found[0]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def kit_dont_use(config_path):
    patterns = []
    for line in open(config_path):
        match = re.match(r"\s*export\s+DONT_USE_CELLS\s*(\+?=)\s*(.*)", line)
        if match:
            words = match.group(2).split("#")[0].split()
            patterns = (patterns if match.group(1) == "+=" else []) + words
    if not patterns:
        fail(f"no DONT_USE_CELLS in {config_path}")
    return patterns


def kit_rc(set_rc_path):
    layers, wires = {}, {}
    for line in open(set_rc_path):
        line = line.split("#")[0].strip()
        layer = re.match(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        via = re.match(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        wire = re.match(r"set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if layer:
            layers[layer.group(1)] = (float(layer.group(2)), float(layer.group(3)))
        elif via:
            layers[via.group(1)] = (float(via.group(2)), None)
        elif wire:
            wires[wire.group(1)] = (float(wire.group(2)), float(wire.group(3)))
        elif line:
            fail(f"unparsed line in {set_rc_path}: {line}")
    if "signal" not in wires or "clock" not in wires:
        fail(f"{set_rc_path} sets no signal or clock wire")
    return layers, wires


def calibrated_rc(path, layer_names):
    """Fitted unit values in ohm/um and fF/um, by layer and by wire kind."""
    if not os.path.isfile(path):
        fail(f"missing the calibration file {path}")
    values = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "name":
            continue
        if len(fields) < 3:
            fail(f"short line in {path}: {line.strip()}")
        name = fields[0]
        if name not in layer_names and name not in ("signal", "clock"):
            fail(f"{path} names {name}, which is no routing layer")
        try:
            resistance, capacitance = float(fields[1]), float(fields[2])
        except ValueError:
            fail(f"unreadable values for {name} in {path}")
        if resistance <= 0 or capacitance <= 0:
            fail(f"{path} gives {name} a value that is not positive")
        values[name] = (resistance, capacitance)
    for kind in ("signal", "clock"):
        if kind not in values:
            fail(f"{path} has no {kind} wire")
    return values


def rule_resistance(rules_path, number):
    # First entry of the minimum-width table of this metal
    inside = False
    for line in open(rules_path):
        words = line.split()
        if words[:4] == ["Metal", str(number), "RESOVER", "0"]:
            inside = True
        elif inside and len(words) == 4:
            return float(words[3])
    fail(f"no resistance of metal {number} in {rules_path}")


def lef_layers(tech_lef):
    layers, name = [], None
    for line in open(tech_lef):
        words = line.split("#")[0].replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = {"name": words[1]}
        elif name and words[:2] == ["TYPE", "ROUTING"] and name not in layers:
            layers.append(name)
        elif name and words[:1] == ["DIRECTION"]:
            name["direction"] = words[1].lower()
        elif name and words[:1] == ["PITCH"] and "pitch" not in name:
            name["pitch"] = float(words[1])
        elif name and words[:1] == ["WIDTH"] and "width" not in name and len(words) == 2:
            name["width"] = float(words[1])
        elif words[:1] == ["END"] and name and len(words) == 2 and words[1] == name["name"]:
            name = None
    routing = [layer for layer in layers if layer["name"].startswith("M")]
    for layer in routing:
        for key in ("direction", "pitch", "width"):
            if key not in layer:
                fail(f"layer {layer['name']} has no {key} in {tech_lef}")
    return routing


def liberty_cells(paths):
    cells = set()
    for path in paths:
        cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", read_text(path), re.M))
    return cells


def barred(cell, patterns):
    return any(fnmatchcase(cell, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--calibration", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "rc_calibration.tsv"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = args.platform
    lib_dir = os.path.join(platform, "lib", "NLDM")
    lef_dir = os.path.join(platform, "lef")
    os.makedirs(args.out, exist_ok=True)

    # read the kit
    print(f"tech: reading the kit in {platform}")
    kit_patterns = kit_dont_use(os.path.join(platform, "config.mk"))
    layer_rc, _ = kit_rc(os.path.join(platform, "setRC.tcl"))
    tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
    if not os.path.isfile(tech_lef):
        fail(f"missing {tech_lef}")
    routing = lef_layers(tech_lef)
    rules = os.path.join(platform, "rcx_patterns.rules")
    calibration = calibrated_rc(args.calibration, [layer["name"] for layer in routing])

    # collect libraries by corner
    libraries = {}
    for corner in CORNERS:
        files = []
        for vt in LOGIC_VT:
            files += [one_file(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*") for group in LOGIC_GROUPS]
        if CLOCK_VT not in LOGIC_VT:
            files.append(one_file(f"{lib_dir}/asap7sc7p5t_INVBUF_{CLOCK_VT}_{corner}_nldm_2*.lib*"))
        files.append(one_file(f"{lib_dir}/asap7sc7p5t_SEQ_{SEQUENTIAL_VT}_{corner}_nldm_2*.lib"))
        libraries[corner] = files
    macro_libs = [one_file(f"{lib_dir}/{macro}.lib") for macro in MACROS]
    macro_lefs = [one_file(f"{lef_dir}/{macro}.lef") for macro in MACROS]
    vt_tags = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
    cell_lefs = [one_file(f"{lef_dir}/asap7sc7p5t_28_{vt_tags[vt]}_1x_220121a.lef")
                 for vt in sorted(set(LOGIC_VT + [SEQUENTIAL_VT, CLOCK_VT]))]
    gds_files = [one_file(f"{platform}/gds/asap7sc7p5t_28_{vt_tags[vt]}_220121a.gds")
                 for vt in sorted(set(LOGIC_VT + [SEQUENTIAL_VT, CLOCK_VT]))]

    # check the cell lists against the slow libraries
    cells = liberty_cells(libraries["SS"])
    patterns = kit_patterns + [pattern for pattern, _ in EXTRA_DONT_USE]
    for pattern, _ in EXTRA_DONT_USE:
        if not any(fnmatchcase(cell, pattern) for cell in cells):
            fail(f"don't-use pattern {pattern} matches no cell")
    for cell in CLOCK_BUFFERS + HOLD_BUFFERS + [TIE_HIGH[0], TIE_LOW[0]]:
        if cell not in cells:
            fail(f"{cell} is in no slow library")
        if barred(cell, patterns):
            fail(f"{cell} is on the don't-use list")
    for required in ("SDFHx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R"):
        if not barred(required, patterns):
            fail(f"the don't-use list leaves {required} free")
    lef_cells = set()
    for path in cell_lefs:
        lef_cells.update(re.findall(r"^MACRO\s+(\S+)", read_text(path), re.M))
    for cell in FILL_CELLS + [TAP_CELL]:
        if cell not in lef_cells:
            fail(f"{cell} is in no cell LEF")
    barred_cells = sorted(cell for cell in cells if barred(cell, patterns))

    # per-layer resistance and capacitance, fitted where the calibration has the layer, else the kit's
    def rc_file(path, values, source):
        rc_lines = []
        fitted = []
        for layer in routing:
            name = layer["name"]
            if name in values:
                resistance, capacitance = values[name][0] / 1000, values[name][1]
                fitted.append(name)
                rc_lines.append(f"set_layer_rc -layer {name} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
            elif name in layer_rc:
                resistance, capacitance = layer_rc[name]
                rc_lines.append(f"set_layer_rc -layer {name} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
            else:
                resistance = rule_resistance(rules, int(name[1:]))
                rc_lines.append(f"set_layer_rc -layer {name} -resistance {resistance:.5E}")
        vias = sorted((key, value) for key, value in layer_rc.items() if key.startswith("V"))
        for via, (resistance, _) in vias:
            rc_lines.append(f"set_layer_rc -via {via} -resistance {resistance:.5E}")
        for kind in ("signal", "clock"):
            resistance, capacitance = values[kind][0] / 1000, values[kind][1]
            rc_lines.append(f"set_wire_rc -{kind} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
        with open(path, "w") as handle:
            handle.write("# Unit wire resistance (kohm/um) and capacitance (fF/um)\n")
            handle.write(f"# {', '.join(fitted)} and both wire kinds from {source}, "
                         "the other layers and the vias from the kit's setRC.tcl\n")
            handle.write("\n".join(rc_lines) + "\n")
        return fitted

    fitted = rc_file(os.path.join(args.out, "rc.tcl"), calibration, os.path.basename(args.calibration))
    vias = sorted((key, value) for key, value in layer_rc.items() if key.startswith("V"))

    # A level with a calibration of its own gets rc_LEVEL.tcl, its layers over the common ones
    base = os.path.splitext(os.path.basename(args.calibration))[0]
    for path in sorted(glob.glob(os.path.join(os.path.dirname(args.calibration), f"{base}_*.tsv"))):
        level = os.path.splitext(os.path.basename(path))[0][len(base) + 1:]
        values = dict(calibration)
        values.update(calibrated_rc(path, [layer["name"] for layer in routing]))
        level_fitted = rc_file(os.path.join(args.out, f"rc_{level}.tcl"), values,
                               f"{os.path.basename(path)} over {os.path.basename(args.calibration)}")
        print(f"tech: unit wire values of {level} from {path} ({', '.join(level_fitted)})")

    # don't-use list with reasons
    with open(os.path.join(args.out, "dont_use.txt"), "w") as handle:
        for pattern in kit_patterns:
            handle.write(f"{pattern}\tthe kit's own list\n")
        for pattern, reason in EXTRA_DONT_USE:
            handle.write(f"{pattern}\t{reason}\n")
    with open(os.path.join(args.out, "dont_use_cells.txt"), "w") as handle:
        handle.write("\n".join(barred_cells) + "\n")

    # make variables
    layer_names = [layer["name"] for layer in routing]
    make = {
        "TECH_PLATFORM_DIR": platform,
        "TECH_LEF": tech_lef,
        "SC_LEFS": " ".join(cell_lefs),
        "SC_GDS": " ".join(gds_files),
        "MACRO_LEFS": " ".join(macro_lefs),
        "MACRO_LIBS": " ".join(macro_libs),
        "SLOW_LIBS": " ".join(libraries["SS"]),
        "FAST_LIBS": " ".join(libraries["FF"]),
        "TYPICAL_LIBS": " ".join(libraries["TT"]),
        "DONT_USE_CELLS": " ".join(patterns),
        "CLOCK_BUFFERS": " ".join(CLOCK_BUFFERS),
        "CLOCK_ROOT_BUFFER": CLOCK_ROOT_BUFFER,
        "HOLD_BUFFERS": " ".join(HOLD_BUFFERS),
        "FILL_CELLS": " ".join(FILL_CELLS),
        "TAP_CELL": TAP_CELL,
        "TIE_HIGH": " ".join(TIE_HIGH),
        "TIE_LOW": " ".join(TIE_LOW),
        "SITE": "asap7sc7p5t",
        "ROUTING_LAYERS": " ".join(layer_names),
        "CLOCK_MIN_ROUTING_LAYER": CLOCK_BOTTOM_LAYER,
        "RCX_RULES": rules,
        "KLAYOUT_TECH": os.path.join(platform, "KLayout", "asap7.lyt"),
        "KLAYOUT_PROPERTIES": os.path.join(platform, "KLayout", "asap7.lyp"),
    }
    for level, (bottom, top) in LEVEL_LAYERS.items():
        make[f"MIN_ROUTING_LAYER_{level}"] = bottom
        make[f"MAX_ROUTING_LAYER_{level}"] = top
    with open(os.path.join(args.out, "tech.mk"), "w") as handle:
        for key, value in make.items():
            handle.write(f"{key} = {value}\n")
    with open(os.path.join(args.out, "tech.tcl"), "w") as handle:
        for key, value in make.items():
            handle.write(f"set tech({key}) {{{value}}}\n")
        # Via ohms for extraction, the kit's as at sign-off, whatever the estimates take
        cut_ohms = " ".join(f"{via} {1000 * resistance:g}" for via, (resistance, _) in vias)
        handle.write(f"set tech(CUT_RESISTANCE) {{{cut_ohms}}}\n")
        for layer in routing:
            name = layer["name"]
            handle.write(f"set tech(layer,{name}) {{{layer['direction']} {layer['pitch']} {layer['width']}}}\n")

    print(f"tech: unit wire values of {', '.join(fitted)} and both wire kinds from {args.calibration}")
    print(f"tech: {len(routing)} routing layers, {len(barred_cells)} barred cells, "
          f"{len(libraries['SS'])} libraries a corner, written to {args.out}")


if __name__ == "__main__":
    main()

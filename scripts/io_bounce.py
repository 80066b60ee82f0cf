#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

import numpy as np

PAD_CELLS = {30: "sg13g2_IOPadOut30mA", 16: "sg13g2_IOPadOut16mA"}
RING_CELL = "sg13g2_IOPadOut30mA"
SIDES = ("west", "north", "east", "south")
SUPPLY_NAMES = {"VDD", "VSS", "IOVDD", "IOVSS"}


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# liberty reader

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+!&|\[\]]+|[{}();:,]', text)


def parse_liberty(path):
    try:
        tokens = liberty_tokens(open(path).read())
    except OSError as error:
        fail(f"cannot read Liberty {path}: {error}")
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if position >= len(tokens):
                fail(f"{path}: file ends inside a group")
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                node["attributes"][name] = value
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["kind"] = name
                    child["name"] = arguments[0] if arguments else ""
                    node["groups"].append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attributes"].setdefault(name, []).append(arguments)
            else:
                fail(f"{path}: unparsed Liberty statement at '{name} {tokens[position]}'")
        return node

    root = group()
    libraries = [g for g in root["groups"] if g["kind"] == "library"]
    if len(libraries) != 1:
        fail(f"{path}: no library group")
    return libraries[0]


def child(node, kind, name=None, where=""):
    for g in node["groups"]:
        if g["kind"] == kind and (name is None or g["name"] == name):
            return g
    fail(f"{where}: no {kind}{'' if name is None else ' (' + name + ')'} group")


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def lookup(table, slew, load, where):
    try:
        slews = numbers(table["attributes"]["index_1"][0][0])
        loads = numbers(table["attributes"]["index_2"][0][0])
        rows = [numbers(row) for row in table["attributes"]["values"][0]]
    except (KeyError, IndexError, ValueError):
        fail(f"{where}: table without index_1, index_2 or values")
    values = np.array(rows)
    if values.shape != (len(slews), len(loads)):
        fail(f"{where}: values are {values.shape}, indices {len(slews)} by {len(loads)}")
    method = "interpolated" if loads[0] <= load <= loads[-1] else "extrapolated"
    if not slews[0] <= slew <= slews[-1]:
        method = "extrapolated"

    def axis(points, x):
        i = int(np.clip(np.searchsorted(points, x) - 1, 0, len(points) - 2))
        return i, (x - points[i]) / (points[i + 1] - points[i])

    i, u = axis(slews, slew)
    j, v = axis(loads, load)
    value = ((1 - u) * (1 - v) * values[i, j] + u * (1 - v) * values[i + 1, j]
             + (1 - u) * v * values[i, j + 1] + u * v * values[i + 1, j + 1])
    return float(value), method


def read_corner(path, slew, load, cells):
    library = parse_liberty(path)
    where = f"{path}"
    units = library["attributes"]
    if units.get("capacitive_load_unit") != [["1", "pf"]] or units.get("time_unit") != "1ns":
        fail(f"{where}: expected time in ns and load in pF")
    for key in ("slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall"):
        if float(units.get(key, "nan")) != 10.0:
            fail(f"{where}: {key} is not 10")
    iovdd = [float(v[1]) for v in units.get("voltage_map", []) if v[0] == "iovdd"]
    if not iovdd:
        fail(f"{where}: no voltage_map for iovdd")
    corner = {"name": library["name"], "iovdd": iovdd[0], "cells": {}}
    for cell_name in cells:
        cell = child(library, "cell", cell_name, where)
        pin = child(cell, "pin", "pad", f"{where} {cell_name}")
        timing = child(pin, "timing", None, f"{where} {cell_name}/pad")
        if timing["attributes"].get("related_pin") != "c2p":
            fail(f"{where} {cell_name}/pad: timing arc not from c2p")
        figures = {"max_capacitance": float(pin["attributes"].get("max_capacitance", "nan"))}
        for table_name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            table = child(timing, table_name, None, f"{where} {cell_name}/pad")
            figures[table_name], figures["method"] = lookup(table, slew, load, f"{where} {cell_name} {table_name}")
        energy = 0.0
        groups = [g for g in pin["groups"] if g["kind"] == "internal_power"]
        if not groups:
            fail(f"{where} {cell_name}/pad: no internal_power group")
        for group in groups:
            for table_name in ("rise_power", "fall_power"):
                table = child(group, table_name, None, f"{where} {cell_name}/pad internal_power")
                energy += lookup(table, slew, load, f"{where} {cell_name} {table_name}")[0]
        figures["energy"] = energy
        corner["cells"][cell_name] = figures
    return corner


# pad order and ring

def tcl_list(text, name):
    match = re.search(r"^set\s+" + name + r"\s+\{(.*?)\}", text, flags=re.S | re.M)
    if not match:
        fail(f"settings: no list {name}")
    return match.group(1).split()


def tcl_number(text, name):
    match = re.search(r"^set\s+" + name + r"\s+([0-9.]+)", text, flags=re.M)
    if not match:
        fail(f"settings: no value {name}")
    return float(match.group(1))


def read_pad_ring(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read settings {path}: {error}")
    sides = {side: tcl_list(text, "pad_" + side) for side in SIDES}
    ring_stack = sum(tcl_number(text, key) for key in ("ring_space", "io_length", "bond_pad", "seal_space"))
    die = math.ceil(tcl_number(text, "core_side") + 2 * ring_stack)
    row_start = tcl_number(text, "bond_pad") + tcl_number(text, "seal_space") + tcl_number(text, "io_length")
    outer = tcl_number(text, "bond_pad") + tcl_number(text, "seal_space")
    row_length = die - 2 * row_start
    pads = []
    for side in SIDES:
        names = sides[side]
        gap = math.floor((row_length - len(names) * 80.0) / (len(names) + 1))
        if gap < 1:
            fail(f"{len(names)} pads do not fit the {side} row")
        start = row_start + math.floor((row_length - len(names) * 80.0 - (len(names) - 1) * gap) / 2)
        for index, name in enumerate(names):
            pads.append({"side": side, "order": index + 1, "name": name, "along": start + index * (80.0 + gap) + 40.0})
    return pads, die, outer


def ring_coordinates(pads, die, depth):
    span = die - 2 * depth
    base = {"west": 0.0, "north": span, "east": 2 * span, "south": 3 * span}
    coordinates = []
    for pad in pads:
        if pad["side"] in ("west", "north"):
            offset = pad["along"] - depth
        else:
            offset = die - pad["along"] - depth
        coordinates.append(base[pad["side"]] + offset)
    return np.array(coordinates), 4 * span


def rail_shapes(lef_path, cell):
    try:
        text = open(lef_path).read()
    except OSError as error:
        fail(f"cannot read pad LEF {lef_path}: {error}")
    macro = re.search(r"MACRO " + cell + r"\b(.*?)END " + cell + r"\b", text, flags=re.S)
    if not macro:
        fail(f"{lef_path}: no macro {cell}")
    shapes = {}
    for net in ("iovdd", "iovss"):
        pin = re.search(r"PIN " + net + r"\b(.*?)END " + net + r"\b", macro.group(1), flags=re.S)
        if not pin:
            fail(f"{lef_path}: {cell} has no pin {net}")
        layer = None
        rects = []
        for line in pin.group(1).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) == 5:
                rects.append((layer, *[float(value) for value in words[1:]]))
            elif words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
                fail(f"{lef_path}: unparsed line in {cell}/{net}: '{line.strip()}'")
        if not rects:
            fail(f"{lef_path}: no rail shapes for {cell}/{net}")
        shapes[net] = sorted(rects)
    return shapes


def rail_geometry(shapes, sheet):
    rails = {}
    for net, rects in shapes.items():
        conductance = 0.0
        centre = 0.0
        widths = {}
        for layer, x0, y0, x1, y1 in rects:
            if layer not in sheet:
                fail(f"no sheet resistance for {layer}")
            width = y1 - y0
            widths[layer] = widths.get(layer, 0.0) + width
            conductance += width / sheet[layer]
            centre += (y0 + y1) / 2 * width / sheet[layer]
        rails[net] = {"ohm_per_um": 1.0 / conductance, "depth": centre / conductance, "widths": widths}
    return rails


def read_sheet_resistance(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read drop analysis script {path}: {error}")
    match = re.search(r"set ::so::ohms \[list (.*?)\]", text)
    if not match:
        fail(f"{path}: no sheet resistance list")
    items = re.findall(r'"([^"]+)"', match.group(1))
    return {items[i]: float(items[i + 1]) for i in range(0, len(items) - 1, 2)}


def solve_ring(coordinates, length, ohm_per_um, sources, loads):
    order = np.argsort(coordinates)
    count = len(coordinates)
    matrix = np.zeros((count, count))
    for k in range(count):
        a, b = order[k], order[(k + 1) % count]
        distance = (coordinates[b] - coordinates[a]) % length
        g = 1.0 / max(distance * ohm_per_um, 1e-9)
        matrix[a, a] += g
        matrix[b, b] += g
        matrix[a, b] -= g
        matrix[b, a] -= g
    fixed = np.array(sources)
    free = np.array([i for i in range(count) if i not in set(sources)])
    drop = np.zeros(count)
    drop[free] = np.linalg.solve(matrix[np.ix_(free, free)], loads[free])
    supply = -(matrix[np.ix_(fixed, free)] @ drop[free]) + loads[fixed]
    return drop, supply


# output pad cells of the design

def read_output_cells(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read RTL {path}: {error}")
    instance = re.compile(r"\s*pad_out\s+#\(\s*\.DRIVE_MA\((\d+)\)\s*\)\s+(u_pad_\w+)\s*\((.*)\)\s*;\s*")
    cells = {}
    for number, line in enumerate(lines, 1):
        code = line.split("//")[0]
        if not re.search(r"\bpad_out\b", code):
            continue
        match = instance.fullmatch(code)
        port = re.search(r"\.pad\(\s*(\w+(?:\[\d+\])?)\s*\)", match.group(3)) if match else None
        if not port:
            fail(f"{path}:{number}: unparsed pad_out line '{code.strip()[:80]}'")
        drive = int(match.group(1))
        if drive not in PAD_CELLS:
            fail(f"{path}:{number}: {match.group(2)} has DRIVE_MA({drive}), which is not one of "
                 + ", ".join(str(value) for value in PAD_CELLS))
        if port.group(1) in cells:
            fail(f"{path}:{number}: second pad_out on {port.group(1)}")
        cells[port.group(1)] = PAD_CELLS[drive]
    return cells


# power of the pads from the sign-off run

def pad_power(instances_path, report_path, pads, design_cells, energy):
    by_key = {re.sub(r"[\[\]]", "_", p["name"]).strip("_").lower(): p["name"] for p in pads if p["name"] not in SUPPLY_NAMES}
    power = {}
    design_power = {}
    changed = set()
    try:
        rows = open(instances_path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {instances_path}: {error}")
    if not rows or not rows[0].startswith("instance\tcell\tinternal_w"):
        fail(f"{instances_path}: no header")
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 6:
            fail(f"{instances_path}: unparsed line '{row[:80]}'")
        if not fields[1].startswith("sg13g2_IOPad") or fields[1] in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss",
                                                                    "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
            continue
        key = fields[0].split(".")[0]
        key = key[len("u_pad_"):] if key.startswith("u_pad_") else key
        if key not in by_key:
            fail(f"{instances_path}: pad instance {fields[0]} has no place in the pad order")
        name = by_key[key]
        total = float(fields[5])
        power[name] = power.get(name, 0.0) + total

        # the sign-off run may predate a change of output cell, so its internal power is
        # scaled by the ratio of the two cells' Liberty energy per cycle
        cell = design_cells.get(name, fields[1])
        if cell != fields[1]:
            if fields[1] not in energy or cell not in energy:
                fail(f"{instances_path}: no Liberty energy to take {fields[0]} from {fields[1]} to {cell}")
            total += float(fields[2]) * (energy[cell] / energy[fields[1]] - 1.0)
            changed.add(name)
        design_power[name] = design_power.get(name, 0.0) + total
    missing = sorted(set(by_key.values()) - set(power))
    if missing:
        fail(f"{instances_path}: no power for pads {' '.join(missing)}")
    try:
        figure = json.load(open(report_path))["figures"]["pad_power_mw"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no pad_power_mw in {report_path}: {error}")
    total = 1e3 * sum(power.values())
    if abs(total - figure) > 0.01 * figure:
        fail(f"pad instances sum to {total:.2f} mW, the report gives {figure:.2f} mW")
    return design_power, total, figure, changed


# edge model

def edge_current(capacitance, swing, transition):
    # raised-cosine edge whose 10-90% time is the Liberty transition
    duration = transition * math.pi / (math.acos(-0.8) - math.acos(0.8))
    peak = math.pi * capacitance * swing / (2 * duration)
    slope = math.pi ** 2 * capacitance * swing / (2 * duration ** 2)
    return peak, slope


def nearest_share(coordinates, length, outputs, supplies):
    share = np.zeros((len(outputs), len(supplies)))
    for row, o in enumerate(outputs):
        distance = np.array([min((coordinates[o] - coordinates[s]) % length, (coordinates[s] - coordinates[o]) % length)
                             for s in supplies])
        nearest = np.flatnonzero(np.isclose(distance, distance.min(), atol=1.0))
        share[row, nearest] = 1.0 / len(nearest)
    return share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--rtl", default="rtl/ascolite.sv")
    parser.add_argument("--liberty", nargs=3, required=True, metavar=("SLOW", "TYP", "FAST"))
    parser.add_argument("--lef", required=True)
    parser.add_argument("--signoff", help="sign-off run folder with power/ and ir/")
    parser.add_argument("--switching", default=r"out_data\[\d+\]|out_valid|out_clk")
    parser.add_argument("--load", type=float, default=10.0, help="pF")
    parser.add_argument("--input-slew", type=float, default=0.4, help="ns at c2p")
    # 3 nH per supply path is the design assumption for the bond wire and lead of a QFN-class package
    parser.add_argument("--inductance", type=float, default=3.0, help="nH per supply pad")
    parser.add_argument("--inductance-range", type=float, nargs="+", default=[1.0, 2.0, 3.0, 5.0, 7.0, 10.0])
    parser.add_argument("--margin", type=float, default=0.4, help="V, receiver VIL less driver VOL")
    args = parser.parse_args()

    pads, die, outer = read_pad_ring(args.settings)
    names = [p["name"] for p in pads]
    switching = [i for i, n in enumerate(names) if re.fullmatch(args.switching, n)]
    if not switching:
        fail(f"no pad matches {args.switching}")

    design_cells = read_output_cells(args.rtl)
    missing = [names[i] for i in switching if names[i] not in design_cells]
    if missing:
        fail(f"{args.rtl}: no pad_out instance for {' '.join(missing)}")
    output_cells = [design_cells[names[i]] for i in switching]
    used = sorted(set(output_cells))
    table_cells = used + [cell for cell in PAD_CELLS.values() if cell not in used]
    corners = [read_corner(path, args.input_slew, args.load, table_cells) for path in args.liberty]

    # the ring model takes one cell's rails, which holds only while every output cell has the same
    ring_shapes = rail_shapes(args.lef, RING_CELL)
    for cell in sorted(set(design_cells.values())):
        if rail_shapes(args.lef, cell) != ring_shapes:
            fail(f"{args.lef}: IOVDD and IOVSS rails of {cell} differ from those of {RING_CELL}")

    print(f"pad ring: die {die} um, {len(pads)} pads, {len(switching)} switching outputs")
    print(f"output cells from {args.rtl}: "
          + ", ".join(f"{cell} {output_cells.count(cell)}" for cell in used)
          + f", IOVDD and IOVSS rails as in {RING_CELL}")
    print(f"\nedges at {args.load:g} pF and {args.input_slew:g} ns at c2p "
          f"(ns, 10-90% transitions, internal energy in pJ per rise and fall)")
    print(f"{'corner':34s} {'cell':20s} {'rise':>6s} {'fall':>6s} {'t_rise':>6s} {'t_fall':>6s} "
          f"{'max_cap':>7s} {'energy':>7s}  table")
    for corner in corners:
        for cell, f in corner["cells"].items():
            print(f"{corner['name']:34s} {cell:20s} {f['cell_rise']:6.3f} {f['cell_fall']:6.3f} "
                  f"{f['rise_transition']:6.3f} {f['fall_transition']:6.3f} {f['max_capacitance']:7.3f} "
                  f"{f['energy']:7.2f}  {f['method']}")

    # average current and ring drop at the virus run
    if args.signoff:
        sheet = read_sheet_resistance(f"{args.signoff}/ir/VDD.tcl")
        rails = rail_geometry(ring_shapes, sheet)
        typical = corners[1]
        energy = {cell: f["energy"] for cell, f in typical["cells"].items()}
        power, total, figure, changed = pad_power(f"{args.signoff}/power/instances.tsv",
                                                  f"{args.signoff}/report.json", pads, design_cells, energy)
        print(f"\npad power {figure:.2f} mW (report), {total:.2f} mW in the pad instances")
        if changed:
            print(f"{len(changed)} pads have another cell in the design than in the sign-off run, "
                  f"internal power scaled by the energy at {typical['name']}")
        current = np.array([power.get(n, 0.0) / typical["iovdd"] for n in names])
        print(f"pad power with the design's cells {1e3 * sum(power.values()):.2f} mW, "
              f"all charged to IOVDD at {typical['iovdd']:g} V: {1e3 * current.sum():.2f} mA")
        for side in SIDES:
            side_current = sum(current[i] for i, p in enumerate(pads) if p["side"] == side)
            print(f"  {side:6s} {1e3 * side_current:7.3f} mA")
        for net, supply in (("iovdd", "IOVDD"), ("iovss", "IOVSS")):
            rail = rails[net]
            coordinates, length = ring_coordinates(pads, die, outer + rail["depth"])
            sources = [i for i, n in enumerate(names) if n == supply]
            drop, share = solve_ring(coordinates, length, rail["ohm_per_um"], sources, current)
            widths = ", ".join(f"{layer} {width:g}" for layer, width in rail["widths"].items())
            print(f"\n{supply} ring: {widths} um wide, {1e3 * rail['ohm_per_um']:.4f} mohm/um, {length:.0f} um long")
            for k, i in enumerate(sources):
                print(f"  {supply} {pads[i]['side']:6s} {pads[i]['order']:2d}  {1e3 * share[k]:7.3f} mA")
            worst = int(np.argmax(drop))
            print(f"  worst drop {1e3 * drop[worst]:.3f} mV at {names[worst]} ({pads[worst]['side']} {pads[worst]['order']})")
    else:
        print("\nno sign-off run given: supply current and ring drop not computed")

    # simultaneous switching of the outputs
    verdict = True
    worst_slope = 0.0
    for net, supply, edge in (("iovss", "IOVSS", "fall_transition"), ("iovdd", "IOVDD", "rise_transition")):
        # rail centres of the 30 mA cell in um from its outer edge; only the ranking of distances depends on them
        coordinates, length = ring_coordinates(pads, die, outer + (47.0 if net == "iovss" else 92.5))
        supplies = [i for i, n in enumerate(names) if n == supply]
        if not supplies:
            fail(f"no {supply} pad in the ring")
        share = nearest_share(coordinates, length, switching, supplies)
        count = share.sum(axis=0)
        print(f"\n{supply} pads taking the outputs' edges (nearest pad along the ring):")
        for k in np.flatnonzero(count):
            mix = ", ".join(f"{cell} {sum(share[o, k] for o in range(len(switching)) if output_cells[o] == cell):.1f}"
                            for cell in used)
            print(f"  {supply} {pads[supplies[k]]['side']:6s} {pads[supplies[k]]['order']:2d}  "
                  f"{count[k]:4.1f} outputs ({mix})")

        print(f"{'corner':34s} {'cell':20s} {'edge ns':>7s} {'I_pk mA':>7s} {'dI/dt mA/ns':>11s}")
        for corner in corners:
            for cell in used:
                transition = corner["cells"][cell][edge]
                peak, slope = edge_current(args.load * 1e-12, corner["iovdd"], transition * 1e-9)
                print(f"{corner['name']:34s} {cell:20s} {transition:7.3f} {1e3 * peak:7.2f} {slope * 1e-6:11.2f}")

        print(f"{'corner':34s} {'pad':>9s} {'outputs':>7s} "
              + " ".join(f"{'L=' + format(l, 'g') + 'nH':>8s}" for l in args.inductance_range))
        worst_pad = None
        for corner in corners:
            slopes = np.array([edge_current(args.load * 1e-12, corner["iovdd"], corner["cells"][cell][edge] * 1e-9)[1]
                               for cell in output_cells])
            pad_slope = share.T @ slopes
            k = int(np.argmax(pad_slope))
            if pad_slope[k] > worst_slope:
                worst_slope = pad_slope[k]
            if worst_pad is None or pad_slope[k] > worst_pad[0]:
                worst_pad = (pad_slope[k], k)
            bounces = [pad_slope[k] * l * 1e-9 for l in args.inductance_range]
            bounce = pad_slope[k] * args.inductance * 1e-9
            state = "pass" if bounce <= args.margin else "FAIL"
            verdict = verdict and bounce <= args.margin
            pad = pads[supplies[k]]
            print(f"{corner['name']:34s} {pad['side']:>6s} {pad['order']:2d} {count[k]:7.1f} "
                  + " ".join(f"{b:8.3f}" for b in bounces)
                  + f"   {bounce:.3f} V at {args.inductance:g} nH, {state}")
        pad = pads[supplies[worst_pad[1]]]
        print(f"worst {supply} pad: {pad['side']} {pad['order']} with {count[worst_pad[1]]:.1f} outputs")

    print(f"\nmargin {args.margin:g} V, {args.inductance:g} nH per supply pad, "
          f"largest inductance within the margin {args.margin / worst_slope * 1e9:.2f} nH")
    if not verdict:
        print("io bounce: FAIL bounce over the margin")
        return 1
    print("io bounce: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"io bounce: FAIL {error}")
        sys.exit(1)

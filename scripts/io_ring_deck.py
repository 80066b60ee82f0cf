#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from io_bounce_spice import CORNERS, CheckError, fail, input_ramp, spice_name  # noqa: E402

RAILS = ("vss", "vdd", "iovss", "iovdd")
SIDES = ("west", "north", "east", "south")
BUS = r"out_data\[\d+\]|out_valid|out_clk"
LANE = r"lane\d_(data\[\d+\]|frame)"
SUPPLY_CELLS = {"sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS",
                "sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}
OUTPUT_CELLS = ("sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA")
INPUT_CELL = "sg13g2_IOPadIn"
DRIVES = {16: "sg13g2_IOPadOut16mA", 30: "sg13g2_IOPadOut30mA"}
VARIANTS = ("ring", "bare", "lumped")


# kit views

def read_sheet(tech_lef):
    try:
        text = open(tech_lef).read()
    except OSError as error:
        fail(f"cannot read technology LEF {tech_lef}: {error}")
    sheet = {}
    for layer, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, flags=re.S | re.M):
        match = re.search(r"RESISTANCE RPERSQ ([0-9.eE+-]+)", body)
        if match:
            sheet[layer] = float(match.group(1))
    if not sheet:
        fail(f"{tech_lef}: no sheet resistance")
    return sheet


def read_masters(pad_lef, sheet):
    # a rail is every pin rectangle of the four supply nets that spans the
    # cell's whole width; stubs at the cell's edges carry no ring current
    try:
        text = open(pad_lef).read()
    except OSError as error:
        fail(f"cannot read pad LEF {pad_lef}: {error}")
    masters = {}
    for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, flags=re.S | re.M):
        size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
        if not size:
            fail(f"{pad_lef}: {name} has no size")
        width, height = float(size.group(1)), float(size.group(2))
        rails = {}
        for net in RAILS:
            pin = re.search(r"^\s*PIN " + net + r"\s*\n(.*?)^\s*END " + net + r"\s*$", body, flags=re.S | re.M)
            if not pin:
                continue
            conductance = 0.0
            centre = 0.0
            layer = None
            for line in pin.group(1).splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if len(words) != 5:
                        fail(f"{pad_lef}: unparsed line in {name}/{net}: '{line.strip()}'")
                    x0, y0, x1, y1 = (float(value) for value in words[1:])
                    if x0 > 1e-3 or x1 < width - 1e-3:
                        continue
                    if layer not in sheet:
                        fail(f"no sheet resistance for {layer} ({name}/{net})")
                    conductance += (y1 - y0) / sheet[layer]
                    centre += 0.5 * (y0 + y1) * (y1 - y0) / sheet[layer]
                elif words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "CLASS"):
                    fail(f"{pad_lef}: unparsed line in {name}/{net}: '{line.strip()}'")
            if conductance > 0:
                rails[net] = {"ohm_per_um": 1.0 / conductance, "depth": centre / conductance}
        masters[name] = {"width": width, "height": height, "rails": rails}
    return masters


# layout

def read_layout(def_path, masters):
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    cells = []
    ports = {}
    die = None
    units = None
    section = None
    try:
        handle = open(def_path)
    except OSError as error:
        fail(f"cannot read layout {def_path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith(("COMPONENTS", "SPECIALNETS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = component.match(line)
                if match and match.group(2) in masters:
                    cells.append({"instance": match.group(1), "master": match.group(2),
                                  "x": float(match.group(3)), "y": float(match.group(4)),
                                  "orient": match.group(5)})
            elif section in ("SPECIALNETS", "NETS") and line.startswith("    - "):
                net = line.split()[1]
                for instance in re.findall(r"\(\s*(\S+)\s+pad\s*\)", line):
                    ports[instance] = net
    if units is None or die is None or len(die) != 4 or die[0] != 0 or die[1] != 0 or die[2] != die[3]:
        fail(f"{def_path}: no square die area or no units")
    if not cells:
        fail(f"{def_path}: no I/O cell of the pad LEF")
    size = die[2] / units
    for cell in cells:
        cell["x"] /= units
        cell["y"] /= units
    return place_cells(cells, ports, size, masters, def_path)


def place_cells(cells, ports, die, masters, def_path):
    ring = []
    corners = 0
    outer = set()
    for cell in cells:
        master = masters[cell["master"]]
        rotated = cell["orient"] in ("E", "W", "FE", "FW")
        extent_x = master["height"] if rotated else master["width"]
        extent_y = master["width"] if rotated else master["height"]
        centre_x = cell["x"] + extent_x / 2
        centre_y = cell["y"] + extent_y / 2
        distance = {"west": centre_x, "east": die - centre_x, "south": centre_y, "north": die - centre_y}
        if master["width"] == master["height"]:
            corners += 1
            continue
        side = min(distance, key=distance.get)
        if side in ("west", "east"):
            start, end = cell["y"], cell["y"] + extent_y
            gap = cell["x"] if side == "west" else die - cell["x"] - extent_x
        else:
            start, end = cell["x"], cell["x"] + extent_x
            gap = cell["y"] if side == "south" else die - cell["y"] - extent_y
        outer.add(round(gap, 3))
        ring.append({**cell, "side": side, "start": start, "end": end})
    if corners != 4:
        fail(f"{def_path}: {corners} corner cells, expected 4")
    if len(outer) != 1:
        fail(f"{def_path}: I/O cells stand at {sorted(outer)} um from the die edge, expected one distance")
    outer = outer.pop()

    # every row must be closed from corner to corner, or a rail would be cut
    corner = outer + max(m["height"] for m in masters.values() if m["width"] == m["height"])
    pads = []
    for side in SIDES:
        row = sorted((c for c in ring if c["side"] == side), key=lambda c: c["start"])
        position = corner
        for cell in row:
            if abs(cell["start"] - position) > 1e-3:
                fail(f"{def_path}: {side} row has a gap or overlap at {position:.3f} um ({cell['instance']})")
            position = cell["end"]
        if abs(position - (die - corner)) > 1e-3:
            fail(f"{def_path}: {side} row ends at {position:.3f} um, expected {die - corner:.3f}")
        order = 0
        for cell in row:
            name = cell["master"]
            if name in SUPPLY_CELLS:
                kind, port = "supply", SUPPLY_CELLS[name]
            elif name in OUTPUT_CELLS:
                kind, port = "output", ports.get(cell["instance"])
            elif name == INPUT_CELL:
                kind, port = "input", ports.get(cell["instance"])
            elif name.startswith("sg13g2_Filler"):
                continue
            else:
                fail(f"{def_path}: {cell['instance']} is a {name}, which the deck does not model")
            if port is None:
                fail(f"{def_path}: no net on the pad pin of {cell['instance']}")
            order += 1
            cell.update(kind=kind, port=port, order=order, label=f"{side[0]}{order}",
                        along=0.5 * (cell["start"] + cell["end"]))
            pads.append(cell)
    return {"die": die, "outer": outer, "corner": corner, "cells": ring, "pads": pads}


def ring_position(side, along, die, depth):
    span = die - 2 * depth
    base = {"west": 0.0, "north": span, "east": 2 * span, "south": 3 * span}[side]
    return base + (along - depth if side in ("west", "north") else die - along - depth)


def rail_segments(layout, masters, net):
    # the corner cell's LEF shows only its pins, so its rails are taken to be
    # those of the narrowest filler
    filler = min((m for name, m in masters.items() if name.startswith("sg13g2_Filler")), key=lambda m: m["width"])
    if net not in filler["rails"]:
        fail(f"the filler cells have no {net} rail")
    depth = layout["outer"] + filler["rails"][net]["depth"]
    die = layout["die"]
    length = 4 * (die - 2 * depth)
    pieces = []
    for cell in layout["cells"]:
        rails = masters[cell["master"]]["rails"]
        if net not in rails:
            fail(f"{cell['master']} has no {net} rail through the cell")
        if abs(rails[net]["depth"] - filler["rails"][net]["depth"]) > 20.0:
            fail(f"{cell['master']}: {net} rail at {rails[net]['depth']:.1f} um, off the filler's")
        ends = sorted(ring_position(cell["side"], value, die, depth) for value in (cell["start"], cell["end"]))
        pieces.append((ends[0], ends[1], rails[net]["ohm_per_um"]))
    for side in SIDES:
        # corner after each row, along the rail's bend
        low = ring_position(side, die - layout["corner"] if side in ("west", "north") else layout["corner"], die, depth)
        pieces.append((low, low + 2 * (layout["corner"] - depth), filler["rails"][net]["ohm_per_um"]))
    pieces.sort()
    covered = sum(end - start for start, end, _ in pieces)
    if abs(covered - length) > 1e-2:
        fail(f"{net} rail covers {covered:.3f} um of a {length:.3f} um ring")
    boundaries = np.array([pieces[0][0]] + [end for _, end, _ in pieces])
    cumulative = np.concatenate([[0.0], np.cumsum([(end - start) * ohm for start, end, ohm in pieces])])

    def resistance_at(position):
        return float(np.interp(position % length, boundaries, cumulative))

    positions = [(ring_position(p["side"], p["along"], die, depth), p["label"]) for p in layout["pads"]]
    positions.sort()
    total = cumulative[-1]
    segments = []
    for index, (position, label) in enumerate(positions):
        following, next_label = positions[(index + 1) % len(positions)]
        value = (resistance_at(following) - resistance_at(position)) % total
        segments.append((label, next_label, value, (following - position) % length))
    return segments, total, length


# deck

def path(name, far, die, inductance, damping, series):
    middle = f"{name}_package"
    return [f"l{name} {far} {middle} {inductance:g}n",
            f"r{name}_damping {far} {middle} {damping:g}",
            f"r{name} {middle} {die} {series:g}"]


def worst_pair(layout):
    # the east row's IOVSS pad with the most bus outputs nearest to it
    east = [p for p in layout["pads"] if p["side"] == "east"]
    supplies = [p for p in east if p["port"] == "IOVSS"]
    outputs = [p for p in east if re.fullmatch(BUS, p["port"])]
    if not supplies or not outputs:
        fail("no IOVSS pad or no bus output on the east row")
    counts = {p["label"]: [] for p in supplies}
    for output in outputs:
        nearest = min(supplies, key=lambda p: (abs(p["along"] - output["along"]), p["along"]))
        counts[nearest["label"]].append(output["port"])
    label = max(counts, key=lambda key: len(counts[key]))
    pad = next(p for p in supplies if p["label"] == label)
    partner = min((p for p in east if p["port"] == "IOVDD"), key=lambda p: abs(p["along"] - pad["along"]))
    return pad, partner, counts[label]


def quiet_position(layout, port=None):
    worst, _, _ = worst_pair(layout)
    bus = [p for p in layout["pads"] if p["side"] == "east" and re.fullmatch(BUS, p["port"])]
    if port:
        match = [p for p in bus if p["port"] == port]
        if not match:
            fail(f"{port} is not a bus output of the east row")
        pad = match[0]
    else:
        pad = min(bus, key=lambda p: (abs(p["along"] - worst["along"]), p["along"]))
    cells = [p["master"] for p in bus]
    return pad, max(sorted(set(cells)), key=cells.count)


def input_levels(layout):
    # inputs alternate low and high in pad order, the first one low
    inputs = [p for p in layout["pads"] if p["kind"] == "input"]
    return {p["port"]: "low" if index % 2 == 0 else "high" for index, p in enumerate(inputs)}


def ring_deck(layout, masters, corner, options, probes):
    settings = CORNERS[corner]
    vio = settings["iovdd"]
    vdd = settings["vdd"]
    wire = options.inductance
    pads = layout["pads"]
    by_port = {p["port"]: p for p in pads if p["kind"] != "supply"}
    cells = {p["port"]: p["master"] for p in pads if p["kind"] == "output"}
    for text in options.drive or []:
        match = re.fullmatch(r"(\S+)=(\d+)", text)
        if not match or int(match.group(2)) not in DRIVES or match.group(1) not in cells:
            fail(f"unparsed drive '{text}', expected an output PORT=16 or PORT=30")
        cells[match.group(1)] = DRIVES[int(match.group(2))]
    worst, partner, _ = worst_pair(layout)
    variant = options.variant
    if variant not in VARIANTS:
        fail(f"unknown variant {variant}")

    # a lumped deck puts every cell on the worst pair's own rails
    def node(net, pad):
        return f"{net}_{worst['label'] if variant == 'lumped' else pad['label']}"

    lines = [f"* east pad ring of {options.layout_name}, {corner}, {wire:g} nH per bond wire, "
             f"{variant} deck, generated by scripts/io_ring_deck.py",
             f".lib cornerMOShv.lib {settings['mos']}",
             f".lib cornerMOSlv.lib {settings['mos']}",
             f".lib cornerRES.lib {settings['res']}",
             f".lib cornerDIO.lib {settings['dio']}",
             ".include sg13g2_io.spi",
             f".temp {settings['temp']}",
             "",
             f"vboard_iovdd board_iovdd 0 {vio}",
             f"vboard_vdd board_vdd 0 {vdd}"]
    if options.shared is None:
        lines += ["vground ground 0 0"]
    else:
        lines += ["", "* package plane joining IOVSS and VSS"]
        lines += path("shared", "0", "ground", options.shared, options.damping, options.series)

    lines += ["", "* ring rails"]
    if variant == "lumped":
        lines.append("* every cell on the worst pair, no ring")
    else:
        for net in RAILS:
            segments, _, _ = rail_segments(layout, masters, net)
            for label, next_label, value, length in segments:
                name = f"{net}_{label}_{next_label}"
                if options.ring_inductance > 0:
                    lines += [f"r{name} {net}_{label} {name} {value:.6g}",
                              f"l{name} {name} {net}_{next_label} {length * 1e-3 * options.ring_inductance:.6g}n"]
                else:
                    lines.append(f"r{name} {net}_{label} {net}_{next_label} {value:.6g}")

    lines += ["", "* core grid joined to the ring at the core supply pads",
              f"cdecap vdd_core decap_esr {options.decap:g}n",
              f"rdecap_esr decap_esr vss_core {options.decap_esr:g}",
              f"rcore_load vdd_core vss_core {options.core_load:g}"]
    for pad in pads:
        if pad["port"] in ("VDD", "VSS"):
            net = pad["port"].lower()
            lines.append(f"rjoin_{net}_{pad['label']} {node(net, pad)} {net}_core {options.core_join:g}")

    keep_cell = {"ring": lambda pad: True,
                 "lumped": lambda pad: True,
                 "bare": lambda pad: pad["kind"] == "output" and re.fullmatch(BUS, pad["port"])}[variant]
    far = {"IOVDD": "board_iovdd", "IOVSS": "ground", "VDD": "board_vdd", "VSS": "ground"}
    lines += ["", "* supply pads and their bond wires", ".global sub!"]
    if variant == "lumped":
        # with every cell on one node, a 0 V source here stopped the run with
        # "Timestep too small" at its first step
        lines.append(f"rsubstrate sub! {node('iovss', worst)} 1m")
    else:
        lines.append(f"vsubstrate sub! {node('iovss', worst)} 0")
    for pad in pads:
        if pad["kind"] != "supply":
            continue
        rails = " ".join(node(net, pad) for net in RAILS)
        lines += path(f"{pad['port'].lower()}_{pad['label']}", far[pad["port"]], node(pad["port"].lower(), pad),
                      wire, options.damping, options.series)
        if keep_cell(pad):
            lines.append(f"x{pad['label']} {rails} {pad['master']}")

    if getattr(options, "falling_only", False):
        ramp = f"pwl(0 {vdd} {options.fall_at:g}n {vdd} {options.fall_at + options.input_slew / 0.8:.4f}n 0)"
    else:
        ramp = input_ramp(vdd, options.input_slew, options.rise_at, options.fall_at)
    lines += ["", "* outputs, the bus switching and the others held low", f"vin c2p vss_core {ramp}"]
    for pad in pads:
        if pad["kind"] != "output" or not keep_cell(pad):
            continue
        rails = " ".join(node(net, pad) for net in RAILS)
        name = spice_name(pad["port"])
        switching = re.fullmatch(BUS, pad["port"]) and pad["port"] not in options.hold
        lines += [f"x{name} {rails} {'c2p' if switching else 'vss_core'} pad_{name} {cells[pad['port']]}",
                  f"c{name} pad_{name} 0 {options.load:g}p"]

    quiet = probes.get("quiet")
    if quiet is not None:
        rails = " ".join(node(net, quiet) for net in RAILS)
        cell = probes["quiet_cell"]
        lines += ["", f"* quiet outputs on the rails of {quiet['port']}",
                  f"xquiet_low {rails} vss_core pad_quiet_low {cell}",
                  f"cquiet_low pad_quiet_low 0 {options.load:g}p",
                  f"xquiet_high {rails} vdd_core pad_quiet_high {cell}",
                  f"cquiet_high pad_quiet_high 0 {options.load:g}p"]

    lines += ["", "* inputs held by board drivers through their bond wires",
              f"vdriver_low driver_low 0 {options.low:g}",
              f"vdriver_high driver_high 0 {options.high:g}"]
    levels = input_levels(layout)
    for pad in pads:
        if pad["kind"] != "input" or not keep_cell(pad):
            continue
        level = levels[pad["port"]]
        name = probes.get("names", {}).get(pad["port"], spice_name(pad["port"]))
        rails = " ".join(node(net, pad) for net in RAILS)
        lines += path(f"wire_{name}", f"driver_{level}", f"pad_{name}", wire, options.damping, options.series)
        lines += [f"x{name} {rails} p2c_{name} pad_{name} {INPUT_CELL}",
                  f"cp2c_{name} p2c_{name} {node('vss', pad)} 10f"]
    for alias, target in probes.get("aliases", {}).items():
        lines.append(f"vprobe_{alias} {alias} {target} 0")
    lines.append("")
    return lines, by_port


def control(measures, stop, step, maximum, extra=()):
    # the kit's darea diode has a soft breakdown whose charge steps at zero
    # bias, which stops every run with "Timestep too small"; nbv equal to the
    # model's n keeps the breakdown at 11.64 V but makes it hard. 1 Tohm from
    # every node to ground lets the first point converge where the diodes
    # between IOVSS and VSS sit at zero bias.
    # KLU runs the whole ring about twice as fast as the default solver, and the
    # two agreed on the full deck
    lines = [".option klu method=gear reltol=1e-3 abstol=1e-12 vntol=1e-6 chgtol=1e-15 rshunt=1e12",
             ".control",
             "altermod darea nbv=1.009",
             f"tran {step} {stop}n 0 {maximum}"]
    lines += [f"meas tran {line}" for line in measures]
    lines += list(extra)
    lines += [".endc", ".end"]
    return lines


def deck_options(parser):
    parser.add_argument("--layout", help="final DEF of the layout run; the ring is read from it")
    parser.add_argument("--pad-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"))
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--variant", default="ring", choices=VARIANTS,
                        help="bare drops every cell but the bus outputs, lumped puts every cell on the worst pair")
    parser.add_argument("--core-join", type=float, default=0.001, help="ohm from a core pad to the core grid")
    parser.add_argument("--hold", nargs="*", default=[], help="bus ports held low")
    parser.add_argument("--ring-inductance", type=float, default=0.0,
                        help="nH per mm of ring rail in series with its resistance, for a sensitivity run")


def load(args):
    sheet = read_sheet(args.tech_lef)
    masters = read_masters(args.pad_lef, sheet)
    layout = read_layout(args.layout, masters)
    args.layout_name = os.path.basename(args.layout)
    return layout, masters, sheet


def describe(layout, masters, sheet):
    lines = [f"layout: die {layout['die']:g} um, I/O cells {layout['outer']:g} um from the edge, "
             f"{len(layout['pads'])} pads, {len(layout['cells']) - len(layout['pads'])} fillers"]
    lines.append("sheet resistance (ohm/sq): " + ", ".join(f"{layer} {value:g}" for layer, value in sheet.items()
                                                          if layer.startswith(("Metal", "TopMetal"))))
    for net in RAILS:
        segments, total, length = rail_segments(layout, masters, net)
        east = [s for s in segments if s[0].startswith("e") and s[1].startswith("e")]
        rails = sorted({round(m["rails"][net]["ohm_per_um"] * 1e3, 4) for name, m in masters.items()
                        if net in m["rails"] and any(c["master"] == name for c in layout["cells"])})
        lines.append(f"{net:5s} ring {length:8.1f} um, {total * 1e3:7.2f} mohm around; rails "
                     f"{' '.join(f'{value:g}' for value in rails)} mohm/um; east row segments "
                     f"{min(s[2] for s in east) * 1e3:.2f} to {max(s[2] for s in east) * 1e3:.2f} mohm")
    worst, partner, outputs = worst_pair(layout)
    lines.append(f"worst pair: IOVSS {worst['side']} {worst['order']} and IOVDD {partner['side']} {partner['order']}, "
                 f"nearest to {', '.join(outputs)}")
    return lines


def cut(def_path, masters, layout, out):
    # the ring's cells and pad nets alone, small enough to keep as a test input
    keep = {cell["instance"] for cell in layout["cells"]}
    lines = [f"# I/O ring of {os.path.basename(def_path)}, cut by scripts/io_ring_deck.py --cut"]
    components = []
    nets = []
    section = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS", "DIEAREA")):
                lines.append(line.rstrip("\n"))
            elif line.startswith(("COMPONENTS", "SPECIALNETS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                words = line.split()
                if len(words) > 2 and words[0] == "-" and (words[1] in keep or words[2] == "sg13g2_Corner"):
                    components.append(line.rstrip("\n"))
            elif section in ("SPECIALNETS", "NETS") and line.startswith("    - ") and re.search(r"\(\s*\S+\s+pad\s*\)", line):
                if any(instance in keep for instance in re.findall(r"\(\s*(\S+)\s+pad\s*\)", line)):
                    nets.append(line.rstrip("\n"))
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    lines += [f"SPECIALNETS {len(nets)} ;"] + nets + ["END SPECIALNETS", "END DESIGN"]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    deck_options(parser)
    parser.add_argument("--summary", action="store_true")
    parser.add_argument("--cut", help="write the ring's cells and pad nets to this DEF")
    args = parser.parse_args()
    if not args.layout:
        fail("no --layout")
    layout, masters, sheet = load(args)
    if args.cut:
        cut(args.layout, masters, layout, args.cut)
    for line in describe(layout, masters, sheet):
        print(line)
    for pad in layout["pads"]:
        if args.summary:
            continue
        print(f"{pad['label']:4s} {pad['side']:5s} {pad['order']:3d} {pad['along']:8.1f} {pad['master']:20s} "
              f"{pad['port']:14s} {pad['instance']}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"io ring deck: FAIL {error}")
        sys.exit(1)

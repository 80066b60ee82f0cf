#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys
import time

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Average current limits of the SG13G2 Process Specification, section 2.15
# (Maximum Current Densities, 11 years at 105 C). Below the narrow width the
# specification gives a fixed current, which equals the density times that
# width. Vias are rated per cut (mA/Via), not per um2 as the LEF keyword reads.
WIRE_LIMIT = {
    "Metal1": (1.0, 0.36),
    "Metal2": (2.0, 0.3),
    "Metal3": (2.0, 0.3),
    "Metal4": (2.0, 0.3),
    "Metal5": (2.0, 0.3),
    "TopMetal1": (15.0, 0.0),
    "TopMetal2": (16.0, 0.0),
}
CUT_LIMIT = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}
SIGNAL_LIMIT_MA = min(WIRE_LIMIT["Metal1"][0] * WIRE_LIMIT["Metal1"][1], CUT_LIMIT["Via1"])

BIN = 20.0
EPS = 0.0005
NEAR = 5.0
CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"


class CheckError(Exception):
    pass


def wire_limit(layer, width):
    density, narrow = WIRE_LIMIT[layer]
    return density * max(width, narrow)


def cut_between(lower, upper):
    low, high = METALS.index(lower), METALS.index(upper)
    if high != low + 1:
        raise CheckError(f"resistor joins {lower} and {upper}, which no single cut layer joins")
    return CUTS[low]


class Index:
    def __init__(self):
        self.items = []
        self.bins = collections.defaultdict(list)

    def add(self, rect, payload):
        number = len(self.items)
        self.items.append((rect, payload))
        x0, y0, x1, y1 = rect
        for i in range(int(x0 // BIN), int(x1 // BIN) + 1):
            for j in range(int(y0 // BIN), int(y1 // BIN) + 1):
                self.bins[(i, j)].append(number)

    def at(self, x, y):
        for number in self.bins.get((int(x // BIN), int(y // BIN)), ()):
            rect, payload = self.items[number]
            if rect[0] - EPS <= x <= rect[2] + EPS and rect[1] - EPS <= y <= rect[3] + EPS:
                yield rect, payload

    def near(self, x, y, radius):
        found = set()
        for i in range(int((x - radius) // BIN), int((x + radius) // BIN) + 1):
            for j in range(int((y - radius) // BIN), int((y + radius) // BIN) + 1):
                found.update(self.bins.get((i, j), ()))
        for number in found:
            rect, payload = self.items[number]
            if rect[0] - radius <= x <= rect[2] + radius and rect[1] - radius <= y <= rect[3] + radius:
                yield payload

    def along(self, x0, y0, x1, y1):
        found = set()
        for i in range(int(min(x0, x1) // BIN), int(max(x0, x1) // BIN) + 1):
            for j in range(int(min(y0, y1) // BIN), int(max(y0, y1) // BIN) + 1):
                found.update(self.bins.get((i, j), ()))
        for number in found:
            rect, payload = self.items[number]
            if rect[0] - EPS <= max(x0, x1) and rect[2] + EPS >= min(x0, x1) \
                    and rect[1] - EPS <= max(y0, y1) and rect[3] + EPS >= min(y0, y1):
                yield rect, payload


def read_shapes(path, nets):
    metal = {}
    vias = {}
    owners = collections.defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read shapes {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        field = line.split()
        try:
            if field[0] in ("wire", "pin"):
                net, layer = field[1], field[2]
                rect = tuple(float(value) for value in field[3:7])
                label = field[7] if field[0] == "wire" else "pin " + field[7]
                metal.setdefault((net, layer), Index()).add(rect, label)
                if field[0] == "pin" and field[7] != "cell":
                    owners[(net, field[7])].append((layer, rect))
            elif field[0] == "via":
                net, cut, count = field[1], field[2], int(field[3])
                x, y = float(field[4]), float(field[5])
                cut_rect = tuple(float(value) for value in field[6:10])
                boxes = {}
                rest = field[10:-1]
                for k in range(0, len(rest), 5):
                    boxes[rest[k]] = tuple(float(value) for value in rest[k + 1:k + 5])
                via = {"net": net, "cut": cut, "cuts": count, "x": x, "y": y, "cut_rect": cut_rect,
                       "boxes": boxes, "current": 0.0, "resistors": 0}
                for layer, rect in boxes.items():
                    metal.setdefault((net, layer), Index()).add(rect, "via " + cut)
                whole = tuple(f(values) for f, values in zip(
                    (min, min, max, max), zip(*boxes.values())))
                vias.setdefault((net, cut), Index()).add(whole, via)
            else:
                raise ValueError(field[0])
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unparsed line: {line[:80]}")
    for net in nets:
        if not any(key[0] == net for key in metal):
            raise CheckError(f"{path} holds no shapes of {net}")
    return metal, vias, owners


def cross_section(index, x, y, horizontal):
    intervals = []
    fallback = None
    for rect, payload in index.at(x, y):
        along = rect[2] - rect[0] if horizontal else rect[3] - rect[1]
        across = (rect[1], rect[3]) if horizontal else (rect[0], rect[2])
        size = across[1] - across[0]
        if fallback is None or size < fallback[0]:
            fallback = (size, payload)
        if along + EPS >= size:
            intervals.append((across[0], across[1], payload))
    if not intervals:
        return fallback
    intervals.sort()
    point = y if horizontal else x
    low = high = None
    labels = []
    for start, end, payload in intervals:
        if low is None or start > high + EPS:
            if low is not None and low - EPS <= point <= high + EPS:
                break
            low, high, labels = start, end, [payload]
        else:
            high = max(high, end)
            labels.append(payload)
    return high - low, min(labels)


def wire_width(index, x0, y0, x1, y1):
    horizontal = abs(y1 - y0) < EPS
    if not horizontal and abs(x1 - x0) > EPS:
        return slant_width(index, x0, y0, x1, y1)
    shapes = list(index.along(x0, y0, x1, y1))
    if horizontal:
        low, high = sorted((x0, x1))
        edges = {r[k] for r, _ in shapes for k in (0, 2) if low < r[k] < high}
    else:
        low, high = sorted((y0, y1))
        edges = {r[k] for r, _ in shapes for k in (1, 3) if low < r[k] < high}
    stops = sorted(edges | {low, high})
    samples = [low] if high - low < EPS else [(a + b) / 2 for a, b in zip(stops, stops[1:])]
    best = None
    for sample in samples:
        point = (sample, y0) if horizontal else (x0, sample)
        section = cross_section(index, point[0], point[1], horizontal)
        if section is None:
            return None
        if best is None or section[0] < best[0]:
            best = section
    return best


# The solver joins a pin's node to the nearest grid node inside the same
# metal, often on a slant. Such a resistor is given the smallest side of the
# shapes that hold both ends, or else of every shape at either end.
def slant_width(index, x0, y0, x1, y1):
    first = dict((rect, label) for rect, label in index.at(x0, y0))
    second = dict((rect, label) for rect, label in index.at(x1, y1))
    if not first or not second:
        return None
    common = set(first) & set(second)
    shapes = [(rect, first[rect]) for rect in common] if common else list(first.items()) + list(second.items())
    return min((min(rect[2] - rect[0], rect[3] - rect[1]), label) for rect, label in shapes)


def read_currents(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read currents {path}: {error}")
    with handle:
        header = handle.readline().strip()
        if header != CURRENT_HEADER:
            raise CheckError(f"{path} has no current header (first line: {header[:60]!r})")
        rows = collections.defaultdict(float)
        for number, line in enumerate(handle, 2):
            field = line.strip().split(",")
            try:
                first = (field[0], float(field[1]), float(field[2]))
                second = (field[3], float(field[4]), float(field[5]))
                current = abs(float(field[6]))
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if len(field) != 7 or first[0] not in METALS or second[0] not in METALS:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            rows[tuple(sorted((first, second)))] += current
    if not rows:
        raise CheckError(f"{path} holds no resistors")
    return rows


def solve_drop(log):
    try:
        text = open(log).read()
    except OSError as error:
        raise CheckError(f"cannot read solver log {log}: {error}")
    match = re.search(r"Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V", text)
    if not match:
        raise CheckError(f"{log} states no worst drop")
    return float(match.group(1))


def check_rail(net, folder, metal, vias, owners, scale, report):
    rows = read_currents(f"{folder}/{net}.current.csv")
    drop = solve_drop(f"{folder}/{net}.log")
    report.append(f"rail {net}: {len(rows)} resistors from {folder}/{net}.current.csv; solved drop "
                  f"{drop * 1e3:.2f} mV, {drop * scale * 1e3:.2f} mV at {scale:g} times the solved load")

    worst = {}
    items = []
    unmatched = []
    moved = [0]
    for (first, second), current in rows.items():
        amps = current * scale * 1e3
        if first[0] == second[0]:
            layer = first[0]
            index = metal.get((net, layer))
            section = wire_width(index, first[1], first[2], second[1], second[2]) if index else None
            if section is None:
                unmatched.append(f"{layer} ({first[1]:.3f}, {first[2]:.3f}) to ({second[1]:.3f}, {second[2]:.3f})")
                continue
            width, label = section
            limit = wire_limit(layer, width)
            item = (amps / limit, layer, (first[1] + second[1]) / 2, (first[2] + second[2]) / 2,
                    amps, f"width {width:.3f} um ({label})", limit)
        else:
            lower, upper = sorted((first, second), key=lambda node: METALS.index(node[0]))
            cut = cut_between(lower[0], upper[0])
            index = vias.get((net, cut))
            # The solver may join a via to the nearest node of a cell pin
            # outside the via's own metal, so one end inside it is enough.
            found = []
            either = []
            if index:
                candidates = {id(via): via for node in (lower, upper) for _, via in index.at(node[1], node[2])}
                for via in candidates.values():
                    low_box, high_box = via["boxes"].get(lower[0]), via["boxes"].get(upper[0])
                    low_in = bool(low_box) and inside(low_box, lower[1:])
                    high_in = bool(high_box) and inside(high_box, upper[1:])
                    if low_in and high_in:
                        found.append(via)
                    elif low_in or high_in:
                        either.append(via)
            found = found or either
            if not found and index:
                # The solver also moves a via's node onto the nearest node of
                # its strap, up to a few microns from the cuts.
                nearest = min(((math.hypot(via["x"] - node[1], via["y"] - node[2]), id(via), via)
                               for node in (lower, upper) for via in index.near(node[1], node[2], NEAR)),
                              default=None)
                if nearest:
                    found = [nearest[2]]
                    moved[0] += 1
            if not found:
                unmatched.append(f"{cut} ({lower[1]:.3f}, {lower[2]:.3f}) to ({upper[1]:.3f}, {upper[2]:.3f})")
                continue
            # Overlapping via arrays share the current in proportion to their cuts.
            total = sum(via["cuts"] for via in found)
            for via in found:
                via["current"] += amps * via["cuts"] / total
                via["resistors"] += 1
            continue
        items.append(item)

    for index in (vias[key] for key in vias if key[0] == net):
        for _, via in index.items:
            if via["resistors"] == 0:
                continue
            per_cut = via["current"] / via["cuts"]
            limit = CUT_LIMIT[via["cut"]]
            items.append((per_cut / limit, via["cut"], via["x"], via["y"], via["current"],
                          f"{via['cuts']} cuts, {per_cut:.3f} mA per cut", limit * via["cuts"]))

    if unmatched:
        for text in unmatched[:10]:
            report.append(f"rail {net}: unmatched resistor {text}")
        raise CheckError(f"rail {net}: {len(unmatched)} resistors match no supply shape")

    report.append(f"rail {net}: {moved[0]} via resistors end outside their via's metal and were given "
                  f"the nearest via within {NEAR:g} um")
    for item in items:
        if item[1] not in worst or item[0] > worst[item[1]][0]:
            worst[item[1]] = item
    report.append(f"rail {net}: worst per layer at {scale:g} times the solved load (current, width or cuts, limit)")
    for layer in METALS[:1] + [name for pair in zip(CUTS, METALS[1:]) for name in pair]:
        if layer in worst:
            report.append("  " + describe(worst[layer]))

    for owner, shapes in sorted(owners.items()):
        if owner[0] != net or not re.search(r"RM_IHPSG13|IOPadV", owner[1]):
            continue
        box = bounding(shapes)
        margin = 0.0 if "RM_IHPSG13" in owner[1] else 30.0
        near = [item for item in items if box[0] - margin <= item[2] <= box[2] + margin
                and box[1] - margin <= item[3] <= box[3] + margin]
        if not near:
            raise CheckError(f"rail {net}: no resistor reaches the supply pins of {owner[1]}")
        top = max(near)
        report.append(f"rail {net}: {owner[1]} worst " + describe(top))

    over = [item for item in items if item[0] > 1.0]
    for item in sorted(over, reverse=True)[:20]:
        report.append(f"rail {net}: over limit " + describe(item))
    ratio = max(items)[0]
    verdict = "FAIL" if over else "PASS"
    report.append(f"rail {net}: {verdict} worst ratio {ratio:.3f}, {len(over)} of {len(items)} segments and vias over")
    return not over


def inside(rect, point):
    return rect[0] - EPS <= point[0] <= rect[2] + EPS and rect[1] - EPS <= point[1] <= rect[3] + EPS


def bounding(shapes):
    return (min(r[0] for _, r in shapes), min(r[1] for _, r in shapes),
            max(r[2] for _, r in shapes), max(r[3] for _, r in shapes))


def describe(item):
    ratio, layer, x, y, amps, size, limit = item
    return f"{layer} at ({x:.2f}, {y:.2f}): {amps:.3f} mA, {size}, limit {limit:.3f} mA, ratio {ratio:.3f}"


def read_liberty(paths):
    caps = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read Liberty {path}: {error}")
        cell = None
        stack = []
        for line in text.splitlines():
            match = re.match(r'\s*(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            if match:
                kind, name = match.groups()
                if kind == "cell":
                    cell = name
                stack.append((kind, name))
                continue
            if "{" in line and "}" not in line:
                stack.append(("group", ""))
                continue
            if "}" in line and "{" not in line:
                if stack:
                    stack.pop()
                continue
            match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
            if match and stack and stack[-1][0] in ("pin", "bus"):
                caps[(cell, stack[-1][1])] = float(match.group(1))
    return caps


def pin_cap(caps, master, pin):
    if (master, pin) in caps:
        return caps[(master, pin)]
    bus = re.sub(r"\[\d+\]$", "", pin)
    if (master, bus) in caps:
        return caps[(master, bus)]
    raise CheckError(f"no Liberty capacitance for {master} pin {pin}")


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read activity {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            match = pattern.match(line)
            if not match and line.startswith("foreach {objects setter}"):
                break
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise CheckError(f"{path} holds no activity")
    return activity


def read_spef(path):
    names = {}
    nets = {}
    unit = None
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read parasitics {path}: {error}")
    with handle:
        section = None
        net = None
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                field = line.split()
                net = {"name": unescape(names.get(field[1], field[1])), "cap": float(field[2]),
                       "driver": None, "loads": []}
                nets[net["name"]] = net
                section = "conn"
            elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "map" and line.startswith("*"):
                field = line.split(None, 1)
                if len(field) == 1:
                    section = None
                else:
                    names[field[0]] = field[1].strip()
            elif section == "conn" and (line.startswith("*I") or line.startswith("*P")):
                field = line.split()
                node = field[1]
                if ":" in node:
                    inst, pin = node.rsplit(":", 1)
                    inst = unescape(names.get(inst, inst))
                    master = field[field.index("*D") + 1] if "*D" in field else None
                    entry = (inst, pin, master)
                else:
                    entry = (unescape(names.get(node, node)), None, None)
                direction = field[2]
                # a top input port drives the net; a top output port is a load without a cell
                if (field[0] == "*P") == (direction == "I"):
                    net["driver"] = entry
                elif entry[2] is not None:
                    net["loads"].append(entry)
    if unit is None or not nets:
        raise CheckError(f"{path} has no capacitance unit or no nets")
    return unit, nets


def unescape(name):
    return name.replace("\\", "")


def signal_group(name, net, pad_nets, scan_nets):
    driver = net["driver"][0] if net["driver"] else ""
    if name in pad_nets:
        return "output pad drivers"
    if name in scan_nets:
        return "scan_en tree"
    if re.search(r"clk|clock|clknet|clkbuf", name) or re.search(r"clkbuf|clk", driver):
        return "clock"
    if driver.startswith("u_window") or name.startswith("u_window"):
        return "window"
    if re.match(r"u_(counter_bank|bank)", driver) or re.match(r"u_(counter_bank|bank)", name):
        return "counter banks"
    return "other"


def check_signals(args, report):
    activity = read_activity(args.activity)
    results = {}
    assumed = set()
    for corner, spef, libs, volts in (("slow", args.spef_slow, args.liberty_slow, args.volts_slow),
                                      ("fast", args.spef_fast, args.liberty_fast, args.volts_fast)):
        caps = read_liberty(libs)
        unit, nets = read_spef(spef)
        report.append(f"signals {corner}: {len(nets)} nets from {spef} (capacitance unit {unit:g} pF), "
                      f"pin capacitance from {len(libs)} Liberty files, {volts} V")
        for name, net in nets.items():
            if net["driver"] is None:
                continue
            inst, pin, _ = net["driver"]
            key = inst if pin is None else f"{inst}.{pin}"
            density = activity.get(key)
            if density is None:
                density = args.frequency
                assumed.add(name)
            load = sum(pin_cap(caps, master, pin_name) for _, pin_name, master in net["loads"])
            farads = (net["cap"] * unit + load) * 1e-12
            net["density"] = density
            amps = farads * volts * density * 1e3
            if name not in results or amps > results[name][0]:
                results[name] = (amps, corner, farads * 1e12, density, net)

    pad_nets = {name for name, result in results.items()
                if any(master and master.startswith("sg13g2_IOPadOut") for _, _, master in result[4]["loads"])}
    scan_nets = {name for name, result in results.items()
                 if name == "scan_en" or (result[4]["driver"] and result[4]["driver"][0].startswith("scan_enable_buffer"))}
    for name in scan_nets:
        amps, corner, picofarads, density, net = results[name]
        # the virus run holds scan_en still, so one transition per core cycle bounds the shift mode
        density = max(density, args.frequency)
        volts = args.volts_fast if corner == "fast" else args.volts_slow
        results[name] = (picofarads * 1e-12 * volts * density * 1e3, corner, picofarads, density, net)

    report.append(f"signals: rectified average current C*V*D (D transitions per second from {args.activity}); "
                  f"{len(assumed)} nets without activity taken at {args.frequency:g} per second")
    report.append(f"signals: limit {SIGNAL_LIMIT_MA:.3f} mA, the narrowest Metal1 segment (0.36 mA) or one Via1 cut (0.4 mA)")
    groups = collections.defaultdict(list)
    for name, result in results.items():
        groups[signal_group(name, result[4], pad_nets, scan_nets)].append((result[0], name, result))
    passed = True
    for group in ("clock", "output pad drivers", "scan_en tree", "window", "counter banks", "other"):
        members = sorted(groups.get(group, []), reverse=True)
        if not members:
            if group == "other":
                continue
            raise CheckError(f"signal group {group} holds no nets")
        over = [member for member in members if member[0] > SIGNAL_LIMIT_MA]
        passed &= not over
        if group in ("window", "counter banks"):
            members = sorted(members, key=lambda member: (len(member[2][4]["loads"]), member[0]), reverse=True)
        for amps, name, (_, corner, picofarads, density, net) in members[:args.worst]:
            driver = net["driver"]
            cell = f"{driver[0]}/{driver[1]} ({driver[2]})" if driver[1] else f"port {driver[0]}"
            report.append(f"  {group}: {name} from {cell}, fanout {len(net['loads'])}, {picofarads:.3f} pF at {corner}, "
                          f"{density:.3g} per s, {amps * 1e3:.1f} uA, ratio {amps / SIGNAL_LIMIT_MA:.3f}")
        verdict = "FAIL" if over else "PASS"
        top = max(groups[group])[0]
        report.append(f"signal {group}: {verdict} {len(groups[group])} nets, worst {top * 1e3:.1f} uA, "
                      f"{len(over)} over {SIGNAL_LIMIT_MA:.3f} mA")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--activity")
    parser.add_argument("--spef-slow")
    parser.add_argument("--spef-fast")
    parser.add_argument("--liberty-slow", nargs="+", default=[])
    parser.add_argument("--liberty-fast", nargs="+", default=[])
    parser.add_argument("--volts-slow", type=float, default=1.08)
    parser.add_argument("--volts-fast", type=float, default=1.32)
    parser.add_argument("--frequency", type=float, default=1e8)
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--no-signals", action="store_true")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = time.time()
    report = []
    failures = []
    try:
        metal, vias, owners = read_shapes(args.shapes, args.rails)
        report.append(f"shapes: {args.shapes}")
        for net in args.rails:
            try:
                if not check_rail(net, args.ir, metal, vias, owners, args.scale, report):
                    failures.append(f"rail {net}")
            except CheckError as error:
                report.append(f"rail {net}: FAIL {error}")
                failures.append(f"rail {net}")
        if args.no_signals:
            report.append("signal nets: not judged (--no-signals)")
        elif args.activity and args.spef_slow and args.spef_fast and args.liberty_slow and args.liberty_fast:
            if not check_signals(args, report):
                failures.append("signals")
        else:
            report.append("signal nets: FAIL no activity, parasitics or Liberty given")
            failures.append("signals")
    except CheckError as error:
        report.append(f"em: FAIL {error}")
        failures.append(str(error))
    report.append(f"em: {'FAIL ' + ', '.join(failures) if failures else 'PASS'} ({time.time() - start:.0f} s)")

    with open(args.report, "w") as handle:
        handle.write(f"current density check, written by flow/em_check.py\n")
        handle.write("\n".join(report) + "\n")
    for line in report:
        if not line.startswith("  "):
            print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
from pathlib import Path

PAD_MASTERS = re.compile(r"^(sg13g2_IOPad|sg13g2_Filler\d|sg13g2_Corner|bondpad)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
KINDS = ["clock_tree", "register_clock_pins", "register_data", "combinational", "srams", "leakage"]
TOLERANCE = 0.005
TOP = "(top level)"


def fail(text):
    print(f"power breakdown: FAIL: {text}")
    sys.exit(1)


def read_lines(path):
    if not path.is_file():
        fail(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")
    return lines


def read_instances(path):
    lines = read_lines(path)
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}:1: unexpected header")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
        if len(fields) != 6 or fields[0] in instances:
            fail(f"{path}:{number}: unparsed line: {line}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}:{number}: the parts do not add up to the total")
        instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def read_groups(path):
    groups = {}
    finished = False
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in ("clock", "sequential"):
            groups[fields[2]] = fields[1]
        elif len(fields) == 4 and fields[0] == "CLOCK":
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not finished:
        fail(f"{path} has no end line")
    if "clock" not in groups.values() or "sequential" not in groups.values():
        fail(f"{path} lacks the clock or the sequential group")
    return groups


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not activity:
        fail(f"{path} annotates no pin")
    return activity


def read_kinds(path):
    libraries = []
    cells = {}
    clock_pins = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "library" and len(fields) == 2:
            libraries.append(Path(os.path.expandvars(fields[1])))
        elif fields[0] == "instance" and len(fields) == 6 and fields[3] in ("cell", "macro"):
            cells[fields[1]] = (fields[2], fields[3], fields[4].split(), fields[5].split())
        elif fields[0] == "clock_pin" and len(fields) == 5:
            try:
                clock_pins[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line}")
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not libraries or not cells or not clock_pins:
        fail(f"{path} lacks libraries, instances or register clock pins")
    return libraries, cells, clock_pins


def read_synthesized(path):
    text = "\n".join(read_lines(path))
    names = set(name.lstrip("\\") for name in re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M))
    if not names:
        fail(f"{path} holds no cell instance")
    return names


# Liberty: only the clock pins' internal_power groups of the register cells

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def liberty_group(tokens, position):
    # returns (children, position after the closing brace); a child is (name, args, value or list)
    children = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            end = tokens.index(";", position)
            children.append((name, None, " ".join(tokens[position + 2:end]).strip('"')))
            position = end + 1
            continue
        if tokens[position + 1] != "(":
            raise ValueError(f"unexpected {tokens[position + 1]} after {name}")
        end = tokens.index(")", position)
        args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            body, position = liberty_group(tokens, position + 1)
            children.append((name, args, body))
        else:
            children.append((name, args, None))
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    return children, position + 1


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace('"', " ").replace(",", " ").split()]


def interpolate(index, values, slew):
    if len(values) == 1:
        return values[0]
    for k in range(len(index) - 1):
        if slew <= index[k + 1] or k == len(index) - 2:
            fraction = (slew - index[k]) / (index[k + 1] - index[k])
            return values[k] + fraction * (values[k + 1] - values[k])


def power_table(body):
    index = None
    values = None
    for name, args, value in body:
        if name == "index_1":
            index = numbers(" ".join(args))
        elif name == "values":
            values = numbers(" ".join(args))
    if values is None:
        raise ValueError("power table without values")
    return index, values


def clock_pin_groups(libraries, wanted):
    groups = {}
    for library in libraries:
        if not library.is_file():
            fail(f"missing library {library}")
        text = library.read_text()
        templates = {}
        for match in re.finditer(r"power_lut_template\s*\(\s*(\w+)\s*\)\s*\{[^}]*?index_1\s*\(\s*\"([^\"]*)\"", text):
            templates[match.group(1)] = numbers(match.group(2))
        for cell in wanted:
            if cell in groups:
                continue
            match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
            if not match:
                continue
            depth = 1
            end = match.end()
            while depth:
                brace = re.compile(r"[{}]").search(text, end)
                depth += 1 if brace.group() == "{" else -1
                end = brace.end()
            try:
                body, _ = liberty_group(liberty_tokens(text[match.end():end - 1]), 0)
            except (ValueError, IndexError) as error:
                fail(f"{library}: cell {cell} not read: {error}")
            pins = {}
            for name, args, pin_body in body:
                if name != "pin" or not pin_body:
                    continue
                entries = []
                for item, _, power_body in pin_body:
                    if item != "internal_power" or not power_body:
                        continue
                    when = next((value for key, _, value in power_body if key == "when"), None)
                    related = next((value for key, _, value in power_body if key == "related_pin"), None)
                    tables = {}
                    for key, template, table_body in power_body:
                        if key in ("rise_power", "fall_power"):
                            try:
                                index, values = power_table(table_body)
                            except ValueError as error:
                                fail(f"{library}: cell {cell} pin {args[0]}: {error}")
                            if index is None and len(values) > 1:
                                index = templates.get(template[0])
                            tables[key] = (index, values)
                    entries.append((when, related, tables))
                pins[args[0]] = entries
            groups[cell] = pins
    missing = sorted(set(wanted) - set(groups))
    if missing:
        fail(f"no Liberty cell for the registers {', '.join(missing)}")
    return groups


# duty of a `when` condition with independent pins, as OpenSTA evaluates it

def when_duty(expression, duty_of):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*&+|^']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = 1.0 - primary()
        elif token == "(":
            value = either()
            if take() != ")":
                raise ValueError(expression)
        elif token in ("0", "1"):
            value = float(token)
        else:
            value = duty_of(token)
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value *= primary()
        return value

    def differ():
        value = both()
        while peek() == "^":
            take()
            other = both()
            value = value + other - 2.0 * value * other
        return value

    def either():
        value = differ()
        while peek() in ("+", "|"):
            take()
            other = differ()
            value = value + other - value * other
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(expression)
    return result


# OpenSTA gives a register's internal power as one number, summed over the
# internal_power groups of all its pins. The clock pin part is recomputed as
# OpenSTA computes it: for every group of the Liberty clock pin, the mean of
# its rise and fall energy at the pin's slews, times the duty of its `when`
# condition (1 without one, pins taken as independent), times the pin's
# annotated transition density. The rest of the internal power, and the
# switching power of the register's outputs, is register data.
def clock_pin_power(instance, cell, pin, slew_rise, slew_fall, groups, activity):
    density, _ = activity.get(f"{instance}.{pin}", (None, None))
    if density is None:
        fail(f"no activity on the clock pin {instance}.{pin}")
    entries = groups[cell].get(pin)
    if not entries:
        fail(f"Liberty cell {cell} has no internal power on its clock pin {pin}")

    def duty_of(name):
        value = activity.get(f"{instance}.{name}")
        if value is None:
            fail(f"no activity on {instance}.{name}, which a condition of {cell} names")
        return value[1]

    energy = 0.0
    for when, related, tables in entries:
        if related:
            continue
        for index, values in tables.values():
            if len(values) > 1 and (index is None or len(index) != len(values)):
                fail(f"Liberty cell {cell} pin {pin}: a power table that is not one-dimensional")
        parts = []
        for key, slew in (("rise_power", slew_rise), ("fall_power", slew_fall)):
            if key in tables:
                parts.append(interpolate(tables[key][0], tables[key][1], slew))
        if not parts:
            continue
        try:
            duty = when_duty(when, duty_of) if when else 1.0
        except (ValueError, IndexError):
            fail(f"condition {when} of {cell} not read")
        energy += sum(parts) / len(parts) * duty
    # energy in pJ, density in transitions per second
    return energy * 1e-12 * density


def unit_of(name):
    if "." in name:
        top = name.split(".")[0]
        return top if top.startswith("u_") else None
    return name if name.startswith("u_") else None


# A unit is the top-level instance in a cell's name. Synthesis keeps such names
# for registers and macros only, so every other synthesized cell goes to the
# unit of the first named cell that its outputs reach, else of the first that
# drives it. Cells that the layout added without a unit in their name (clock
# tree, hold, repair, scan-enable, spare, tie, decap and fill) form the top
# level row.
def assign_units(names, cells, synthesized, pads):
    owner = {}
    for name in names:
        unit = unit_of(name)
        if unit and name not in pads:
            owner[name] = unit
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (_, _, outputs, inputs) in cells.items():
        for net in outputs:
            drivers[net] = name
        for net in inputs:
            loads[net].append(name)

    def search(start, forward):
        seen = {start}
        queue = collections.deque([start])
        while queue:
            current = queue.popleft()
            if current not in cells:
                continue
            _, _, outputs, inputs = cells[current]
            neighbours = [load for net in outputs for load in loads.get(net, [])] if forward \
                else [drivers[net] for net in inputs if net in drivers]
            for neighbour in neighbours:
                if neighbour in owner:
                    return owner[neighbour]
                if neighbour not in seen and neighbour not in pads:
                    seen.add(neighbour)
                    queue.append(neighbour)
        return None

    units = {}
    for name in names:
        if name in pads:
            continue
        if name in owner:
            units[name] = owner[name]
        elif name in synthesized:
            units[name] = search(name, True) or search(name, False) or TOP
        else:
            units[name] = TOP
    return units


def mw(value):
    text = f"{value * 1e3:.4f}"
    return "0.0000" if text == "-0.0000" else text


def summary(runs, out):
    lines = [f"# generated by scripts/power_breakdown.py --summary from {', '.join(str(run) for run in runs)}, mW",
             "load,power_mw,pad_power_mw,core_mw," + ",".join(KINDS)]
    for run in runs:
        try:
            figures = json.loads((run / "report.json").read_text())["figures"]
            power, pads = figures["power_mw"], figures["pad_power_mw"]
        except (OSError, ValueError, KeyError, TypeError):
            fail(f"no power_mw or pad_power_mw in {run / 'report.json'}")
        rows = [line.split(",") for line in read_lines(run / "breakdown.csv") if line.startswith("core,")]
        if len(rows) != 1 or len(rows[0]) != len(KINDS) + 3:
            fail(f"no core row in {run / 'breakdown.csv'}")
        lines.append(f"{run.name},{power:.3f},{pads:.3f},{power - pads:.3f}," + ",".join(rows[0][2:2 + len(KINDS)]))
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, nargs="+", help="sign-off output folder of a power run")
    parser.add_argument("--kinds", type=Path, help="export of flow/power_kinds.tcl")
    parser.add_argument("--synth", type=Path, help="synthesized netlist")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--summary", action="store_true", help="one line for each run from its breakdown.csv")
    args = parser.parse_args()
    if args.summary:
        summary(args.run, args.out)
        return
    if len(args.run) != 1 or not args.kinds or not args.synth:
        parser.error("a breakdown takes one run, --kinds and --synth")
    run = args.run[0]

    report_path = run / "report.json"
    if not report_path.is_file():
        fail(f"missing {report_path}")
    try:
        figures = json.loads(report_path.read_text())["figures"]
        reported_core = figures["power_mw"] - figures["pad_power_mw"]
    except (ValueError, KeyError, TypeError):
        fail(f"{report_path} has no power_mw or pad_power_mw")
    instances = read_instances(run / "power" / "instances.tsv")
    groups = read_groups(run / "power" / "clocks.log")
    activity = read_activity(run / "activity" / "activity.tcl")
    libraries, cells, clock_pins = read_kinds(args.kinds)
    synthesized = read_synthesized(args.synth)

    pads = {name for name, (master, *_) in instances.items() if PAD_MASTERS.match(master)}
    macros = {name for name, (master, kind, *_) in cells.items() if kind == "macro"} - pads
    registers = {name for name, group in groups.items() if group == "sequential"} - macros - pads
    unknown = sorted(name for name in groups if name not in instances)
    if unknown:
        fail(f"{len(unknown)} grouped instances are not in the power table (first {unknown[0]})")
    missing = sorted(registers - set(clock_pins))
    if missing:
        fail(f"{len(missing)} registers have no clock pin in {args.kinds} (first {missing[0]})")
    liberty = clock_pin_groups(libraries, {instances[name][0] for name in registers})

    pins_of = collections.defaultdict(list)
    for key, (density, _) in activity.items():
        instance, _, pin = key.rpartition(".")
        pins_of[instance].append((pin, density))

    # Kinds follow sign-off's own groups: pads stay out of the core, macros
    # count as SRAMs (the process monitor has no power in its Liberty view), a
    # cell with a clock on an output is clock tree, and the rest of the
    # non-registers is combinational. A net's switching power lies with its
    # driver, so the clock nets' switching is the tree's.
    units = assign_units(instances, cells, synthesized, pads)
    table = collections.defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
    counts = collections.Counter()
    pad_power = 0.0
    quiet = [0, 0.0, 0.0]
    for name, (master, internal, switching, leakage) in instances.items():
        if name in pads:
            pad_power += internal + switching + leakage
            continue
        row = table[units[name]]
        counts[units[name]] += 1
        row["leakage"] += leakage
        if name in macros:
            row["srams"] += internal + switching
        elif groups.get(name) == "clock":
            row["clock_tree"] += internal + switching
        elif name in registers:
            pin, slew_rise, slew_fall = clock_pins[name]
            clock = clock_pin_power(name, master, pin, slew_rise, slew_fall, liberty, activity)
            row["register_clock_pins"] += clock
            row["register_data"] += internal - clock + switching
            others = [density for other, density in pins_of[name] if other != pin]
            if others and not any(others) and internal > 0:
                quiet[0] += 1
                quiet[1] += clock
                quiet[2] += internal
        else:
            row["combinational"] += internal + switching

    # units by core power, the top level last
    order = sorted(table, key=lambda unit: (unit == TOP, -sum(table[unit].values())))
    totals = {kind: sum(table[unit][kind] for unit in order) for kind in KINDS}
    core = sum(totals.values()) * 1e3
    width = max(len(unit) for unit in order + ["unit"])
    print(f"{'unit':<{width}} " + " ".join(f"{kind:>19}" for kind in KINDS) + f" {'total':>9}")
    for unit in order + ["core"]:
        row = totals if unit == "core" else table[unit]
        print(f"{unit:<{width}} " + " ".join(f"{float(mw(row[kind])):19.3f}" for kind in KINDS)
              + f" {sum(row.values()) * 1e3:9.3f}")
    print(f"power breakdown: pads {pad_power * 1e3:.3f} mW (report {figures['pad_power_mw']:.3f}), not in the core")

    # registers whose other pins never toggle: their internal power is all clock pin
    if quiet[0]:
        error = (quiet[1] - quiet[2]) / quiet[2]
        print(f"power breakdown: {quiet[0]} registers with no other pin toggling: clock pin part "
              f"{quiet[1] * 1e3:.4f} mW of their internal {quiet[2] * 1e3:.4f} mW ({error:+.3%})")
        if abs(error) > 0.01:
            fail("the clock pin part of registers without data activity differs from their internal power by over 1%")
    else:
        print("power breakdown: note: no register without data activity, so the clock pin split was not checked")

    if core <= 0:
        fail("no core power in the table")
    difference = (core - reported_core) / reported_core
    if abs(difference) > TOLERANCE:
        fail(f"core power {core:.3f} mW from the instances, {reported_core:.3f} mW in the report ({difference:+.2%})")
    print(f"power breakdown: core {core:.3f} mW, report {reported_core:.3f} mW ({difference:+.3%}): pass")

    lines = [f"# generated by scripts/power_breakdown.py from {run}, core power in mW by unit and kind",
             "unit,cells," + ",".join(KINDS) + ",total"]
    for unit in order:
        row = table[unit]
        lines.append(f"{unit},{counts[unit]}," + ",".join(mw(row[kind]) for kind in KINDS) + f",{mw(sum(row.values()))}")
    lines.append(f"core,{sum(counts.values())}," + ",".join(mw(totals[kind]) for kind in KINDS) + f",{core:.4f}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

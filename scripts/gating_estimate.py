import argparse
import csv
import math
import os
import re
import statistics
import sys
from collections import defaultdict

DUTY_COLUMNS = ["load", "gate", "domain", "from_ns", "to_ns", "cycles", "enabled_cycles", "duty",
                "enable_toggles_per_cycle"]
LOAD_COLUMNS = ["load", "register", "unit", "domain", "gate", "bits", "words", "cycles", "loads", "share",
                "load_toggles_per_cycle"]
SIZE_COLUMNS = ["kind", "path", "unit", "domain", "gate", "flops_rtl", "flops_netlist", "source"]
BREAK_EVEN_DUTIES = (0.0, 0.25, 0.5, 0.75, 0.9)
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "p2c")


def fail(message):
    print("gating estimate: FAIL: %s" % message)
    sys.exit(1)


def note(message):
    print("gating estimate: note: %s" % message)


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    if not rows or rows[0] != columns:
        fail("%s does not start with the header %s" % (path, ",".join(columns)))
    table = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            fail("%s line %d has %d fields, expected %d" % (path, number, len(row), len(columns)))
        table.append(dict(zip(columns, row)))
    if not table:
        fail("%s holds no rows" % path)
    return table


def number(path, row, key, low=None, high=None, integer=False):
    try:
        value = int(row[key]) if integer else float(row[key])
    except ValueError:
        fail("%s: %s %r of %s is not a number" % (path, key, row[key], row.get("gate") or row.get("register")))
    if (low is not None and value < low) or (high is not None and value > high):
        fail("%s: %s %s of %s lies outside %s to %s" % (path, key, value, row.get("gate") or row.get("register"),
                                                        low, high))
    return value


# measured duty and group sizes, checked before any power data is read

def read_measurements(duty_path, loads_path, sizes_path):
    sizes = read_table(sizes_path, SIZE_COLUMNS)
    gate_sizes = {}
    register_sizes = {}
    for row in sizes:
        use_netlist = row["flops_netlist"] != ""
        flops = number(sizes_path, row, "flops_netlist" if use_netlist else "flops_rtl", 0, integer=True)
        entry = {"flops": flops, "unit": row["unit"], "domain": row["domain"], "gate": row["gate"],
                 "rtl": number(sizes_path, row, "flops_rtl", 0, integer=True), "netlist": use_netlist}
        if row["kind"] == "gate":
            gate_sizes[row["path"]] = entry
        elif row["kind"] == "register":
            register_sizes[row["path"]] = entry
        else:
            fail("%s: unknown kind %r" % (sizes_path, row["kind"]))

    duty = defaultdict(dict)
    windows = {}
    for row in read_table(duty_path, DUTY_COLUMNS):
        if row["gate"] not in gate_sizes:
            fail("gate %s of %s has no size in %s" % (row["gate"], duty_path, sizes_path))
        start = number(duty_path, row, "from_ns", 0)
        end = number(duty_path, row, "to_ns", 0)
        if end <= start:
            fail("load %s of %s ends at %g ns, not after its start at %g ns" % (row["load"], duty_path, end, start))
        cycles = number(duty_path, row, "cycles", 0, integer=True)
        enabled = number(duty_path, row, "enabled_cycles", 0, cycles, integer=True)
        value = number(duty_path, row, "duty", 0, 1) if cycles else None
        if cycles and abs(value - enabled / cycles) > 1e-5:
            fail("%s: duty %s of %s does not match %d of %d cycles" % (duty_path, value, row["gate"], enabled, cycles))
        if windows.setdefault(row["load"], (start, end)) != (start, end):
            fail("%s: load %s has two windows" % (duty_path, row["load"]))
        if row["gate"] in duty[row["load"]]:
            fail("%s: gate %s appears twice in load %s" % (duty_path, row["gate"], row["load"]))
        duty[row["load"]][row["gate"]] = {
            "duty": value, "toggles": number(duty_path, row, "enable_toggles_per_cycle", 0, 1) if cycles else 0.0,
            "frequency": cycles / ((end - start) * 1e-9), "domain": row["domain"]}
    for load, gates in duty.items():
        missing = sorted(set(gate_sizes) - set(gates))
        if missing:
            fail("load %s of %s has no duty for the gates %s" % (load, duty_path, ", ".join(missing)))

    shares = defaultdict(dict)
    for row in read_table(loads_path, LOAD_COLUMNS):
        if row["load"] not in windows:
            fail("load %s of %s is not in %s" % (row["load"], loads_path, duty_path))
        if row["register"] not in register_sizes:
            fail("register %s of %s has no size in %s" % (row["register"], loads_path, sizes_path))
        cycles = number(loads_path, row, "cycles", 0, integer=True)
        start, end = windows[row["load"]]
        shares[row["load"]][row["register"]] = {
            "share": number(loads_path, row, "share", 0, 1) if cycles else None,
            "toggles": number(loads_path, row, "load_toggles_per_cycle", 0, 1) if cycles else None,
            "words": number(loads_path, row, "words", 1, integer=True),
            "frequency": cycles / ((end - start) * 1e-9)}
    return gate_sizes, register_sizes, duty, shares, windows


# power data of a sign-off run and the kit's Liberty

def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    try:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        fail("cannot read the activity: %s" % error)
    if not activity:
        fail("no pin activity read from %s" % path)
    return activity


def read_power(path):
    power = {}
    rows = read_table_tsv(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    for row in rows:
        power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]))
    return power


def read_table_tsv(path, columns):
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != columns:
                fail("%s does not start with the header %s" % (path, " ".join(columns)))
            return [dict(zip(columns, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read the netlist: %s" % error)
    cells = {}
    drivers = {}
    loads = defaultdict(int)
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.replace(" ", "").lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net] += 1
    if not cells:
        fail("no cells read from %s" % path)
    return cells, drivers, loads


def block(text, head):
    start = text.find(head)
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    return None


def groups(text, head):
    found = []
    position = 0
    while True:
        part = block(text[position:], head)
        if part is None:
            return found
        found.append(part)
        position += text[position:].find(head) + len(part)


def table_value(group, kind, slew):
    part = block(group, kind)
    if part is None:
        return 0.0
    values = re.search(r'values \( \\?\s*"([^"]*)"', part)
    index = re.search(r'index_1 \("([^"]*)"\)', part)
    points = [float(value) for value in values.group(1).split(",")]
    if index is None or len(points) == 1:
        return points[0]
    axis = [float(value) for value in index.group(1).split(",")]
    for low in range(len(axis) - 1):
        if slew <= axis[low + 1] or low == len(axis) - 2:
            share = (slew - axis[low]) / (axis[low + 1] - axis[low])
            return points[low] + share * (points[low + 1] - points[low])


class Liberty:
    def __init__(self, path):
        try:
            self.text = open(path).read()
        except OSError as error:
            fail("cannot read the Liberty: %s" % error)
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", self.text)
        units = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", self.text)
        if voltage is None or units is None:
            fail("%s gives no nominal voltage or no capacitance in pF" % path)
        self.voltage = float(voltage.group(1))

    def pin(self, cell, pin):
        body = block(self.text, "cell (%s)" % cell)
        part = block(body, "pin (%s)" % pin) if body else None
        if part is None:
            fail("no pin %s of cell %s in the Liberty" % (pin, cell))
        return part

    def capacitance(self, cell, pin):
        return float(re.search(r"\bcapacitance : ([\d.]+)", self.pin(cell, pin)).group(1))

    # Clock pin energy in pJ a cycle (rise plus fall) in the states where D
    # equals Q with scan off, and that of the group without a condition.
    # Sign-off's power analysis adds the two, so its figure for a held flop is
    # twice the Liberty's. Both are printed.
    def clock_energy(self, cell, pin, slew):
        held = []
        default = None
        for group in groups(self.pin(cell, pin), "internal_power ()"):
            when = re.search(r'when : "([^"]*)"', group)
            energy = table_value(group, "rise_power", slew) + table_value(group, "fall_power", slew)
            if when is None:
                default = energy
                continue
            terms = set(when.group(1).strip("()").replace(" ", "").split("*"))
            if "!SCE" in terms and "RESET_B" in terms and ({"D", "Q"} <= terms or {"!D", "!Q"} <= terms):
                held.append(energy)
        if not held:
            fail("cell %s has no internal power of pin %s for a held state" % (cell, pin))
        return statistics.mean(held), default


def median_of(values, what):
    if not values:
        fail("no instance in the power report to take %s from" % what)
    return statistics.median(values)


def energies(args):
    activity = read_activity(args.activity)
    power = read_power(args.power)
    cells, drivers, loads = read_netlist(args.netlist)
    liberty = Liberty(args.liberty)

    def rate(pin):
        return activity.get(pin, (None, None))

    # the clock of most flops sets the frequency that the report was made at
    flops = [name for name, (master, _) in cells.items() if master == args.flop_cell]
    clock_rates = defaultdict(int)
    for name in flops:
        clock_rates[rate(name + ".CLK")[0]] += 1
    toggles, _ = max(clock_rates.items(), key=lambda item: item[1])
    if not toggles:
        fail("the flops of %s have no clock activity" % args.flop_cell)
    frequency = toggles / 2

    # all the internal power of a flop whose D and Q hold still is the clock's
    held = []
    for name in flops:
        pins = cells[name][1]
        if "Q" not in pins or name not in power:
            continue
        if rate(name + ".CLK")[0] == toggles and rate(name + ".D")[0] == 0 and rate(name + ".Q")[0] == 0 \
                and rate(name + ".SCE")[1] == 0:
            held.append(power[name][1])
    pin_signoff = median_of(held, "the clock pin energy") / frequency
    pin_liberty, pin_default = liberty.clock_energy(args.flop_cell, "CLK", args.clock_slew_ns)

    # each leaf net's switching power, which the report gives its driver, is shared by the net's loads
    leaf_switching = []
    leaf_internal = []
    leaf_nets = []
    for name in flops:
        net = cells[name][1].get("CLK")
        if rate(name + ".CLK")[0] != toggles or net is None:
            continue
        driver = drivers.get(net)
        if driver is None or driver not in power:
            fail("the clock net %s of %s has no driver in the power report" % (net, name))
        leaf_switching.append(power[driver][2] / loads[net])
        leaf_internal.append(power[driver][1] / loads[net])
        leaf_nets.append(net)
    leaf_signoff = statistics.mean(leaf_switching) / frequency
    leaf_spef = None
    if args.spef:
        wire = spef_capacitance(args.spef, set(leaf_nets))
        pin_capacitance = liberty.capacitance(args.flop_cell, "CLK")
        leaf_spef = statistics.mean(wire[net] / loads[net] + pin_capacitance for net in leaf_nets) \
            * liberty.voltage ** 2 * 1e-12

    # the gate cell, clocked every cycle, with its enable low and high
    gates_off = []
    gates_on = []
    for name, (master, pins) in cells.items():
        if master != args.gate_cell or name not in power or rate(name + ".CLK")[0] != toggles:
            continue
        enable = rate(name + ".GATE")
        if enable == (0.0, 0.0):
            gates_off.append(power[name][1])
        elif enable == (0.0, 1.0):
            gates_on.append(power[name][1])
    gate_off = median_of(gates_off, "the energy of a gate with its enable low") / frequency
    gate_on = median_of(gates_on, "the energy of a gate with its enable high") / frequency - gate_off
    gate_pin = liberty.capacitance(args.gate_cell, "CLK") * liberty.voltage ** 2 * 1e-12

    # the enable logic of a gate is taken as one two-input cell, priced by its energy a transition
    per_toggle = []
    for name, (master, pins) in cells.items():
        if master != args.enable_cell or name not in power:
            continue
        output = [pin for pin in pins if pin in OUTPUT_PINS]
        density = rate("%s.%s" % (name, output[0]))[0] if output else None
        if density:
            per_toggle.append((power[name][1] + power[name][2]) / density)
    enable_toggle = median_of(per_toggle, "the energy of the enable cell")

    return {"frequency": frequency, "pin_signoff": pin_signoff, "pin_liberty": pin_liberty * 1e-12,
            "pin_default": pin_default * 1e-12 if pin_default else 0.0, "held_flops": len(held),
            "leaf_signoff": leaf_signoff, "leaf_spef": leaf_spef,
            "leaf_internal": statistics.mean(leaf_internal) / frequency,
            "leaf_nets": len(set(leaf_nets)), "leaf_flops": len(leaf_nets),
            "gate_off": gate_off, "gate_on": gate_on, "gate_pin": gate_pin, "gates_off": len(gates_off),
            "gates_on": len(gates_on), "enable_toggle": enable_toggle, "enable_cells": len(per_toggle),
            "voltage": liberty.voltage}


def spef_capacitance(path, nets):
    names = {}
    wire = {}
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    _, key, value = line.split()[:3]
                    name = names.get(key, key)
                    if name in nets:
                        wire[name] = float(value)
                elif line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split()[:2]
                    names[key] = name.replace("\\", "")
    except OSError as error:
        fail("cannot read the SPEF: %s" % error)
    missing = nets - set(wire)
    if missing:
        fail("%d leaf clock nets are not in %s (first %s)" % (len(missing), path, sorted(missing)[0]))
    return wire


# saving of a gate in front of a group, per second of the load

def gate_cost(energy, duty, toggles):
    return energy["gate_off"] + duty * energy["gate_on"] + energy["gate_pin"] + toggles * energy["enable_toggle"]


def saving(energy, flop, flops, duty, toggles, frequency):
    return frequency * (flops * (1 - duty) * flop - gate_cost(energy, duty, toggles))


def break_even(energy, flop, duty):
    toggles = 2 * duty * (1 - duty)
    return gate_cost(energy, duty, toggles) / ((1 - duty) * flop)


def milliwatts(value):
    return "%.3f" % (value * 1e3)


def main():
    parser = argparse.ArgumentParser(description="Clock power that a gate saves in front of each register group")
    parser.add_argument("--duty", required=True)
    parser.add_argument("--loads", required=True)
    parser.add_argument("--sizes", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off run's power check")
    parser.add_argument("--activity", required=True, help="activity.tcl of the same run")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout that the run judged")
    parser.add_argument("--spef", help="typical SPEF of that layout, for the leaf wire capacitance")
    parser.add_argument("--liberty", required=True, help="typical Liberty of the standard cells")
    parser.add_argument("--flop-cell", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--enable-cell", default="sg13g2_or2_1")
    # the held-state energy changes by about 3% between 0.02 and 0.33 ns
    parser.add_argument("--clock-slew-ns", type=float, default=0.15)
    parser.add_argument("--rank", help="load whose saving orders the register table")
    parser.add_argument("--top", type=int, default=40)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gate_sizes, register_sizes, duty, shares, windows = read_measurements(args.duty, args.loads, args.sizes)
    loads = list(windows)
    rank = args.rank or ("workload" if "workload" in loads else loads[0])
    if rank not in loads:
        fail("load %s to rank by is not measured (%s)" % (rank, ", ".join(loads)))
    os.makedirs(args.out, exist_ok=True)

    energy = energies(args)
    flop = energy["pin_signoff"] + energy["leaf_signoff"]
    flop_liberty = energy["pin_liberty"] + energy["leaf_signoff"]
    print("gating estimate: clock energy a flop and cycle (%s at %.0f MHz, %.2f V)" % (
        args.flop_cell, energy["frequency"] / 1e6, energy["voltage"]))
    print("  clock pin, sign-off power of %d held flops: %.4f pJ" % (
        energy["held_flops"], energy["pin_signoff"] * 1e12))
    print("  clock pin, Liberty held states at %.2f ns: %.4f pJ (the group without a condition adds %.4f pJ)" % (
        args.clock_slew_ns, energy["pin_liberty"] * 1e12, energy["pin_default"] * 1e12))
    print("  leaf net, sign-off switching of %d nets over %d flops: %.4f pJ" % (
        energy["leaf_nets"], energy["leaf_flops"], energy["leaf_signoff"] * 1e12))
    if energy["leaf_spef"] is not None:
        print("  leaf net, SPEF wire plus clock pin capacitance: %.4f pJ" % (energy["leaf_spef"] * 1e12))
    else:
        print("  leaf net, SPEF not read")
    print("  leaf buffers' own internal energy a flop (left out of the saving): %.4f pJ" % (
        energy["leaf_internal"] * 1e12))
    print("  gate %s, enable low, median of %d: %.4f pJ; more with the enable high (%d): %.4f pJ; clock pin %.4f pJ" % (
        args.gate_cell, energy["gates_off"], energy["gate_off"] * 1e12, energy["gates_on"],
        energy["gate_on"] * 1e12, energy["gate_pin"] * 1e12))
    print("  enable logic, one %s, median of %d: %.4f pJ a transition" % (
        args.enable_cell, energy["enable_cells"], energy["enable_toggle"] * 1e12))
    print("  flop total: %.4f pJ (sign-off), %.4f pJ (Liberty clock pin)" % (flop * 1e12, flop_liberty * 1e12))

    # smallest group that a gate pays for
    print("\nsmallest group that a gate pays for, with enable transitions 2 d (1 - d) a cycle")
    print("%8s %14s %14s" % ("duty", "flops sign-off", "flops Liberty"))
    for value in BREAK_EVEN_DUTIES:
        print("%8.2f %14d %14d" % (value, math.ceil(break_even(energy, flop, value)),
                                   math.ceil(break_even(energy, flop_liberty, value))))

    # existing gates
    gate_rows = []
    for path in sorted(gate_sizes):
        size = gate_sizes[path]
        row = {"gate": path, "domain": size["domain"], "flops": size["flops"]}
        for load in loads:
            measured = duty[load][path]
            row["duty_" + load] = measured["duty"]
            if measured["duty"] is None:
                row["saving_" + load] = row["liberty_" + load] = 0.0
                continue
            row["saving_" + load] = saving(energy, flop, size["flops"], measured["duty"], measured["toggles"],
                                           measured["frequency"])
            row["liberty_" + load] = saving(energy, flop_liberty, size["flops"], measured["duty"],
                                            measured["toggles"], measured["frequency"])
        gate_rows.append(row)
    width = max(len(load) for load in loads + ["saving"])
    print("\nclock gates: duty and saving in mW on each load (sign-off basis)")
    print("%-34s %-9s %6s " % ("gate", "domain", "flops") + " ".join(
        "%8s %*s" % ("duty", width, load) for load in loads))
    for row in gate_rows:
        print("%-34s %-9s %6d " % (row["gate"], row["domain"], row["flops"]) + " ".join(
            ("%8.4f" % row["duty_" + load] if row["duty_" + load] is not None else "%8s" % "-")
            + " %*s" % (width, milliwatts(row["saving_" + load])) for load in loads))

    # registers that no gate clocks
    register_rows = []
    for path in sorted(register_sizes):
        size = register_sizes[path]
        if size["gate"] or size["flops"] == 0:
            continue
        row = {"register": path, "unit": size["unit"], "domain": size["domain"], "flops": size["flops"]}
        for load in loads:
            measured = shares[load].get(path)
            if measured is None or measured["share"] is None:
                row["share_" + load] = None
                row["saving_" + load] = 0.0
                row["liberty_" + load] = 0.0
                continue
            words = measured["words"]
            word_bits = size["flops"] / words
            row["words"] = words
            row["share_" + load] = measured["share"]
            row["saving_" + load] = words * saving(energy, flop, word_bits, measured["share"], measured["toggles"],
                                                   measured["frequency"])
            row["liberty_" + load] = words * saving(energy, flop_liberty, word_bits, measured["share"],
                                                    measured["toggles"], measured["frequency"])
        register_rows.append(row)
    register_rows.sort(key=lambda row: -row["saving_" + rank])
    print("\nregisters without a gate, top %d by saving on %s, in mW (memories gated by word)" % (args.top, rank))
    print("%-36s %-9s %6s " % ("register", "domain", "flops") + " ".join(
        "%8s %*s" % ("share", width, load) for load in loads))
    for row in register_rows[:args.top]:
        print("%-36s %-9s %6d " % (row["register"], row["domain"], row["flops"]) + " ".join(
            ("%8.4f %*s" % (row["share_" + load], width, milliwatts(row["saving_" + load]))
             if row["share_" + load] is not None else "%8s %*s" % ("-", width, "-")) for load in loads))

    # units
    units = defaultdict(lambda: defaultdict(float))
    for row in gate_rows:
        unit = gate_sizes[row["gate"]]["unit"]
        units[unit]["gated_flops"] += row["flops"]
        for load in loads:
            units[unit]["gates_" + load] += row["saving_" + load]
    for row in register_rows:
        units[row["unit"]]["ungated_flops"] += row["flops"]
        for load in loads:
            units[row["unit"]]["registers_" + load] += max(row["saving_" + load], 0.0)
            if row["share_" + load] is not None:
                units[row["unit"]]["weighted_" + load] += row["flops"] * row["share_" + load]
                units[row["unit"]]["measured_" + load] += row["flops"]
    for entry in units.values():
        for load in loads:
            measured = entry["measured_" + load]
            entry["share_" + load] = entry["weighted_" + load] / measured if measured else None
    print("\nunits: flops behind a gate and not, the ungated flops' mean load share, the saving of the gates"
          " and of gating every register that pays, in mW")
    print("%-16s %6s %7s " % ("unit", "gated", "ungated") + " ".join(
        "%*s %8s %8s" % (width, load, "gates", "others") for load in loads))
    for unit in sorted(units):
        entry = units[unit]
        print("%-16s %6d %7d " % (unit, entry["gated_flops"], entry["ungated_flops"]) + " ".join(
            "%*s %8s %8s" % (width, "%.4f" % entry["share_" + load] if entry["share_" + load] is not None else "-",
                             milliwatts(entry["gates_" + load]), milliwatts(entry["registers_" + load]))
            for load in loads))

    print("\ntotals in mW: the gates now, and gating every register that pays (Liberty clock pin in brackets)")
    for load in loads:
        gates_now = sum(row["saving_" + load] for row in gate_rows)
        gates_liberty = sum(row["liberty_" + load] for row in gate_rows)
        more = sum(max(row["saving_" + load], 0.0) for row in register_rows)
        more_liberty = sum(max(row["liberty_" + load], 0.0) for row in register_rows)
        paying = sum(1 for row in register_rows if row["saving_" + load] > 0)
        print("  %-12s gates %s (%s), %d registers %s (%s), window %.0f to %.0f ns" % (
            load, milliwatts(gates_now), milliwatts(gates_liberty), paying, milliwatts(more),
            milliwatts(more_liberty), windows[load][0], windows[load][1]))

    with open(os.path.join(args.out, "gates.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["gate", "domain", "flops"] + [key + "_" + load for load in loads
                                                       for key in ("duty", "saving_mw", "saving_liberty_mw")])
        for row in gate_rows:
            writer.writerow([row["gate"], row["domain"], row["flops"]] + [
                value for load in loads for value in (
                    "%.6f" % row["duty_" + load] if row["duty_" + load] is not None else "",
                    milliwatts(row["saving_" + load]), milliwatts(row["liberty_" + load]))])
    with open(os.path.join(args.out, "registers.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["register", "unit", "domain", "flops", "words"] + [
            key + "_" + load for load in loads for key in ("share", "saving_mw", "saving_liberty_mw")])
        for row in register_rows:
            writer.writerow([row["register"], row["unit"], row["domain"], row["flops"], row.get("words", 1)] + [
                value for load in loads for value in (
                    "%.6f" % row["share_" + load] if row["share_" + load] is not None else "",
                    milliwatts(row["saving_" + load]), milliwatts(row["liberty_" + load]))])
    with open(os.path.join(args.out, "units.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "gated_flops", "ungated_flops"] + [
            key + "_" + load for load in loads for key in ("ungated_share", "gates_mw", "registers_mw")])
        for unit in sorted(units):
            entry = units[unit]
            writer.writerow([unit, int(entry["gated_flops"]), int(entry["ungated_flops"])] + [
                value for load in loads for value in (
                    "%.6f" % entry["share_" + load] if entry["share_" + load] is not None else "",
                    milliwatts(entry["gates_" + load]), milliwatts(entry["registers_" + load]))])
    print("\ngating estimate: wrote gates.csv, registers.csv and units.csv in %s" % args.out)


if __name__ == "__main__":
    main()

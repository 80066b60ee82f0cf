#!/usr/bin/env python3
import argparse
import statistics
import sys
from collections import Counter, defaultdict

GATE_MASTER = "sg13g2_slgcp_"


def fail(message):
    print(f"hold cause: FAIL {message}")
    sys.exit(1)


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def gate_label(name):
    return name[: -len(".u_cell")] if name.endswith(".u_cell") else name


class Stage:
    def __init__(self, name, path, margin):
        self.name = name
        self.path = path
        self.margin = margin
        self.cells = []
        self.paths = defaultdict(list)
        self.registers = {}
        self.clock_pins = defaultdict(list)
        self.nodes = {}
        self.kept = set()
        self.database = "-"
        self.parasitics = "-"
        self.read()

    def read(self):
        try:
            lines = open(self.path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {self.path}: {error}")
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "database":
                self.database = words[1]
            elif kind == "parasitics":
                self.parasitics = words[1]
            elif kind == "cell" and len(words) >= 5:
                self.cells.append((words[1], words[2], words[3] == "1", words[4:]))
            elif kind == "path" and len(words) == 11:
                mode, endpoint, slack, hold, launch_clock, capture_clock, crpr, arrival, startpoint, launch = words[1:]
                self.paths[endpoint].append({
                    "mode": mode, "slack": float(slack), "hold": float(hold),
                    "launch_clock": None if launch_clock == "-" else float(launch_clock),
                    "capture_clock": None if capture_clock == "-" else float(capture_clock),
                    "crpr": float(crpr), "arrival": float(arrival), "startpoint": startpoint, "launch": launch})
            elif kind == "register" and len(words) >= 6:
                pin, master, fast, slow = words[1:5]
                self.registers[pin] = {"master": master, "fast": number_or_none(fast), "slow": number_or_none(slow),
                                       "chain": words[5:]}
                self.clock_pins[pin.rsplit("/", 1)[0]].append(pin)
            elif kind == "node" and len(words) in (7, 10):
                node = {"master": words[2], "fast": number_or_none(words[3]), "slow": number_or_none(words[4]),
                        "x": float(words[5]), "y": float(words[6])}
                if len(words) == 10:
                    node.update({"clock_fast": number_or_none(words[7]), "clock_slow": number_or_none(words[8]),
                                 "enable": words[9]})
                self.nodes[words[1]] = node
            elif kind == "kept" and len(words) == 2:
                self.kept.add(words[1])
            elif kind == "removed" and len(words) == 2:
                pass
            elif kind == "missing":
                fail(f"{self.path} line {number}: endpoint {words[1]} missing from the timed database")
            else:
                fail(f"{self.path} line {number} is not understood: {line[:120]}")


def number_or_none(text):
    return None if text == "-" else float(text)


class Tree:
    def __init__(self, stage):
        self.stage = stage
        self.registers = stage.registers
        self.nodes = stage.nodes

    def is_gate(self, name):
        return name in self.nodes and self.nodes[name]["master"].startswith(GATE_MASTER)

    def clock_pin(self, endpoint):
        inst, _, pin = endpoint.rpartition("/")
        pins = self.stage.clock_pins.get(inst, [])
        if not pins:
            return None
        for candidate in pins:
            if pin[:2] in ("A_", "B_") and candidate.rsplit("/", 1)[1].startswith(pin[:2]):
                return candidate
        return pins[0]

    def group(self, clock_pin):
        register = self.registers[clock_pin]
        inst = clock_pin.rsplit("/", 1)[0]
        if register["master"].startswith("RM_"):
            return f"sram {inst}"
        for node in register["chain"]:
            if self.is_gate(node):
                return f"gate {gate_label(node)}"
        return f"ungated {unit_of(inst)}"

    def root(self, clock_pin):
        return self.registers[clock_pin]["chain"][-1]

    def sides(self, launch_pin, capture_pin, corner):
        launch = self.registers[launch_pin]
        capture = self.registers[capture_pin]
        if launch[corner] is None or capture[corner] is None or self.root(launch_pin) != self.root(capture_pin):
            return None
        capture_chain = capture["chain"]
        common = None
        for index, node in enumerate(launch["chain"]):
            if node in capture_chain:
                common = node
                launch_depth = index
                capture_depth = capture_chain.index(node)
                break
        if common is None or common not in self.nodes or self.nodes[common][corner] is None:
            return None
        start = self.nodes[common][corner]
        result = {}
        for side, register, chain, depth in (("launch", launch, launch["chain"], launch_depth),
                                             ("capture", capture, capture_chain, capture_depth)):
            gate = next((node for node in chain[:depth] if self.is_gate(node)), None)
            total = register[corner] - start
            if gate is None:
                result[side] = {"tree": total, "gate": 0.0, "sub": 0.0, "levels": depth, "gate_name": None}
            else:
                node = self.nodes[gate]
                clock = node[f"clock_{corner}"]
                result[side] = {"tree": clock - start, "gate": node[corner] - clock, "sub": register[corner] - node[corner],
                                "levels": depth, "gate_name": gate}
        result["common"] = common
        return result


def pin_class(endpoint):
    pin = endpoint.rsplit("/", 1)[1] if "/" in endpoint else "port"
    if "_BIST_" in pin:
        return "SRAM BIST"
    for part, name in (("_DIN", "SRAM data"), ("_ADDR", "SRAM address")):
        if part in pin:
            return name
    if pin.startswith(("A_", "B_")):
        return "SRAM control"
    return {"D": "data", "SCD": "scan shift", "GATE": "gate enable", "RESET_B": "reset"}.get(pin, pin)


def relation(launch_group, capture_group, same_tree):
    if launch_group == "port":
        return "from port"
    if capture_group == "port":
        return "to port"
    if capture_group.startswith("sram"):
        return "to SRAM"
    if launch_group.startswith("sram"):
        return "from SRAM"
    if not same_tree:
        return "between clock trees"
    launch_gated = launch_group.startswith("gate")
    capture_gated = capture_group.startswith("gate")
    if launch_gated and capture_gated:
        return "same gate" if launch_group == capture_group else "gate to other gate"
    if capture_gated:
        return "ungated to gated"
    if launch_gated:
        return "gated to ungated"
    return "ungated to ungated"


def attribute(stage, tree):
    rows = []
    for name, master, logic, ends in stage.cells:
        row = {"cell": name, "master": master, "stage": stage.name, "kept": name in stage.kept}
        timed = [(path, end) for end in ends if end != "none" for path in stage.paths.get(end, [])]
        if not timed:
            row["reason"] = "no endpoint" if ends == ["none"] else "no hold check in any mode"
            row["endpoint"] = ends[0]
            rows.append(row)
            continue
        path, endpoint = min(timed, key=lambda item: item[0]["slack"])
        row.update(path)
        row["endpoint"] = endpoint
        row["pin_class"] = pin_class(endpoint)
        if "/" in endpoint:
            capture_pin = tree.clock_pin(endpoint)
            if capture_pin is None:
                fail(f"no clock pin known for the endpoint {endpoint}")
            capture_group = tree.group(capture_pin)
        else:
            capture_pin, capture_group = None, "port"
        if path["launch"] == "port":
            launch_pin, launch_group = None, "port"
        else:
            launch_pin = tree.clock_pin(path["startpoint"])
            if launch_pin is None:
                fail(f"no clock pin known for the startpoint {path['startpoint']}")
            launch_group = tree.group(launch_pin)
        same_tree = launch_pin is None or capture_pin is None or tree.root(launch_pin) == tree.root(capture_pin)
        row.update({"launch_group": launch_group, "capture_group": capture_group,
                    "kind": relation(launch_group, capture_group, same_tree),
                    "launch_unit": unit_of(path["launch"]) if path["launch"] != "port" else "port",
                    "capture_unit": unit_of(endpoint) if "/" in endpoint else "port"})
        if path["launch_clock"] is not None and path["capture_clock"] is not None:
            row["penalty"] = path["capture_clock"] - path["launch_clock"] - abs(path["crpr"])
            row["data_delay"] = path["arrival"] - path["launch_clock"]
        if launch_pin and capture_pin:
            row["fast"] = tree.sides(launch_pin, capture_pin, "fast")
            row["slow"] = tree.sides(launch_pin, capture_pin, "slow")
        rows.append(row)
    return rows


def table(headers, rows, align=None):
    widths = [max(len(str(header)), *(len(str(row[index])) for row in rows)) if rows else len(str(header))
              for index, header in enumerate(headers)]
    align = align or ["<"] + [">"] * (len(headers) - 1)
    lines = ["  ".join(f"{header:{align[index]}{widths[index]}}" for index, header in enumerate(headers))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{str(value):{align[index]}{widths[index]}}" for index, value in enumerate(row)))
    return lines


def mean(values):
    return statistics.fmean(values) if values else None


def show(value, digits=3):
    return "-" if value is None else f"{value:+.{digits}f}" if digits == 3 else f"{value:.{digits}f}"


def skew_of(row, corner="fast"):
    sides = row.get(corner)
    if not sides:
        return None
    launch, capture = sides["launch"], sides["capture"]
    return (capture["tree"] + capture["gate"] + capture["sub"]) - (launch["tree"] + launch["gate"] + launch["sub"])


def decomposition(rows, corner="fast"):
    parts = {key: [] for key in ("skew", "tree", "gate", "sub", "penalty", "ocv", "launch_levels", "capture_levels")}
    for row in rows:
        sides = row.get(corner)
        if not sides:
            continue
        launch, capture = sides["launch"], sides["capture"]
        skew = skew_of(row, corner)
        parts["skew"].append(skew)
        for key in ("tree", "gate", "sub"):
            parts[key].append(capture[key] - launch[key])
        parts["launch_levels"].append(launch["levels"])
        parts["capture_levels"].append(capture["levels"])
        if corner == "fast" and "penalty" in row:
            parts["penalty"].append(row["penalty"])
            parts["ocv"].append(row["penalty"] - skew)
    return {key: mean(values) for key, values in parts.items()}, len(parts["skew"])


def report(args, stages, trees, rows_by_stage):
    out = []
    all_rows = [row for stage in stages for row in rows_by_stage[stage.name]]
    attributed = [row for row in all_rows if "kind" in row]
    out.append(f"Hold cells of layout run {args.run} by the clock groups of their paths")
    out.append("")
    out.append("Each hold cell that a stage added (present in its database, absent from the stage before) is")
    out.append("charged to the worst hold path, at the fast corner over every mode, of the register endpoint")
    out.append("that it pads, timed on the netlist before that stage's repair. A group is the clock gate")
    out.append("whose output clocks a register through the tree's buffers, or 'ungated' and the unit.")
    out.append("Skew is the capture minus the launch clock arrival (midway between early and late) from")
    out.append("the registers' nearest common tree cell; penalty is the hold path's own clock term (late")
    out.append("capture less early launch less the pessimism removal), and ocv the penalty less the skew.")
    out.append("")
    summary = []
    for stage in stages:
        rows = rows_by_stage[stage.name]
        unattributed = [row for row in rows if "kind" not in row]
        summary.append([stage.name, len(rows), len(rows) - len(unattributed), len(unattributed), len(stage.kept),
                        show(stage.margin, 3) if stage.margin is not None else "-", stage.database.rsplit("/", 1)[-1],
                        stage.parasitics])
    out += table(["stage", "cells", "attributed", "unattributed", "kept_in", "margin", "timed_on", "parasitics"], summary)
    out.append("")
    for stage in stages:
        for row in rows_by_stage[stage.name]:
            if "kind" not in row:
                out.append(f"unattributed: {stage.name} {row['cell']} ({row['master']}) to {row['endpoint']}: {row['reason']}")
    out.append("")

    # per stage, top groups
    for stage in stages:
        rows = [row for row in rows_by_stage[stage.name] if "kind" in row]
        if not rows:
            out.append(f"Stage {stage.name}: no hold cells")
            out.append("")
            continue
        out.append(f"Stage {stage.name}: top {args.top} of {len(set((r['launch_group'], r['capture_group']) for r in rows))} (launch group, capture group) pairs")
        out.append("")
        grouped = defaultdict(list)
        for row in rows:
            grouped[(row["launch_group"], row["capture_group"])].append(row)
        lines = []
        for (launch, capture), members in sorted(grouped.items(), key=lambda item: (-len(item[1]), item[0]))[: args.top]:
            skews = [skew_of(row) for row in members if skew_of(row) is not None]
            penalties = [row["penalty"] for row in members if "penalty" in row]
            lines.append([launch, capture, len(members), len({row["endpoint"] for row in members}),
                          show(min(row["slack"] for row in members)), show(mean(skews)), show(mean(penalties)),
                          members[0]["kind"], Counter(row["pin_class"] for row in members).most_common(1)[0][0]])
        out += table(["launch group", "capture group", "cells", "ends", "worst", "skew", "penalty", "kind", "pin"],
                     lines, ["<", "<", ">", ">", ">", ">", ">", "<", "<"])
        out.append("")

    # per kind
    kinds = sorted({row["kind"] for row in attributed})
    lines = []
    for kind in kinds:
        counts = [sum(1 for row in rows_by_stage[stage.name] if row.get("kind") == kind) for stage in stages]
        members = [row for row in attributed if row["kind"] == kind]
        lines.append([kind] + counts + [sum(counts), show(mean([skew_of(r) for r in members if skew_of(r) is not None])),
                                        show(mean([r["penalty"] for r in members if "penalty" in r])),
                                        show(mean([r["data_delay"] for r in members if "data_delay" in r])),
                                        show(mean([r["hold"] for r in members])),
                                        show(mean([r["slack"] for r in members]))])
    totals = [sum(1 for row in rows_by_stage[stage.name] if "kind" in row) for stage in stages]
    lines.append(["total attributed"] + totals + [sum(totals), "", "", "", "", ""])
    out.append("Hold cells per kind and stage, with means over the kind at the fast corner (data: the data")
    out.append("path from the launch clock pin, hold: the library's requirement, slack: before repair)")
    out.append("")
    out += table(["kind"] + [stage.name for stage in stages] + ["total", "skew", "penalty", "data", "hold", "slack"], lines)
    out.append("")

    # endpoint pin by kind
    lines = []
    classes = sorted({row["pin_class"] for row in attributed})
    for kind in kinds:
        lines.append([kind] + [sum(1 for row in attributed if row["kind"] == kind and row["pin_class"] == pin) for pin in classes])
    out.append("Hold cells per kind and endpoint pin, all stages")
    out.append("")
    out += table(["kind"] + classes, lines)
    out.append("")

    # per unit pair
    pairs = Counter((row["launch_unit"], row["capture_unit"]) for row in attributed)
    lines = []
    for (launch, capture), count in pairs.most_common(args.top):
        per_stage = [sum(1 for row in rows_by_stage[stage.name] if row.get("launch_unit") == launch and row.get("capture_unit") == capture) for stage in stages]
        gated = sum(1 for row in attributed if row["launch_unit"] == launch and row["capture_unit"] == capture
                    and row["kind"] in ("gate to other gate", "ungated to gated", "gated to ungated", "same gate"))
        lines.append([launch, capture] + per_stage + [count, gated])
    out.append(f"Hold cells per launch and capture unit, top {args.top}, all stages (gated: a gate on either side)")
    out.append("")
    out += table(["launch unit", "capture unit"] + [stage.name for stage in stages] + ["total", "gated"], lines,
                 ["<", "<"] + [">"] * (len(stages) + 2))
    out.append("")

    # skew decomposition per kind
    out.append("Skew decomposition per kind, mean over the hold cells of registers on one tree (ns, fast corner).")
    out.append("tree: common tree cell to the gate's clock pin (to the register if ungated); gate: clock gate")
    out.append("delay; sub: gate output to the register. Each column is capture less launch.")
    out.append("")
    lines = []
    for kind in kinds:
        members = [row for row in attributed if row["kind"] == kind]
        parts, count = decomposition(members)
        if count == 0:
            continue
        lines.append([kind, count, show(parts["skew"]), show(parts["tree"]), show(parts["gate"]), show(parts["sub"]),
                      show(parts["ocv"]), show(parts["penalty"]), show(parts["launch_levels"], 1),
                      show(parts["capture_levels"], 1)])
    out += table(["kind", "cells", "skew", "tree", "gate", "sub", "ocv", "penalty", "launch_lv", "capture_lv"], lines)
    out.append("")
    lines = []
    for kind in kinds:
        members = [row for row in attributed if row["kind"] == kind]
        parts, count = decomposition(members, "slow")
        if count == 0:
            continue
        lines.append([kind, count, show(parts["skew"]), show(parts["tree"]), show(parts["gate"]), show(parts["sub"])])
    out.append("The same at the slow corner (ns)")
    out.append("")
    out += table(["kind", "cells", "skew", "tree", "gate", "sub"], lines)
    out.append("")

    # insertion delays of the gates with most cells
    tree = trees[0]
    gate_cells = Counter()
    for row in attributed:
        for side in ("launch_group", "capture_group"):
            if row[side].startswith("gate "):
                gate_cells[row[side][5:]] += 1
    flops_of = defaultdict(list)
    ungated_of = defaultdict(list)
    for pin, register in tree.registers.items():
        if register["chain"][-1] != "pad:core_clk" or register["fast"] is None:
            continue
        group = tree.group(pin)
        if group.startswith("gate "):
            flops_of[group[5:]].append(register)
        elif group.startswith("ungated ") and not register["master"].startswith(GATE_MASTER):
            ungated_of[group[8:]].append(register)
    out.append(f"Insertion delay of the {args.top} gates with most hold cells on either side, clock tree of {tree.stage.name}")
    out.append("(ns, fast/slow; clk at the gate's clock pin, gate its own delay, leaves the registers behind")
    out.append("it as min/mean/max at fast and mean at slow, levels the buffers above the gate and below it)")
    out.append("")
    lines = []
    for label, count in gate_cells.most_common(args.top):
        name = f"{label}.u_cell" if f"{label}.u_cell" in tree.nodes else label
        node = tree.nodes.get(name)
        flops = flops_of.get(label, [])
        if node is None or not flops:
            lines.append([label, count, len(flops), "-", "-", "-", "-", "-"])
            continue
        fast = [register["fast"] for register in flops]
        slow = [register["slow"] for register in flops if register["slow"] is not None]
        above = [register["chain"].index(name) for register in flops]
        below = statistics.median(above)
        gate_chain = next(register["chain"] for register in flops)
        levels_above = len(gate_chain) - gate_chain.index(name) - 2
        lines.append([label, count, len(flops),
                      f"{node['clock_fast']:.3f}/{node['clock_slow']:.3f}",
                      f"{node['fast'] - node['clock_fast']:.3f}/{node['slow'] - node['clock_slow']:.3f}",
                      f"{min(fast):.3f}/{mean(fast):.3f}/{max(fast):.3f} {mean(slow):.3f}",
                      f"{levels_above}+1+{below:.0f}", unit_of(label)])
    out += table(["gate", "cells", "flops", "clk", "gate", "leaves", "levels", "unit"], lines,
                 ["<", ">", ">", ">", ">", ">", ">", "<"])
    out.append("")

    # gated leaves against ungated siblings per unit
    out.append(f"Leaves per unit on the core clock, clock tree of {tree.stage.name} (ns, fast corner, mean and range;")
    out.append("gated: every register behind a gate of the unit; ungated: the unit's other registers)")
    out.append("")
    lines = []
    units = sorted({unit_of(label) for label in flops_of} | set(ungated_of))
    for unit in units:
        gated = [register["fast"] for label, registers in flops_of.items() if unit_of(label) == unit for register in registers]
        gated_slow = [register["slow"] for label, registers in flops_of.items() if unit_of(label) == unit for register in registers]
        ungated = [register["fast"] for register in ungated_of.get(unit, [])]
        ungated_slow = [register["slow"] for register in ungated_of.get(unit, [])]
        gates = sum(1 for label in flops_of if unit_of(label) == unit)
        lines.append([unit, gates, len(gated), range_text(gated), show(mean(gated_slow), 3).lstrip("+"), len(ungated),
                      range_text(ungated), show(mean(ungated_slow), 3).lstrip("+"),
                      show(mean(gated) - mean(ungated)) if gated and ungated else "-"])
    out += table(["unit", "gates", "gated", "fast mean (min..max)", "slow", "ungated", "fast mean (min..max)", "slow",
                  "gated-ungated"], lines)
    out.append("")

    # gates sharing an enable
    by_enable = defaultdict(list)
    for name, node in tree.nodes.items():
        if node["master"].startswith(GATE_MASTER):
            by_enable[node["enable"]].append(gate_label(name))
    shared = {enable: gates for enable, gates in by_enable.items() if len(gates) > 1}
    gate_enable = {gate: enable for enable, gates in by_enable.items() for gate in gates}
    out.append(f"Clock gates whose enable pins share one driver (through buffers), {len(shared)} drivers for "
               f"{sum(len(g) for g in shared.values())} of {len(gate_enable)} gates")
    out.append("")
    lines = []
    for enable, gates in sorted(shared.items(), key=lambda item: (-len(item[1]), item[0])):
        units = Counter(unit_of(gate) for gate in gates)
        lines.append([enable, len(gates), ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())),
                      compress(gates)])
    out += table(["enable driver", "gates", "units", "gates"], lines, ["<", ">", "<", "<"])
    out.append("")

    # what each fix would remove
    out.append("Hold cells whose endpoint would reach its stage's margin under each change, from the pre-repair")
    out.append("slack (an endpoint's cells go together). balance: the skew between the registers' leaves taken")
    out.append("to zero where the capture is later, ocv kept; gate delay: only the gate's own delay difference")
    out.append("taken away; gates on one tree net: the clocks part at the gates' clock pins, so the tree above")
    out.append("the gates is shared; one subtree: the paths' clocks part at the gate output, as behind one gate, which")
    out.append("leaves the skew and ocv of the two subtrees below the gates (ocv at the path's own share of its")
    out.append("unshared clock delay); merge: the same, for gates of one enable driver only. The last row counts")
    out.append("the cells between gates of one enable driver, whatever their slack.")
    out.append("")
    options = []

    def removed(predicate, new_slack):
        counts = []
        for stage in stages:
            count = 0
            for row in rows_by_stage[stage.name]:
                if "kind" not in row or not predicate(row):
                    continue
                slack = new_slack(row, stage)
                if slack is not None and stage.margin is not None and slack >= stage.margin:
                    count += 1
            counts.append(count)
        return counts

    def balanced(row, stage):
        skew = skew_of(row)
        return None if skew is None else row["slack"] + max(0.0, skew)

    def gate_only(row, stage):
        sides = row.get("fast")
        if not sides:
            return None
        return row["slack"] + max(0.0, sides["capture"]["gate"] - sides["launch"]["gate"])

    def merged(row, stage):
        sides = row.get("fast")
        if not sides or "penalty" not in row:
            return None
        launch, capture = sides["launch"], sides["capture"]
        unshared = sum(side[key] for side in (launch, capture) for key in ("tree", "gate", "sub"))
        if unshared <= 0:
            return None
        rate = (row["penalty"] - skew_of(row)) / unshared
        penalty = capture["sub"] - launch["sub"] + rate * (capture["sub"] + launch["sub"])
        return row["slack"] + max(0.0, row["penalty"] - penalty)

    def shared_input(row, stage):
        sides = row.get("fast")
        if not sides or "penalty" not in row:
            return None
        launch, capture = sides["launch"], sides["capture"]
        unshared = sum(side[key] for side in (launch, capture) for key in ("tree", "gate", "sub"))
        if unshared <= 0:
            return None
        rate = (row["penalty"] - skew_of(row)) / unshared
        below = [side["gate"] + side["sub"] for side in (launch, capture)]
        penalty = below[1] - below[0] + rate * sum(below)
        return row["slack"] + max(0.0, row["penalty"] - penalty)

    def shares_enable(row):
        if row["kind"] != "gate to other gate":
            return False
        return gate_enable.get(row["launch_group"][5:]) == gate_enable.get(row["capture_group"][5:])

    cross = ("gate to other gate", "ungated to gated", "gated to ungated")
    options.append(["balance, gate to other gate", *removed(lambda r: r["kind"] == "gate to other gate", balanced)])
    options.append(["balance, ungated to gated", *removed(lambda r: r["kind"] == "ungated to gated", balanced)])
    options.append(["balance, gated to ungated", *removed(lambda r: r["kind"] == "gated to ungated", balanced)])
    options.append(["balance, all on one tree", *removed(lambda r: r["kind"] not in ("between clock trees",), balanced)])
    options.append(["gate delay, gated captures", *removed(lambda r: r["kind"] in cross, gate_only)])
    options.append(["gates on one tree net", *removed(lambda r: r["kind"] == "gate to other gate", shared_input)])
    options.append(["one subtree, gate to other gate", *removed(lambda r: r["kind"] == "gate to other gate", merged)])
    options.append(["merge gates of one enable", *removed(shares_enable, merged)])
    options.append(["between gates of one enable", *[sum(1 for row in rows_by_stage[stage.name] if "kind" in row and shares_enable(row)) for stage in stages]])
    options = [row + [sum(row[1:])] for row in options]
    out += table(["change"] + [stage.name for stage in stages] + ["total"], options)
    out.append("")

    # worst gate pairs with their decomposition
    pairs = defaultdict(list)
    for row in attributed:
        if row["kind"] in cross:
            pairs[(row["launch_group"], row["capture_group"])].append(row)
    out.append(f"Decomposition of the {args.top} gated pairs with most hold cells (ns, fast corner, capture less launch)")
    out.append("")
    lines = []
    for (launch, capture), members in sorted(pairs.items(), key=lambda item: (-len(item[1]), item[0]))[: args.top]:
        parts, count = decomposition(members)
        if count == 0:
            lines.append([launch, capture, len(members)] + ["-"] * 6)
            continue
        lines.append([launch, capture, len(members), show(parts["skew"]), show(parts["tree"]), show(parts["gate"]),
                      show(parts["sub"]), show(parts["ocv"]), show(min(r["slack"] for r in members))])
    out += table(["launch group", "capture group", "cells", "skew", "tree", "gate", "sub", "ocv", "worst"], lines,
                 ["<", "<", ">", ">", ">", ">", ">", ">", ">"])
    out.append("")
    return out


def range_text(values):
    if not values:
        return "-"
    return f"{mean(values):.3f} ({min(values):.3f}..{max(values):.3f})"


def compress(gates):
    if len(gates) <= 3:
        return ", ".join(sorted(gates))
    return ", ".join(sorted(gates)[:2]) + f" and {len(gates) - 2} more"


def load(stage_args):
    stages = []
    for text in stage_args:
        parts = text.split("=")
        if len(parts) not in (2, 3):
            fail(f"--stage {text} is not NAME=FILE[=MARGIN]")
        stages.append(Stage(parts[0], parts[1], float(parts[2]) if len(parts) == 3 else None))
    rows_by_stage = {}
    trees = []
    for stage in stages:
        if not stage.cells:
            rows_by_stage[stage.name] = []
            continue
        if not stage.registers:
            fail(f"{stage.path} holds hold cells but no clock network (run it with the tree written)")
        tree = Tree(stage)
        trees.append(tree)
        rows_by_stage[stage.name] = attribute(stage, tree)
    if not trees:
        fail("no stage holds a clock network")
    return stages, trees, rows_by_stage


def comparison(args, stages, rows_by_stage, base_stages, base_rows):
    out = [f"Against layout run {args.baseline} (same method, its own stage databases)", ""]
    current = [row for stage in stages for row in rows_by_stage[stage.name]]
    earlier = [row for stage in base_stages for row in base_rows[stage.name]]
    lines = []
    for stage in stages:
        before = len(base_rows.get(stage.name, []))
        lines.append([stage.name, before, len(rows_by_stage[stage.name]), f"{len(rows_by_stage[stage.name]) - before:+d}"])
    lines.append(["total", len(earlier), len(current), f"{len(current) - len(earlier):+d}"])
    out += table(["stage", args.baseline, args.run, "change"], lines)
    out.append("")
    kinds = sorted({row.get("kind", "unattributed") for row in current + earlier})
    lines = []
    for kind in kinds:
        before = sum(1 for row in earlier if row.get("kind", "unattributed") == kind)
        after = sum(1 for row in current if row.get("kind", "unattributed") == kind)
        lines.append([kind, before, after, f"{after - before:+d}"])
    out += table(["kind", args.baseline, args.run, "change"], lines)
    out.append("")
    pairs = Counter((row["launch_unit"], row["capture_unit"]) for row in current if "kind" in row)
    base_pairs = Counter((row["launch_unit"], row["capture_unit"]) for row in earlier if "kind" in row)
    changes = sorted(set(pairs) | set(base_pairs), key=lambda pair: -abs(pairs[pair] - base_pairs[pair]))
    lines = [[launch, capture, base_pairs[(launch, capture)], pairs[(launch, capture)],
              f"{pairs[(launch, capture)] - base_pairs[(launch, capture)]:+d}"] for launch, capture in changes[: args.top]]
    out.append(f"Launch and capture units with the largest change, top {args.top}")
    out.append("")
    out += table(["launch unit", "capture unit", args.baseline, args.run, "change"], lines,
                 ["<", "<", ">", ">", ">"])
    out.append("")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the layout run")
    parser.add_argument("--stage", action="append", required=True,
                        help="NAME=FILE[=MARGIN], a stage's report from flow/hold_cause.tcl, in flow order")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--baseline", help="name of an earlier layout run to compare with")
    parser.add_argument("--baseline-stage", action="append", default=[], help="NAME=FILE[=MARGIN] of the earlier run")
    args = parser.parse_args()

    stages, trees, rows_by_stage = load(args.stage)
    lines = report(args, stages, trees, rows_by_stage)
    if args.baseline:
        if not args.baseline_stage:
            fail("--baseline needs its --baseline-stage reports")
        base_stages, _, base_rows = load(args.baseline_stage)
        lines += comparison(args, stages, rows_by_stage, base_stages, base_rows)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

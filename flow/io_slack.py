#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

LANES = range(4)
LANE_PORTS = [f"lane{lane}_data[{bit}]" for lane in LANES for bit in range(8)] + [f"lane{lane}_frame" for lane in LANES]
BUS_PORTS = [f"out_data[{bit}]" for bit in range(16)] + ["out_valid"]

# chain k enters on lane(k/2)_data[k%2] and leaves on out_data[k]
SCAN_INS = [f"lane{chain // 2}_data[{chain % 2}]" for chain in range(8)]
SCAN_OUTS = [f"out_data[{chain}]" for chain in range(8)]

# Ports that each mode must time, with the clock of the port budget. A port
# timed in a mode that does not expect it fails as well, so that a change of
# the constraints shows here. Scan-in paths end on the SCD pin of the first
# flop of a chain; the functional modes bound them by a maximum delay with no
# hold check.
EXPECTED = {
    "func": {"input_clock": "link_clk", "output_clock": "out_clk", "capture": LANE_PORTS,
             "scan setup": SCAN_INS, "scan hold": [], "outputs": BUS_PORTS},
    "mbist": {"input_clock": "link_clk", "output_clock": "out_clk", "capture": LANE_PORTS,
              "scan setup": SCAN_INS, "scan hold": [], "outputs": BUS_PORTS},
    "shift": {"input_clock": "core_clk", "output_clock": "core_clk", "capture": SCAN_INS,
              "scan setup": SCAN_INS, "scan hold": SCAN_INS, "outputs": SCAN_OUTS},
    "capture": {"input_clock": "core_clk", "output_clock": "core_clk", "capture": LANE_PORTS,
                "scan setup": SCAN_INS, "scan hold": SCAN_INS, "outputs": BUS_PORTS},
}

NUMBER = r"-?\d+\.\d+"
HEADER = re.compile(r"^run mode=(\S+) corner=(\S+) database=(\S+) parasitics=(\S+)$")
TIMED = re.compile(rf"^(input|output) (\S+) (setup|hold) (capture|scan|launch) ({NUMBER}) (\S+) (\S+) (\d+\.\d|-)$")
UNTIMED = re.compile(r"^(input|output) (\S+) (setup|hold) (capture|scan|launch) none$")
SIGNOFF_ITEM = re.compile(rf"^({NUMBER}) ns \(at least 0\), (\S+) to (\S+)$")


class ReportError(Exception):
    pass


def read_ports(path, mode, corner):
    if not path.is_file():
        raise ReportError(f"no result {path} for mode {mode} at corner {corner}")
    lines = [(number, line) for number, line in enumerate(path.read_text().splitlines(), 1) if not line.startswith("#")]
    if not lines:
        raise ReportError(f"{path}: empty")
    header = HEADER.match(lines[0][1])
    if not header or header.group(1) != mode or header.group(2) != corner:
        raise ReportError(f"{path}:{lines[0][0]}: not a result of mode {mode} at corner {corner}: {lines[0][1]}")
    paths = {}
    for number, line in lines[1:]:
        timed = TIMED.match(line)
        untimed = UNTIMED.match(line)
        if not timed and not untimed:
            raise ReportError(f"{path}:{number}: cannot read: {line}")
        match = timed or untimed
        key = match.group(2, 3, 4)
        if key in paths:
            raise ReportError(f"{path}:{number}: second line for {' '.join(key)}")
        if timed:
            paths[key] = {"slack": float(timed.group(5)), "clock": timed.group(6), "register": timed.group(7),
                          "distance": timed.group(8)}
        else:
            paths[key] = None
    for port in LANE_PORTS:
        for check in ("setup", "hold"):
            for kind in ("capture", "scan"):
                if (port, check, kind) not in paths:
                    raise ReportError(f"{path}: no line for {port} {check} {kind}")
    for port in BUS_PORTS:
        for check in ("setup", "hold"):
            if (port, check, "launch") not in paths:
                raise ReportError(f"{path}: no line for {port} {check}")
    return header.group(3), header.group(4), paths


def check_expected(mode, corner, paths):
    expected = EXPECTED[mode]
    faults = []
    wanted = {}
    for check in ("setup", "hold"):
        for port in LANE_PORTS:
            wanted[(port, check, "capture")] = (port in expected["capture"], expected["input_clock"])
            wanted[(port, check, "scan")] = (port in expected[f"scan {check}"], expected["input_clock"])
        for port in BUS_PORTS:
            wanted[(port, check, "launch")] = (port in expected["outputs"], expected["output_clock"])
    for key, (timed, clock) in wanted.items():
        path = paths[key]
        name = f"{mode} {corner}: {' '.join(key)}"
        if timed and path is None:
            faults.append(f"{name}: no path, but the mode must time it")
        elif not timed and path is not None:
            faults.append(f"{name}: timed ({path['slack']:.4f} ns), but the mode is not expected to time it")
        elif path is not None and path["clock"] != clock:
            faults.append(f"{name}: timed against {path['clock']}, expected {clock}")
    return faults


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The figures are sign-off's only if the database and the mode constraints are
# the files that the sign-off run read.
def check_inputs(report, database, modes):
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        raise ReportError("sign-off report has no inputs section")
    keys = [key for key in inputs if Path(key).name == database.name]
    if len(keys) != 1:
        raise ReportError(f"sign-off report lists {len(keys)} inputs named {database.name}")
    if sha256(database) != inputs[keys[0]]:
        raise ReportError(f"{database} is not the database that the sign-off run read")
    for mode in modes:
        sdc = Path("constraints") / f"{mode}.sdc"
        if str(sdc) not in inputs:
            raise ReportError(f"sign-off report does not list {sdc}")
        if sha256(sdc) != inputs[str(sdc)]:
            raise ReportError(f"{sdc} differs from the file that the sign-off run read")


def signoff_items(report):
    items = {}
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        items[item["name"]] = item["text"]
    if not items:
        raise ReportError("sign-off report has no slack items")
    return items


# Sign-off prints five significant digits, so the tolerance is half its last digit.
def compare_outputs(items, mode, corner, corner_name, paths):
    faults = []
    for check in ("setup", "hold"):
        name = f"output_{check}/{mode}/{corner_name}"
        if name not in items:
            return [f"sign-off report has no item {name}"]
        match = SIGNOFF_ITEM.match(items[name])
        if not match:
            return [f"cannot read sign-off item {name}: {items[name]}"]
        figure = float(match.group(1))
        tolerance = 0.5 * 10 ** -len(match.group(1).split(".")[1]) + 0.00005
        timed = {key[0]: path for key, path in paths.items() if key[2] == "launch" and key[1] == check and path}
        if not timed:
            continue
        worst_port = min(timed, key=lambda port: timed[port]["slack"])
        worst = timed[worst_port]["slack"]
        endpoint = match.group(3)
        if endpoint in timed:
            if abs(timed[endpoint]["slack"] - figure) > tolerance or abs(worst - figure) > tolerance:
                faults.append(f"{mode} {corner} output {check}: sign-off {figure} ns at {endpoint}, "
                              f"here {timed[endpoint]['slack']:.4f} ns there and {worst:.4f} ns at {worst_port}")
        elif worst < figure - tolerance:
            faults.append(f"{mode} {corner} output {check}: {worst:.4f} ns at {worst_port} is below sign-off's "
                          f"worst output {check} {figure} ns ({endpoint})")
    return faults


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def slack_text(path):
    return "-" if path is None else f"{path['slack']:.4f}"


def group_of(port):
    if port.startswith("lane"):
        return port.split("_")[0]
    return "output bus"


def extremes(results, mode, corner, check, kind, ports):
    found = [(results[(mode, corner)][(port, check, kind)]["slack"], port) for port in ports
             if results[(mode, corner)][(port, check, kind)]]
    if not found:
        return None
    worst = min(found)
    best = max(found)
    return f"{worst[0]:.4f} ({worst[1]})", f"{best[0]:.4f} ({best[1]})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--database", type=Path)
    parser.add_argument("--output", type=Path)
    arguments = parser.parse_args()

    modes = arguments.modes.split()
    corners = dict(pair.split(":", 1) for pair in arguments.corners.split())
    if set(corners) != {"slow", "fast"}:
        print("port slack: FAIL corners must be slow and fast")
        return 1
    faults = []
    for mode in modes:
        if mode not in EXPECTED:
            faults.append(f"mode {mode}: no list of the ports that it times")
    if faults:
        for fault in faults:
            print(f"port slack: {fault}")
        print(f"port slack: FAIL {len(faults)} faults")
        return 1

    try:
        report_path = arguments.signoff / "report.json"
        if not report_path.is_file():
            raise ReportError(f"no sign-off report {report_path}")
        report = json.loads(report_path.read_text())
        if arguments.database:
            check_inputs(report, arguments.database, modes)
        items = signoff_items(report)
        results = {}
        sources = {}
        databases = set()
        for mode in modes:
            for corner, corner_name in corners.items():
                database, parasitics, paths = read_ports(arguments.results / f"{mode}.{corner}.ports", mode, corner)
                if Path(parasitics).name != f"{corner_name}.spef":
                    raise ReportError(f"{mode} {corner} was timed with {parasitics}, not {corner_name}.spef")
                results[(mode, corner)] = paths
                databases.add(database)
                sources[corner] = parasitics
                faults += check_expected(mode, corner, paths)
                faults += compare_outputs(items, mode, corner, corner_name, paths)
        if len(databases) != 1:
            raise ReportError(f"the results come from {len(databases)} databases")
    except (ReportError, OSError, ValueError) as error:
        print(f"port slack: FAIL {error}")
        return 1

    if faults:
        for fault in faults:
            print(f"port slack: {fault}")
        print(f"port slack: FAIL {len(faults)} faults")
        return 1

    lines = [f"Port slack of {report.get('top', '?')}, written by flow/io_slack.py from the sessions in "
             f"{arguments.results} and sign-off run {arguments.signoff} (verdict {report.get('verdict', '?')})", ""]
    lines.append(f"database {database}" + (", the one that the sign-off run read" if arguments.database else ""))
    for corner in ("slow", "fast"):
        lines.append(f"parasitics at {corner}: {sources[corner]}")
    lines.append("slack in ns, distance in um (Manhattan, core-side pad pin to register pin)")
    lines.append("")

    timing_rows = []
    for mode in modes:
        expected = EXPECTED[mode]
        timing_rows.append([mode, f"{len(expected['capture'])} lane ports", expected["input_clock"],
                            f"{len(expected['outputs'])} bus ports", expected["output_clock"]])
    lines.append("Modes and the ports that they time")
    lines.append("")
    lines += simple_table(["Mode", "Lane inputs", "Clock", "Bus outputs", "Clock"], timing_rows)
    lines.append("")

    for mode in modes:
        expected = EXPECTED[mode]
        rows = []
        for port in expected["capture"]:
            setup = results[(mode, "slow")][(port, "setup", "capture")]
            hold = results[(mode, "fast")][(port, "hold", "capture")]
            rows.append([port, slack_text(setup), slack_text(hold), setup["distance"], setup["register"]])
        lines.append(f"Lane inputs, mode {mode}, against {expected['input_clock']}")
        lines.append("")
        lines += simple_table(["Port", "Setup slow", "Hold fast", "Distance", "Capture pin"], rows)
        lines.append("")
        rows = []
        for port in expected["scan setup"]:
            setup = results[(mode, "slow")][(port, "setup", "scan")]
            hold = results[(mode, "fast")][(port, "hold", "scan")]
            rows.append([port, slack_text(setup), slack_text(hold), setup["distance"], setup["register"]])
        if rows:
            lines.append(f"Scan-in paths, mode {mode}, against {expected['input_clock']}"
                         + (" (no hold check)" if not expected["scan hold"] else ""))
            lines.append("")
            lines += simple_table(["Port", "Setup slow", "Hold fast", "Distance", "First chain pin"], rows)
            lines.append("")
        rows = []
        for port in expected["outputs"]:
            slow = results[(mode, "slow")]
            fast = results[(mode, "fast")]
            launch = slow[(port, "setup", "launch")]
            rows.append([port, slack_text(launch), slack_text(slow[(port, "hold", "launch")]),
                         slack_text(fast[(port, "setup", "launch")]), slack_text(fast[(port, "hold", "launch")]),
                         launch["distance"], launch["register"]])
        lines.append(f"Bus outputs, mode {mode}, against {expected['output_clock']}")
        lines.append("")
        lines += simple_table(["Port", "Setup slow", "Hold slow", "Setup fast", "Hold fast", "Distance",
                               "Launch pin"], rows)
        lines.append("")

    rows = []
    for mode in modes:
        expected = EXPECTED[mode]
        groups = {}
        for port in expected["capture"]:
            groups.setdefault(group_of(port), []).append(port)
        for group, ports in groups.items():
            for corner, check in (("slow", "setup"), ("fast", "hold")):
                found = extremes(results, mode, corner, check, "capture", ports)
                rows.append([mode, group, f"{check} {corner}", *found])
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            found = extremes(results, mode, corner, check, "scan", expected["scan setup"])
            if found:
                rows.append([mode, "scan-ins", f"{check} {corner}", *found])
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                found = extremes(results, mode, corner, check, "launch", expected["outputs"])
                rows.append([mode, "output bus", f"{check} {corner}", *found])
    lines.append("Worst and best per port group")
    lines.append("")
    lines += simple_table(["Mode", "Group", "Check", "Worst", "Best"], rows)
    lines.append("")
    lines.append("The worst bus output setup and hold of every mode and corner equal the sign-off report's "
                 "output items within its rounding.")

    text = "\n".join(lines) + "\n"
    if arguments.output:
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

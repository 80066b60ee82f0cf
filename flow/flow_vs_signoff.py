#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?"
FLOW_LINE = re.compile(rf"^(\S+) (\S+) setup=({NUMBER}) tns=({NUMBER}) hold=({NUMBER})$")
FLOW_TOTALS = re.compile(r"^(\S+) cell_area_um2=\S+( \S+=\S+)*$")
CHECKS = ("setup", "hold")


class ReportError(Exception):
    pass


# The first mode of the flow keeps the bare corner names as its scenes.
def flow_slacks(report, first_mode, corners):
    if not report.is_file():
        raise ReportError(f"no flow report {report}")
    slacks = {}
    stages = set()
    for number, line in enumerate(report.read_text().splitlines(), 1):
        match = FLOW_LINE.match(line)
        if match:
            stages.add(match.group(1))
            mode, _, corner = match.group(2).rpartition("_")
            mode = mode or first_mode
            if corner not in corners:
                raise ReportError(f"{report}:{number}: scene {match.group(2)} has no listed corner")
            if (mode, corner) in slacks:
                raise ReportError(f"{report}:{number}: second line for {mode} at {corner}")
            slacks[(mode, corner)] = {"setup": float(match.group(3)), "hold": float(match.group(5))}
        elif FLOW_TOTALS.match(line):
            stages.add(line.split()[0])
        else:
            raise ReportError(f"{report}:{number}: cannot read: {line}")
    if len(stages) != 1:
        raise ReportError(f"{report}: lines of {len(stages)} stages")
    return stages.pop(), slacks


def signoff_slacks(directory, modes, corners):
    path = directory / "report.json"
    if not path.is_file():
        raise ReportError(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ReportError(f"{path}: no figures section")
    slacks = {}
    missing = []
    for mode in modes:
        for corner, name in corners.items():
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{name}_ns"
                if key not in figures:
                    missing.append(key)
                    continue
                slacks.setdefault((mode, corner), {})[check] = float(figures[key])
    return report, slacks, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-report", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--first-mode", default="func")
    parser.add_argument("--output", type=Path)
    arguments = parser.parse_args()

    modes = arguments.modes.split()
    corners = dict(pair.split(":", 1) for pair in arguments.corners.split())
    try:
        stage, flow = flow_slacks(arguments.flow_report, arguments.first_mode, corners)
        report, signoff, missing = signoff_slacks(arguments.signoff, modes, corners)
    except (ReportError, OSError, ValueError) as error:
        print(f"flow against sign-off: FAIL {error}")
        return 1

    faults = [f"sign-off report has no figure {key}" for key in missing]
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in flow:
                faults.append(f"flow report {arguments.flow_report} has no line for mode {mode} at {corner}")
    for mode in sorted({mode for mode, _ in flow}):
        if mode not in modes:
            faults.append(f"flow report {arguments.flow_report} has mode {mode}, which is not listed")
    if faults:
        for fault in faults:
            print(f"flow against sign-off: {fault}")
        print(f"flow against sign-off: FAIL {len(faults)} faults")
        return 1

    rows = []
    differences = {}
    for mode in modes:
        for corner in corners:
            for check in CHECKS:
                flow_slack = flow[(mode, corner)][check]
                signoff_slack = signoff[(mode, corner)][check]
                difference = (flow_slack - signoff_slack) * 1000.0
                differences.setdefault((check, corner), []).append((difference, mode))
                rows.append([mode, corner, check, f"{flow_slack:.3f}", f"{signoff_slack:.4f}", f"{difference:+.1f}"])

    header = ["Mode", "Corner", "Check", "Flow (ns)", "Sign-off (ns)", "Flow - sign-off (ps)"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"Written by flow/flow_vs_signoff.py. Worst slack per mode and corner: the flow's {stage} stage ({arguments.flow_report}, "
             f"own extraction) against sign-off run {arguments.signoff} (verdict {report.get('verdict', '?')})",
             "The flow writes three decimals, so a difference is good to 0.5 ps.", "", rule,
             "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, "", "Range of flow - sign-off over the modes (ps):", ""]
    for corner in corners:
        for check in CHECKS:
            values = differences[(check, corner)]
            low = min(values, key=lambda value: value[0])
            high = max(values, key=lambda value: value[0])
            if f"{low[0]:+.1f}" == f"{high[0]:+.1f}":
                lines.append(f"{check} at {corner}: {low[0]:+.1f} in every mode")
            else:
                lines.append(f"{check} at {corner}: {low[0]:+.1f} ({low[1]}) .. {high[0]:+.1f} ({high[1]})")

    text = "\n".join(lines) + "\n"
    if arguments.output:
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOLERANCE_PS = 10.0
CHECKS = {"setup": "setup.rpt", "hold": "hold.rpt"}

NUMBER = r"-?\d+(?:\.\d+)?"
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
FLOW_LINE = re.compile(rf"^(\S+) (\S+) setup=({NUMBER}) tns=({NUMBER}) hold=({NUMBER})$")
FLOW_TOTALS = re.compile(r"^(\S+) cell_area_um2=\S+( \S+=\S+)*$")
POINT_LINE = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \(.*\))?$")


class ReportError(Exception):
    pass


def signoff_worst(report):
    if not report.is_file():
        raise ReportError(f"no report {report}")
    paths = []
    start = end = None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if line.startswith(("Startpoint:", "Endpoint:")):
            match = POINT_LINE.match(line.rstrip())
            if not match:
                raise ReportError(f"{report}:{number}: cannot read: {line}")
            if match.group(1) == "Startpoint":
                if start is not None:
                    raise ReportError(f"{report}:{number}: path without slack before this one")
                start, end = match.group(2), None
            else:
                end = match.group(2)
        elif re.search(r"\sslack \(", line):
            match = SLACK_LINE.match(line)
            if not match:
                raise ReportError(f"{report}:{number}: cannot read slack line: {line.strip()}")
            if not start or not end:
                raise ReportError(f"{report}:{number}: slack without start and end point")
            paths.append((float(match.group(1)), start, end))
            start = end = None
    if start is not None:
        raise ReportError(f"{report}: last path has no slack")
    if not paths:
        raise ReportError(f"{report}: no paths")
    return min(paths, key=lambda path: path[0])


def own_worst(result):
    if not result.is_file():
        raise ReportError(f"no result {result}")
    found = {}
    for number, line in enumerate(result.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in CHECKS or not re.fullmatch(NUMBER, fields[1]):
            raise ReportError(f"{result}:{number}: cannot read: {line}")
        if fields[0] in found:
            raise ReportError(f"{result}:{number}: second {fields[0]} line")
        found[fields[0]] = (float(fields[1]), fields[2], fields[3])
    for check in CHECKS:
        if check not in found:
            raise ReportError(f"{result}: no {check} line")
    return found


# The first mode of the flow keeps the bare corner names as its scenes.
def flow_slacks(report, first_mode):
    if not report.is_file():
        raise ReportError(f"no flow report {report}")
    slacks = {}
    for number, line in enumerate(report.read_text().splitlines(), 1):
        match = FLOW_LINE.match(line)
        if match:
            scene = match.group(2)
            mode, _, corner = scene.rpartition("_")
            slacks[(mode or first_mode, corner)] = {"setup": float(match.group(3)), "hold": float(match.group(5))}
        elif not FLOW_TOTALS.match(line):
            raise ReportError(f"{report}:{number}: cannot read: {line}")
    if not slacks:
        raise ReportError(f"{report}: no slack lines")
    return slacks


# Sign-off names a register or macro by its instance, and the own timer by its pin.
def same_point(signoff, own):
    return own == signoff or own.startswith(signoff + "/")


def path_text(path):
    return f"``{path[1]}`` -> ``{path[2]}``"


def table(rows, with_flow):
    header = ["Mode", "Corner", "Check", "Sign-off (ns)", "Sign-off path", "Own (ns)", "Own path",
              "Own - sign-off (ps)"]
    if with_flow:
        header += ["Flow (ns)", "Flow - sign-off (ps)"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--own", required=True, type=Path)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--flow-report", type=Path)
    parser.add_argument("--first-mode", default="func")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("--output", type=Path)
    arguments = parser.parse_args()

    corners = [pair.split(":", 1) for pair in arguments.corners.split()]
    if any(len(pair) != 2 for pair in corners):
        sys.exit(f"timer compare: FAIL corners must be given as short:name, not {arguments.corners}")

    errors = []
    flow = None
    if arguments.flow_report:
        try:
            flow = flow_slacks(arguments.flow_report, arguments.first_mode)
        except ReportError as error:
            errors.append(str(error))

    rows = []
    differences = []
    flow_offsets = {}
    for mode in arguments.modes.split():
        for short, corner in corners:
            try:
                own = own_worst(arguments.own / f"{mode}.{short}.paths")
            except ReportError as error:
                errors.append(str(error))
                continue
            for check, report in CHECKS.items():
                try:
                    signoff = signoff_worst(arguments.signoff / "timing" / mode / corner / report)
                except ReportError as error:
                    errors.append(str(error))
                    continue
                difference = round((own[check][0] - signoff[0]) * 1000.0, 1)
                differences.append((abs(difference), difference, mode, corner, check))
                same_path = same_point(signoff[1], own[check][1]) and same_point(signoff[2], own[check][2])
                row = [mode, corner, check, f"{signoff[0]:.4f}", path_text(signoff), f"{own[check][0]:.4f}",
                       "same" if same_path else path_text(own[check]), f"{difference:+.1f}"]
                if flow is not None:
                    figure = flow.get((mode, short))
                    if figure is None:
                        row += ["", ""]
                    else:
                        offset = round((figure[check] - signoff[0]) * 1000.0, 1)
                        flow_offsets.setdefault((mode, check), []).append((short, offset))
                        row += [f"{figure[check]:.3f}", f"{offset:+.1f}"]
                rows.append(row)
    if flow is not None and not flow_offsets:
        errors.append(f"{arguments.flow_report}: no scene matches a compared mode and corner")

    sources = [str(arguments.signoff), str(arguments.own)] + ([str(arguments.flow_report)] if arguments.flow_report else [])
    lines = [f".. generated by flow/timer_compare.py from {', '.join(sources)}", ""]
    lines += table(rows, flow is not None)
    if flow_offsets:
        lines += ["", "Flow minus sign-off, by mode (ps):", ""]
        for (mode, check), offsets in flow_offsets.items():
            text = ", ".join(f"{short} {offset:+.1f}" for short, offset in offsets)
            lines.append(f"- {mode} {check}: {text}")
    lines.append("")

    failing = [entry for entry in differences if entry[0] > arguments.tolerance_ps]
    for _, difference, mode, corner, check in sorted(failing, reverse=True):
        errors.append(f"{mode} {corner} {check}: own timer differs from sign-off by {difference:+.1f} ps")
    if errors:
        verdict = f"timer compare: FAIL {len(errors)} fault{'' if len(errors) == 1 else 's'}"
    else:
        largest = max(differences)
        verdict = (f"timer compare: pass, {len(differences)} paths within {arguments.tolerance_ps:g} ps, "
                   f"largest {largest[1]:+.1f} ps ({largest[2]} {largest[3]} {largest[4]})")

    text = "\n".join(lines)
    if arguments.output:
        arguments.output.write_text(text)
    print(text)
    for error in errors:
        print(f"timer compare: {error}")
    print(verdict)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

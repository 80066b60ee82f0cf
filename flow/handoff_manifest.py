#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

FIGURES = (
    "setup_slack_ns", "hold_slack_ns", "ir_drop_pct", "ir_drop_mv", "drc_violations",
    "router_violations", "power_mw", "die_area_um2", "placed_cells",
)


def fail(message):
    print(f"hand-off: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    summer = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            summer.update(block)
    return summer.hexdigest()


# Every record names paths within the checkout, so an input outside it must be
# linked under build/ first.
def checkout_path(path):
    relative = os.path.relpath(os.path.abspath(path))
    if relative == ".." or relative.startswith(".." + os.sep):
        fail(f"{path} lies outside the checkout; link it under build/ and name it from there")
    return relative


def run_name(name, variable):
    if not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9_.+-]*", name):
        fail(f"'{name}' is not a run name; set {variable} to the name of the run, as in {variable}=routing_7")
    return name


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read the sign-off report {path}: {error}")
    for key in ("verdict", "checks", "inputs", "figures"):
        if key not in report:
            fail(f"the sign-off report {path} has no '{key}'")
    return report


# The hand-off's layout files must be the ones that the sign-off run read.
def compare_inputs(report, layout_files, allow_other):
    lines = []
    mismatched = []
    for path in layout_files:
        name = os.path.basename(path)
        signed = [value for key, value in report["inputs"].items() if os.path.basename(key) == name]
        if len(signed) != 1:
            fail(f"the sign-off report lists {len(signed)} inputs named {name}, expected one")
        handed = digest(path)
        if handed == signed[0]:
            lines.append(f"{name} is the file that the sign-off run read (sha256 {handed[:12]})")
        else:
            lines.append(f"{name} differs from the file that the sign-off run read "
                         f"(sha256 {handed[:12]}, sign-off read {signed[0][:12]})")
            mismatched.append(name)
    if mismatched and not allow_other:
        for line in lines:
            print(f"hand-off: {line}", file=sys.stderr)
        fail(f"the sign-off report is not of this layout ({', '.join(mismatched)}); "
             "run the sign-off on it, or set HANDOFF_OTHER_SIGNOFF=1 to hand it off with the mismatch recorded")
    if mismatched:
        lines.append("handed off with this mismatch (HANDOFF_OTHER_SIGNOFF=1)")
    return lines


# The hot-spot log names the database, GDS and sign-off report that it
# describes, each with its sha256, and must describe the ones handed off.
def compare_log(log_path, layout_files, report_path):
    try:
        with open(log_path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the hot-spot log {log_path}: {error}")
    handed = {os.path.basename(path): digest(path) for path in layout_files}
    handed[os.path.basename(report_path)] = digest(report_path)
    kinds = {"Database": "database", "GDS": "GDS", "Sign-off report": "sign-off report"}
    stale = []
    for field, kind in kinds.items():
        found = re.findall(rf"^:{field}: ``([^`]+)``, sha256 ([0-9a-f]{{64}})$", text, re.M)
        if len(found) != 1:
            fail(f"the hot-spot log {log_path} names {len(found)} checksums of a {kind}, expected one; "
                 "it was written by an older script")
        name = os.path.basename(found[0][0])
        if name not in handed:
            fail(f"the hot-spot log describes the {kind} {found[0][0]}, which is not handed off")
        if found[0][1] != handed[name]:
            print(f"hand-off: the hot-spot log names {name} with sha256 {found[0][1][:12]}, "
                  f"the hand-off's has {handed[name][:12]}", file=sys.stderr)
            stale.append(f"{kind} ({name})")
    if stale:
        fail(f"the hot-spot log was written for another {', '.join(stale)}; write it again from this layout "
             "and sign-off run with make handoff")
    return "hot-spot log: written for this database, GDS and sign-off report"


def excerpt(report, report_path):
    text = [
        f"Sign-off report of {report.get('name', '?')} (signoff {report.get('version', '?')}), "
        f"sign-off run {report_path}",
        f"Verdict: SIGNOFF {report['verdict']}",
        f"Checks not run: {', '.join(report.get('not_run') or []) or 'none'}",
        "",
        f"{'check':<14}{'status':<8}seconds",
    ]
    for name, check in report["checks"].items():
        text.append(f"{name:<14}{check.get('status', '?'):<8}{check.get('seconds', 0):.1f}")

    text += ["", "Items that did not pass"]
    missed = 0
    for name, check in report["checks"].items():
        for item in check.get("items", []):
            if item.get("status") == "pass":
                continue
            missed += 1
            text.append(f"{name} {item.get('name', '?')}: {item.get('status', '?')}: {item.get('text', '')}")
            if item.get("pending"):
                text.append(f"    pending: {item['pending']}")
    if not missed:
        text.append("none")

    text += ["", "Figures"]
    for figure in FIGURES:
        value = report["figures"].get(figure)
        text.append(f"{figure:<20}{value if value is not None else 'not in the report'}")

    text += ["", "Notes of the checks"]
    for name, check in report["checks"].items():
        for note in check.get("notes", []):
            text.append(f"{name}: {note}")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--layout-run", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--signed", nargs="+", required=True)
    parser.add_argument("--hotspot-log", required=True)
    parser.add_argument("--source", nargs="+", default=[])
    parser.add_argument("--allow-other-signoff", action="store_true")
    args = parser.parse_args()

    layout_run = run_name(args.layout_run, "LAYOUT_RUN")
    signoff_run = run_name(args.signoff_run, "SIGNOFF_RUN")
    for path in args.signed + [args.hotspot_log]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    report = read_report(args.report)
    provenance = compare_inputs(report, args.signed, args.allow_other_signoff)
    log_line = compare_log(args.hotspot_log, args.signed, args.report)
    run = f"{signoff_run} ({checkout_path(args.report)})"

    signoff_dir = os.path.join(args.dir, "signoff")
    os.makedirs(signoff_dir, exist_ok=True)
    with open(os.path.join(signoff_dir, "excerpt.txt"), "w") as handle:
        handle.write(excerpt(report, run))

    sources = {}
    for pair in args.source:
        target, _, source = pair.partition("=")
        sources[target] = checkout_path(source)

    files = []
    for folder, _, names in os.walk(args.dir):
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, args.dir)
            if relative != "MANIFEST.txt" and not relative.startswith("logs" + os.sep):
                files.append(relative)
    if not files:
        fail(f"{args.dir} holds no files")

    bars = " with the release bars" if report.get("release") else ""
    text = [
        f"{args.top} hand-off",
        f"written by flow/handoff_manifest.py at commit {args.commit}",
        f"layout run {layout_run} ({checkout_path(args.layout)})",
        f"sign-off run {run}, SIGNOFF {report['verdict']}{bars}",
    ]
    text += [f"signed file {checkout_path(path)}, sha256 {digest(path)}" for path in args.signed]
    text += [f"sign-off input: {line}" for line in provenance] + [log_line]
    text += ["", "sha256, file and the file of the checkout that it was copied or written from"]
    for relative in sorted(files):
        line = f"{digest(os.path.join(args.dir, relative))}  {relative}"
        if relative in sources:
            line += f"  from {sources[relative]}"
        text.append(line)
    with open(os.path.join(args.dir, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"hand-off: {len(files)} files, layout run {layout_run}, sign-off run {signoff_run}, "
          f"SIGNOFF {report['verdict']}, commit {args.commit}")


if __name__ == "__main__":
    main()

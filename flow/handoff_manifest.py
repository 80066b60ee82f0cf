#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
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


def excerpt(report, report_path):
    text = [
        f"Sign-off report of {report.get('name', '?')} (signoff {report.get('version', '?')}), from {report_path}",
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
    parser.add_argument("--report", required=True)
    parser.add_argument("--signed", nargs="+", required=True)
    parser.add_argument("--source", nargs="+", default=[])
    parser.add_argument("--allow-other-signoff", action="store_true")
    args = parser.parse_args()

    for path in args.signed:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    report = read_report(args.report)
    provenance = compare_inputs(report, args.signed, args.allow_other_signoff)

    signoff_dir = os.path.join(args.dir, "signoff")
    os.makedirs(signoff_dir, exist_ok=True)
    with open(os.path.join(signoff_dir, "excerpt.txt"), "w") as handle:
        handle.write(excerpt(report, os.path.abspath(args.report)))

    sources = {}
    for pair in args.source:
        target, _, source = pair.partition("=")
        sources[target] = os.path.abspath(source)

    files = []
    for folder, _, names in os.walk(args.dir):
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, args.dir)
            if relative != "MANIFEST.txt" and not relative.startswith("logs" + os.sep):
                files.append(relative)
    if not files:
        fail(f"{args.dir} holds no files")

    text = [
        f"{args.top} hand-off",
        f"written at commit {args.commit}",
        f"layout {os.path.abspath(args.layout)}",
        f"sign-off {os.path.abspath(args.report)}, SIGNOFF {report['verdict']}",
    ]
    text += [f"sign-off input: {line}" for line in provenance]
    text += ["", "sha256, file and the file that it was copied or written from"]
    for relative in sorted(files):
        line = f"{digest(os.path.join(args.dir, relative))}  {relative}"
        if relative in sources:
            line += f"  from {sources[relative]}"
        text.append(line)
    with open(os.path.join(args.dir, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"hand-off: {len(files)} files in {args.dir}, SIGNOFF {report['verdict']}, commit {args.commit}")


if __name__ == "__main__":
    main()

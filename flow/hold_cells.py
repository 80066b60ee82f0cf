#!/usr/bin/env python3
import argparse
import csv
import re
import sys

STAGES = [("clock_tree", "7_clock_tree.def"), ("global_route", "8_global_route.def"), ("eco", "10_eco.def")]


def fail(message):
    print(f"hold cells: FAIL {message}")
    sys.exit(1)


def components(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    found = dict(re.findall(r"^\s*- (\S+) (\S+)", section.group(2), flags=re.M))
    if len(found) != int(section.group(1)):
        fail(f"{path} lists {len(found)} components, its header {section.group(1)}")
    return found


def macro_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, flags=re.S | re.M):
            areas[name] = float(width) * float(height)
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="layout folder with the stage DEFs and final/")
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off run's power check")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="hold", help="name prefix of the repair's hold cells")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pattern = re.compile(re.escape(args.prefix) + r"\d+$")
    areas = macro_areas(args.lef)
    final = components(f"{args.flow}/final/ascolite.def")

    power = {}
    try:
        with open(args.power) as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            if rows.fieldnames is None or "instance" not in rows.fieldnames or "total_w" not in rows.fieldnames:
                fail(f"{args.power} has no instance and total_w columns")
            for row in rows:
                power[row["instance"]] = float(row["total_w"])
    except OSError as error:
        fail(f"cannot read {args.power}: {error}")
    if not power:
        fail(f"{args.power} lists no instance")

    seen = set()
    lines = ["stage          added  in_final   area_um2   virus_uW"]
    totals = [0, 0, 0.0, 0.0]
    for stage, def_name in STAGES:
        cells = {name for name in components(f"{args.flow}/{def_name}") if pattern.match(name)}
        added = cells - seen
        seen |= cells
        kept = [name for name in added if name in final]
        area = 0.0
        watts = 0.0
        for name in kept:
            master = final[name]
            if master not in areas:
                fail(f"no LEF size for {master} of {name}")
            if name not in power:
                fail(f"{name} is not in the power report {args.power}")
            area += areas[master]
            watts += power[name]
        lines.append(f"{stage:<14} {len(added):5d} {len(kept):9d} {area:10.1f} {watts * 1e6:10.2f}")
        for index, value in enumerate([len(added), len(kept), area, watts]):
            totals[index] += value
    lines.append(f"{'total':<14} {totals[0]:5d} {totals[1]:9d} {totals[2]:10.1f} {totals[3] * 1e6:10.2f}")
    total_power = sum(power.values())
    lines.append(f"share of the virus run's power: {100 * totals[3] / total_power:.3f}% of {total_power * 1e3:.1f} mW")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

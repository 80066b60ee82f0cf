import argparse
import csv
import hashlib
import json
import math
import os
import pathlib
import re
import sys
import textwrap

import numpy

from hotspots import SHARE
from ir_map import RADIUS_UM, SCALE, checkout_path, rail_map, read_blocks, read_voltages, run_name

SUPPLY_V = 1.2
LIMIT_PCT = 2.0
NEAR_UM = 120.0
RAILS = (("VDD", False), ("VSS", True))


def fail(message):
    sys.exit(f"hotspot log: FAIL: {message}")


def digest(path):
    if not path.is_file():
        fail(f"no {path}")
    summer = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            summer.update(block)
    return summer.hexdigest()


def named(path):
    return checkout_path(path, "hotspot log")


def read_csv(path, needed):
    if not path.exists():
        fail(f"no {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"{path} holds no rows")
    missing = [column for column in needed if column not in rows[0]]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    return rows


def rail_drops(ir_folder):
    drops = {}
    for rail, ground in RAILS:
        path = ir_folder / f"{rail}.voltage.csv"
        if not path.exists():
            fail(f"no {path}")
        points = read_voltages(path)
        drop = (points[:, 2] if ground else SUPPLY_V - points[:, 2]) * SCALE
        drops[rail] = (points, drop)
    return drops


def drop_at(drops, rail, x, y):
    points, drop = drops[rail]
    distance = numpy.hypot(points[:, 0] - x, points[:, 1] - y)
    node = int(numpy.argmin(distance))
    if distance[node] > 1.0:
        fail(f"no {rail} node at ({x:.2f}, {y:.2f}) um, nearest {distance[node]:.2f} um away")
    return drop[node]


def sign_off_lines(ir_folder):
    report = ir_folder.parent / "report.json"
    if not report.exists():
        return None
    check = json.loads(report.read_text()).get("checks", {}).get("ir")
    if not check:
        return None
    return [f"{item['status'].upper():5} {item['name']}: {item['text']}" for item in check.get("items", [])]


def analysed_power(ir_folder):
    # the drop analysis states the power that it spread over the instances
    log = ir_folder / "VDD.log"
    if not log.exists():
        return "not recorded"
    match = re.search(r"^Total power\s*:\s*(\S+) W", log.read_text(), re.M)
    return f"{1000 * float(match.group(1)):.1f} mW" if match else "not recorded"


def instance_places(def_path):
    if not def_path.exists():
        fail(f"no DEF {def_path}")
    units = None
    places = {}
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if units is None or not places:
        fail(f"{def_path} has no units or no placed components")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


def endpoint_slacks(timing_folder, places):
    # worst setup and hold slack of every endpoint over all modes and corners
    if timing_folder is None:
        return None, "no timing folder was given"
    tables = sorted(timing_folder.glob("*/*/sta.tsv"))
    if not tables:
        return None, f"{named(timing_folder)} holds no timing tables of the sign-off"
    worst = {"setup": {}, "hold": {}}
    for table in tables:
        scene = f"{table.parent.parent.name} {table.parent.name}"
        rows = 0
        with open(table) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) < 6:
                    fail(f"{table}: slack line does not parse: {line.strip()[:80]}")
                kind = fields[2]
                if kind not in worst:
                    continue
                try:
                    slack = float(fields[4])
                except ValueError:
                    fail(f"{table}: slack line does not parse: {line.strip()[:80]}")
                instance = fields[5].rsplit("/", 1)[0] if "/" in fields[5] else None
                if instance is None or instance not in places:
                    continue
                rows += 1
                if instance not in worst[kind] or slack < worst[kind][instance][0]:
                    worst[kind][instance] = (slack, scene)
        if rows == 0:
            fail(f"{table} has no setup or hold slack of a placed instance")
    return worst, f"{len(tables)} tables in {named(timing_folder)}"


def near_slack(worst, places, kind, x, y):
    found = None
    for instance, (slack, scene) in worst[kind].items():
        place = places[instance]
        if math.hypot(place[0] - x, place[1] - y) <= NEAR_UM and (found is None or slack < found[0]):
            found = (slack, scene)
    return found


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hotspots", type=pathlib.Path, required=True)
    parser.add_argument("--edits", type=pathlib.Path, required=True)
    parser.add_argument("--before", type=pathlib.Path, required=True)
    parser.add_argument("--after", type=pathlib.Path, required=True)
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True, help="LEF views that size the macros")
    parser.add_argument("--layout-run", required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--note", action="append", default=[], help="paragraph on how the runs were made")
    parser.add_argument("--before-database", type=pathlib.Path, required=True)
    parser.add_argument("--after-database", type=pathlib.Path, required=True)
    parser.add_argument("--gds", type=pathlib.Path, required=True)
    parser.add_argument("--timing-before", type=pathlib.Path)
    parser.add_argument("--timing-after", type=pathlib.Path)
    parser.add_argument("--stage-log", type=pathlib.Path)
    parser.add_argument("--maps", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    layout_run = run_name(arguments.layout_run, "LAYOUT_RUN", "hotspot log")
    signoff_run = run_name(arguments.signoff_run, "SIGNOFF_RUN", "hotspot log")
    report = arguments.after.parent / "report.json"
    described = [("Database", arguments.after_database), ("GDS", arguments.gds), ("Sign-off report", report)]
    checksums = {path: digest(path) for _, path in described + [("", arguments.before_database)]}
    origin = f"flow/hotspot_log.py at commit {arguments.commit}, from layout run {layout_run} and sign-off run {signoff_run}"

    spots = read_csv(arguments.hotspots, ["rail", "name", "x_um", "y_um", "drop_125_mv", "cause", "edit"])
    edits = read_csv(arguments.edits, ["rail", "layer", "centre_um", "width_um", "new_width_um", "widened_um",
                                       "cuts_before", "cuts_after", "spots"])
    before = rail_drops(arguments.before)
    after = rail_drops(arguments.after)

    # maps before and after, on one colour scale for each rail
    arguments.maps.mkdir(parents=True, exist_ok=True)
    blocks = read_blocks(arguments.def_path, arguments.lef)
    top = {rail: max(before[rail][1].max(), after[rail][1].max()) for rail, _ in RAILS}
    worst = {}
    for stage, runs in (("before", before), ("after", after)):
        for rail, ground in RAILS:
            points = runs[rail][0]
            marks = [(float(spot["x_um"]), float(spot["y_um"])) for spot in spots if spot["rail"] == rail]
            notes = {"Title": f"static drop of {rail} {stage} the grid ECO at 1.25 times the virus power",
                     "Source": f"drawn by {origin}"}
            worst[stage, rail] = rail_map(points, ground, SUPPLY_V, arguments.maps / f"ir_{rail}_{stage}.png", blocks,
                                          top=top[rail], marks=marks, notes=notes)

    places = instance_places(arguments.def_path)
    timing = {}
    for stage, folder in (("before", arguments.timing_before), ("after", arguments.timing_after)):
        if folder is not None and not folder.exists():
            timing[stage] = (None, f"{named(folder)} does not exist")
        else:
            timing[stage] = endpoint_slacks(folder, places)

    lines = [f".. Written by {origin}. Edits here are overwritten.", "",
             "Drop hot spots and grid ECO", "===========================", "",
             f":Layout run: {layout_run}",
             f":Sign-off run: {signoff_run} (``{named(arguments.after.parent)}``)",
             f":Commit: {arguments.commit}"]
    lines += [f":{kind}: ``{named(path)}``, sha256 {checksums[path]}" for kind, path in described] + [""]
    lines += [
        "Hot spots are found by the rule of the specification (Power, Hot spots) on the",
        f"drop analysis of the finished layout of layout run {layout_run}, and the grid ECO",
        "stage widens the supply straps that pass over them. Drops are at 1.25 times the",
        "virus power, from the node voltages of the sign-off's drop check, in these runs:", ""]
    run_rows = []
    for stage, folder, database in (("Before the ECO", arguments.before, arguments.before_database),
                                    ("After the ECO", arguments.after, arguments.after_database)):
        run_rows.append([stage, f"``{named(folder)}``", f"``{named(database)}`` (sha256 {checksums[database][:12]})",
                         analysed_power(folder)])
    lines += table(["Analysis", "Node voltages", "Database", "Virus power"], run_rows) + [""]

    # The log names the sign-off database, which the sign-off report lists as
    # its input and the hand-off carries, and not the run's own export of it.
    export = arguments.after.parent / "layout" / "final.odb"
    if export.is_file():
        copied = digest(export)
        same = "the same checksum" if copied == checksums[arguments.after_database] else f"another checksum (sha256 {copied[:12]})"
        exported = f"The copy that it read, ``{named(export)}``, has {same}."
    else:
        exported = f"That copy, ``{named(export)}``, was not kept."
    lines += textwrap.wrap(
        "The database named above is the sign-off database, which the sign-off report lists as its input "
        "and which is handed off. The drop analysis of the sign-off run reads a copy that the run exports "
        "into its own folder and writes again on every run, which is why the log does not name the copy. "
        + exported, 78) + [""]

    for note in arguments.note:
        lines += textwrap.wrap(note, 78) + [""]

    counts = {rail: sum(1 for spot in spots if spot["rail"] == rail) for rail, _ in RAILS}
    widened = {rail: sum(1 for edit in edits if edit["rail"] == rail) for rail, _ in RAILS}
    changes = {rail: 100 * (worst["after", rail][0] - worst["before", rail][0]) / worst["before", rail][0]
               for rail, _ in RAILS}
    lines += [
        f"The rule found {counts['VDD']} hot spots on VDD and {counts['VSS']} on VSS. The stage widened the straps",
        f"through them from ring to ring, {widened['VDD']} on VDD and {widened['VSS']} on VSS, which changed the worst",
        f"drop by {changes['VDD']:+.1f}% on VDD and by {changes['VSS']:+.1f}% on VSS.", ""]

    # worst drop of each rail
    rows = []
    for rail, _ in RAILS:
        for stage in ("before", "after"):
            drop, x, y = worst[stage, rail]
            rows.append([rail, stage, f"{1000 * drop:.2f}", f"{100 * drop / SUPPLY_V:.3f}%", f"({x:.1f}, {y:.1f})",
                         f"{LIMIT_PCT:.0f}%"])
    lines += ["Worst drop of each rail", "-----------------------", ""]
    lines += table(["Rail", "Run", "Drop (mV)", "Share of 1.2 V", "Place (um)", "Limit"], rows) + [""]
    for stage, folder in (("before", arguments.before), ("after", arguments.after)):
        items = sign_off_lines(folder)
        if items:
            lines += [f"The sign-off's drop check {stage} the ECO, at the virus power::", ""]
            lines += ["  " + item for item in items] + [""]
        else:
            lines += [f"No sign-off report lies beside ``{named(folder)}``, so its check lines are not quoted.", ""]

    # hot spots
    rows = []
    for spot in spots:
        x, y = float(spot["x_um"]), float(spot["y_um"])
        drop_before = drop_at(before, spot["rail"], x, y)
        drop_after = drop_at(after, spot["rail"], x, y)
        if spot["edit"].startswith("as "):
            added = f"that of {spot['edit'][3:]}"
        else:
            straps = [edit for edit in edits if edit["rail"] == spot["rail"] and spot["name"] in edit["spots"].split(";")]
            parts = []
            for layer, axis in (("TopMetal1", "x"), ("TopMetal2", "y")):
                lines_um = sorted(float(edit["centre_um"]) for edit in straps if edit["layer"] == layer)
                if lines_um:
                    parts.append(f"{layer} {axis} " + " and ".join(f"{line:.0f}" for line in lines_um))
            added = ", ".join(parts) or "none"
        cleared = "yes" if drop_after < SHARE * worst["before", spot["rail"]][0] else "no"
        rows.append([spot["rail"], spot["name"], f"({x:.0f}, {y:.0f})", spot["cause"], f"{1000 * drop_before:.2f}",
                     f"{1000 * drop_after:.2f}", f"{100 * (drop_after - drop_before) / drop_before:+.1f}%", cleared, added])
    lines += ["Hot spots", "---------", ""]
    lines += [
        "Each spot is the node that the rule picked, and its drop is read at that node",
        "in both runs, since no cell moved. A spot is cleared when its drop after the",
        f"ECO is below {100 * SHARE:.0f}% of the rail's worst drop before it. The last column names the",
        "straps of the spot's rail that were widened, by layer and centre line (um).", ""]
    lines += table(["Rail", "Spot", "Place (um)", "Cause", "Before (mV)", "After (mV)", "Change", "Cleared",
                    "Widened straps"], rows) + [""]

    # edits
    rows = []
    for edit in edits:
        rows.append([edit["rail"], edit["layer"], edit["centre_um"], f"{float(edit['width_um']):.0f} to "
                     f"{float(edit['new_width_um']):.0f}", edit["widened_um"], f"{edit['cuts_before']} to {edit['cuts_after']}",
                     edit["spots"].replace(";", " ")])
    lines += ["Grid edits", "----------", ""]
    lines += [
        "Every widened strap keeps 5 um to every other shape on its layer, which",
        "covers the TopMetal2 wide-line rule, and every crossing of a widened strap",
        "with a line of its own net takes a TopVia2 array that fills the crossing.", ""]
    lines += table(["Rail", "Layer", "Line (um)", "Width (um)", "Widened (um)", "TopVia2 cuts", "Spots"], rows) + [""]
    if arguments.stage_log and arguments.stage_log.exists():
        stage_lines = [line.rstrip() for line in arguments.stage_log.read_text().splitlines()
                       if line.startswith("grid eco:") and "widened" not in line]
        if stage_lines:
            lines += ["From the stage's log::", ""] + ["  " + line for line in stage_lines] + [""]
    else:
        lines += ["The stage's log was not given, so its check lines are not quoted.", ""]

    # timing near each spot
    lines += ["Timing near the hot spots", "-------------------------", ""]
    if timing["before"][0] is None or timing["after"][0] is None:
        reasons = [f"{stage}: {timing[stage][1]}" for stage in ("before", "after") if timing[stage][0] is None]
        lines += [
            "The worst setup and hold slack near each spot is not given, because the",
            "sign-off's timing tables are missing for one of the runs "
            f"({'; '.join(reasons)}).", ""]
    else:
        lines += [
            f"Worst setup and hold slack (ns) of the endpoints within {NEAR_UM:.0f} um of each spot, over",
            "every mode and corner of the sign-off's timing tables "
            f"(before: {timing['before'][1]}; after: {timing['after'][1]}).", ""]
        rows = []
        for spot in spots:
            x, y = float(spot["x_um"]), float(spot["y_um"])
            cells = [spot["rail"], spot["name"]]
            for kind in ("setup", "hold"):
                for stage in ("before", "after"):
                    found = near_slack(timing[stage][0], places, kind, x, y)
                    cells.append(f"{found[0]:.3f}" if found else "no endpoint")
            rows.append(cells)
        lines += table(["Rail", "Spot", "Setup before", "Setup after", "Hold before", "Hold after"], rows) + [""]

    lines += ["Not covered", "-----------", ""]
    lines += [
        "This log reads the drop and timing of the two runs only. The kit's DRC and",
        "LVS decks, the TopMetal2 spacing check and the density of the top metals are",
        "judged on the GDS by the whole sign-off run and the project's own checks. The",
        "sign-off's drop check does not judge current density, and it leaves out the",
        "pads' own current and the I/O rails.", ""]

    # maps
    lines += ["Maps", "----", ""]
    lines += [
        "The maps of a rail before and after the ECO share one colour scale, from no",
        f"drop (blue) to the rail's worst drop of either run (red), {1000 * top['VDD']:.2f} mV on VDD and",
        f"{1000 * top['VSS']:.2f} mV on VSS, at 1.25 times the virus power. Crosses mark the hot spots.",
        f"Grey areas hold no node within {RADIUS_UM:.0f} um. The outlined SRAMs and the process",
        "monitor's keep-out show only their own supply pins. The maps are drawn from",
        "the runs in the first table.", ""]
    relative = pathlib.Path(os.path.relpath(arguments.maps, arguments.out.parent))
    for rail, _ in RAILS:
        for stage in ("before", "after"):
            lines += [f".. figure:: {relative / f'ir_{rail}_{stage}.png'}", "   :width: 45%", "",
                      f"   {rail} {stage} the ECO", ""]

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"hotspot log: {len(spots)} hot spots, {len(edits)} widened straps, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

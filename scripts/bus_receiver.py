#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import io_bounce  # noqa: E402

EDGES = ("rise", "fall")
OFFSET_COLUMNS = ["cell", "corner", "edge", "delay_50", "delay_vil", "delay_vih", "transition"]
PUSHOUT_COLUMNS = ["corner", "cell", "port", "edge", "level_v", "alone_ns", "together_ns", "pushout_ns"]
VIL = 0.8
VIH = 2.0


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def read_offsets(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = [line for line in lines if line and not line.startswith("#")]
    if not rows or rows[0].split("\t") != OFFSET_COLUMNS:
        fail(f"{path}: no header {' '.join(OFFSET_COLUMNS)}")
    offsets = {}
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != len(OFFSET_COLUMNS) or fields[2] not in EDGES:
            fail(f"{path}: unparsed line '{row[:80]}'")
        try:
            d50, vil, vih = (float(value) for value in fields[3:6])
        except ValueError:
            fail(f"{path}: unparsed line '{row[:80]}'")
        # crossing times of the receiver levels relative to the 50% crossing
        offsets[(fields[0], fields[1], fields[2])] = {"vil": vil - d50, "vih": vih - d50}
    return offsets


def offset(offsets, cell, corner, edge, path):
    key = (cell, corner, edge)
    if key not in offsets:
        fail(f"{path}: no {edge} edge of {cell} at {corner}")
    return offsets[key]


def read_pushout(path):
    # push-out per corner, cell, edge and level: (corner, cell, edge, level) -> ns
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = [line for line in lines if line and not line.startswith("#")]
    if not rows or rows[0].split("\t") != PUSHOUT_COLUMNS:
        fail(f"{path}: no header {' '.join(PUSHOUT_COLUMNS)}")
    pushout = {}
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != len(PUSHOUT_COLUMNS) or fields[3] not in EDGES:
            fail(f"{path}: unparsed line '{row[:80]}'")
        try:
            level, value = float(fields[4]), float(fields[7])
        except ValueError:
            fail(f"{path}: unparsed line '{row[:80]}'")
        pushout[(fields[0], fields[1], fields[3], round(level, 2))] = value
    return pushout


def pushout_at(pushout, corner, cell, edge, level, path):
    key = (corner, cell, edge, round(level, 2))
    if key not in pushout:
        fail(f"{path}: no push-out of {cell} {edge} at {level} V at {corner}")
    return max(0.0, pushout[key])


def read_slack(path, ports):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                fail(f"{path}:{number}: unparsed slack line '{line.strip()[:80]}'")
            if fields[2] not in ("output setup", "output hold") or fields[5] not in ports:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: unparsed slack line '{line.strip()[:80]}'")
            check = "setup" if fields[2] == "output setup" else "hold"
            if (fields[5], check) in found:
                fail(f"{path}:{number}: second {check} item for {fields[5]}")
            found[(fields[5], check)] = slack
    return found


def read_edges(path, clock):
    # the data edge at the port of each reported path, with the clock edge that checks it
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    edges = {}
    for block in re.split(r"^Startpoint: ", text, flags=re.M)[1:]:
        match = re.search(r"^Endpoint: (\S+) \(output port clocked by (\S+)\)", block, flags=re.M)
        if not match:
            continue
        port, capture = match.groups()
        if capture != clock:
            fail(f"{path}: {port} is clocked by {capture}, not {clock}")
        data = re.search(r"^\s.*\s([v^]) " + re.escape(port) + r" \(out\)$", block, flags=re.M)
        edge = re.search(r"^\s.*\s([v^]) " + re.escape(clock) + r" \(out\)$", block, flags=re.M)
        if not data or not edge:
            fail(f"{path}: unparsed path to {port}")
        if edge.group(1) != "^":
            fail(f"{path}: {port} is checked against a falling edge of {clock}")
        edges[port] = "rise" if data.group(1) == "^" else "fall"
    return edges


def run_edges(base, ports, script, out):
    # the sign-off run's own inputs for this mode and corner, timed again per data edge
    try:
        text = open(os.path.join(base, "sta.tcl")).read()
    except OSError as error:
        fail(f"cannot read {base}/sta.tcl: {error}")
    libs = re.search(r'^set ::so::libs \[list (.*)\]$', text, flags=re.M)
    odb = re.search(r'^set ::so::odb "([^"]+)"$', text, flags=re.M)
    spef = re.search(r'^set ::so::spef "([^"]+)"$', text, flags=re.M)
    sdc = re.search(r'^set ::so::sdc \[list (.*)\]$', text, flags=re.M)
    if not libs or not odb or not spef or not sdc:
        fail(f"{base}/sta.tcl: no libraries, database, parasitics or constraints")
    sdc = " ".join(re.findall(r'"([^"]+)"', sdc.group(1)))
    for path in [odb.group(1), spef.group(1)] + sdc.split():
        if not os.path.exists(path):
            fail(f"missing {path}")
    env = dict(os.environ, BUS_LIBS="\n".join(re.findall(r'"([^"]+)"', libs.group(1))), BUS_ODB=odb.group(1),
               BUS_SPEF=spef.group(1), BUS_SDC=sdc, BUS_OUT=out, BUS_PORTS=" ".join(ports))
    log = out + ".log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], env=env,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not os.path.exists(out):
        fail(f"per-edge timing stopped, see {log}")
    slacks = {}
    for number, line in enumerate(open(out), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or fields[1] not in ("setup", "hold") or fields[2] not in EDGES:
            fail(f"{out}:{number}: unparsed line")
        if fields[3] == "none":
            continue
        try:
            slacks[(fields[0], fields[1], fields[2])] = float(fields[3])
        except ValueError:
            fail(f"{out}:{number}: unparsed line")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder with timing/")
    parser.add_argument("--offsets", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--settings", required=True, help="floorplan settings with the pad order")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, metavar="NAME:FOLDER")
    parser.add_argument("--ports", default=r"out_data\[\d+\]|out_valid")
    parser.add_argument("--clock", default="out_clk")
    parser.add_argument("--edges", help="per-edge timing script; the verdict then takes each edge's own slack")
    parser.add_argument("--work", default=".", help="folder for the per-edge timing")
    parser.add_argument("--pushout", help="simultaneous-switching push-out table; setup then pushes the data "
                        "out, hold the clock")
    args = parser.parse_args()

    pads, _, _ = io_bounce.read_pad_ring(args.settings)
    ports = sorted((p["name"] for p in pads if re.fullmatch(args.ports, p["name"])),
                   key=lambda name: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)])
    if not ports:
        fail(f"{args.settings}: no pad matches {args.ports}")
    cells = io_bounce.read_output_cells(args.rtl)
    missing = [name for name in ports + [args.clock] if name not in cells]
    if missing:
        fail(f"{args.rtl}: no pad_out instance for {' '.join(missing)}")
    offsets = read_offsets(args.offsets)
    pushout = read_pushout(args.pushout) if args.pushout else None

    print(f"receiver levels from {args.offsets}; {args.clock} on {cells[args.clock]}")
    if pushout is not None:
        print(f"push-out from {args.pushout}: setup takes the data's push-out at its far level with a clock "
              f"that switches alone, hold the clock's at its latest level with data that switch alone")
    print("slack in ns at 50% from sign-off, then at the receiver: setup takes the data at its far level "
          "and the clock at its earliest level, hold the data at its near level and the clock at its latest")
    print("the edge column is the data edge of the reported path (- where the report lists no path); "
          + ("the verdict column takes each data edge's own slack from timing per edge"
             if args.edges else "the bound takes the worse data edge"))
    print(f"{'mode':6s} {'corner':6s} {'port':12s} {'setup50':>8s} {'edge':>4s} {'rx':>7s} {'verdict':>7s} "
          f"{'hold50':>8s} {'edge':>4s} {'rx':>7s} {'verdict':>7s}")
    worst = {}
    faults = 0
    for mode in args.modes:
        for pair in args.corners:
            if ":" not in pair:
                fail(f"corner '{pair}' is not NAME:FOLDER")
            corner, folder = pair.split(":", 1)
            base = os.path.join(args.signoff, "timing", mode, folder)
            slack = read_slack(os.path.join(base, "sta.tsv"), set(ports))
            reported = {"setup": read_edges(os.path.join(base, "setup.rpt"), args.clock),
                        "hold": read_edges(os.path.join(base, "hold.rpt"), args.clock)}
            edges = None
            if args.edges:
                edges = run_edges(base, ports, args.edges, os.path.join(args.work, f"edges_{mode}_{folder}.tsv"))
            clock = offset(offsets, cells[args.clock], corner, "rise", args.offsets)
            early = min(clock["vil"], clock["vih"])
            late = max(clock["vil"], clock["vih"])
            for port in ports:
                data = {edge: offset(offsets, cells[port], corner, edge, args.offsets) for edge in EDGES}
                # setup: past the far level (VIH rising, VIL falling); hold: still at the near level
                far = {"rise": data["rise"]["vih"], "fall": data["fall"]["vil"]}
                near = {"rise": data["rise"]["vil"], "fall": data["fall"]["vih"]}
                figures = []
                for check in ("setup", "hold"):
                    if (port, check) not in slack:
                        fail(f"{base}/sta.tsv: no output {check} item for {port}")
                    value = slack[(port, check)]
                    edge = reported[check].get(port)
                    if check == "setup":
                        penalties = {e: far[e] - early for e in EDGES}
                        if pushout is not None:
                            levels = {"rise": VIH, "fall": VIL}
                            for e in EDGES:
                                penalties[e] += pushout_at(pushout, corner, cells[port], e, levels[e], args.pushout)
                    else:
                        penalties = {e: late - near[e] for e in EDGES}
                        if pushout is not None:
                            level = VIH if clock["vih"] >= clock["vil"] else VIL
                            for e in EDGES:
                                penalties[e] += pushout_at(pushout, corner, cells[args.clock], "rise", level,
                                                           args.pushout)
                    # sign-off reports only the worse data edge of a port, so without the
                    # per-edge timing the verdict takes that slack with the larger penalty
                    exact = value - penalties[edge] if edge else None
                    bound = value - max(penalties.values())
                    if edges is not None:
                        timed = {e: edges[(port, check, e)] for e in EDGES if (port, check, e) in edges}
                        if not timed:
                            fail(f"per-edge timing has no {check} path to {port} in {mode} at {corner}")
                        if abs(min(timed.values()) - value) > 0.002:
                            fail(f"per-edge timing gives {port} {check} {min(timed.values()):.4f} ns in {mode} "
                                 f"at {corner}, sign-off {value:.4f} ns")
                        bound = min(timed[e] - penalties[e] for e in timed)
                    figures.append((value, edge, exact, bound))
                    key = (mode, corner, check)
                    if key not in worst or bound < worst[key][0]:
                        worst[key] = (bound, port, value)
                    if bound < 0:
                        faults += 1
                line = f"{mode:6s} {corner:6s} {port:12s}"
                for value, edge, exact, bound in figures:
                    line += (f" {value:8.3f} {edge or '-':>4s} {'-' if exact is None else format(exact, '.3f'):>7s}"
                             f" {bound:7.3f}")
                print(line)

    print("\nworst per mode and corner (verdict slack at the receiver, slack at 50%):")
    for (mode, corner, check), (bound, port, value) in sorted(worst.items()):
        state = "pass" if bound >= 0 else "FAIL"
        print(f"  {mode:6s} {corner:6s} {check:5s} {bound:7.3f} ns at {port} ({value:.3f} ns at 50%), {state}")
    if faults:
        print(f"bus receiver: FAIL {faults} negative slacks at the receiver levels")
        return 1
    print("bus receiver: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, io_bounce.CheckError) as error:
        print(f"bus receiver: FAIL {error}")
        sys.exit(1)

#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys


def fail(message):
    print(f"gating slack: FAIL {message}")
    sys.exit(1)


def inputs(base):
    try:
        text = open(os.path.join(base, "sta.tcl")).read()
    except OSError as error:
        fail(f"cannot read {base}/sta.tcl: {error}")
    found = {}
    for key in ("libs", "sdc"):
        match = re.search(r"^set ::so::%s \[list (.*)\]$" % key, text, flags=re.M)
        if not match:
            fail(f"{base}/sta.tcl: no {key}")
        found[key] = re.findall(r'"([^"]+)"', match.group(1))
    for key in ("odb", "spef"):
        match = re.search(r'^set ::so::%s "([^"]+)"$' % key, text, flags=re.M)
        if not match:
            fail(f"{base}/sta.tcl: no {key}")
        found[key] = match.group(1)
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off run folder with timing/")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--script", required=True)
parser.add_argument("--work", required=True)
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
print(f"{'mode':8s} {'corner':18s} {'gates':>5s} {'setup':>8s} {'hold':>8s}  worst setup and hold enable pins")
faults = 0
for mode in args.modes:
    for corner in args.corners:
        base = os.path.join(args.signoff, "timing", mode, corner)
        found = inputs(base)
        out = os.path.join(args.work, f"gating_{mode}_{corner}.tsv")
        env = dict(os.environ, GATING_LIBS="\n".join(found["libs"]), GATING_ODB=found["odb"],
                   GATING_SPEF=found["spef"], GATING_SDC=" ".join(found["sdc"]), GATING_OUT=out)
        with open(out + ".log", "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", args.script], env=env,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        if result.returncode != 0 or not os.path.exists(out):
            fail(f"timing of the gates stopped in {mode} at {corner}, see {out}.log")
        rows = {}
        for number, line in enumerate(open(out), 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "gates" and len(fields) == 2 and fields[1].isdigit():
                rows["gates"] = int(fields[1])
            elif fields[0] in ("setup", "hold") and len(fields) == 3:
                try:
                    rows[fields[0]] = (float(fields[1]), fields[2])
                except ValueError:
                    fail(f"{out}:{number}: unparsed line")
            else:
                fail(f"{out}:{number}: unparsed line")
        if not rows.get("gates") or "setup" not in rows or "hold" not in rows:
            fail(f"{out}: no gate enable pins or no timed path to them")
        setup, hold = rows["setup"], rows["hold"]
        faults += (setup[0] < 0) + (hold[0] < 0)
        print(f"{mode:8s} {corner:18s} {rows['gates']:5d} {setup[0]:8.3f} {hold[0]:8.3f}  {setup[1]}, {hold[1]}")
if faults:
    fail(f"{faults} negative gating slacks")
print("gating slack: pass")

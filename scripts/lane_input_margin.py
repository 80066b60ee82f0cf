#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import io_bounce  # noqa: E402
import io_bounce_spice as spice  # noqa: E402
import io_ring_deck  # noqa: E402
from io_bounce_spice import CORNERS, STOPS, CheckError, fail  # noqa: E402

LANE_CELL = "sg13g2_IOPadIn"
BUS = r"out_data\[\d+\]|out_valid|out_clk"
SUPPLY_SCALES = (0.9, 1.0, 1.1)
SWEEP_STEP = 0.002
RAILS = ("vss", "vdd", "iovss", "iovdd")
PROBES = {
    "gate_low": "v(xlane_low.xleveldown.padres)",
    "gate_high": "v(xlane_high.xleveldown.padres)",
    "p2c_low": "v(p2c_low)",
    "p2c_high": "v(p2c_high)",
    "vss": "v(vss)",
    "vdd": "v(vdd)",
    "iovss": "v(iovss)",
    "ground": "v(ground)",
}


# ngspice runs

def run_deck(folder, name, lines, timeout):
    folder = os.path.join(folder, name)
    os.makedirs(folder, exist_ok=True)
    deck = os.path.join(folder, name + ".sp")
    with open(deck, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return run_file(deck, timeout)


def run_file(deck, timeout):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    spiceinit = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "ngspice", ".spiceinit")
    if not os.path.isfile(spiceinit):
        fail(f"no {spiceinit}")
    if shutil.which("ngspice") is None:
        fail("ngspice is not installed")
    folder = os.path.dirname(os.path.abspath(deck))
    shutil.copy(spiceinit, os.path.join(folder, ".spiceinit"))
    with open(os.path.join(folder, ".spiceinit"), "a") as handle:
        handle.write("\nset num_threads=1\n")
    log = os.path.splitext(deck)[0] + ".log"
    environment = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    try:
        result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=folder, env=environment,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = ""
        for part in (expired.stdout, expired.stderr):
            output += part.decode(errors="replace") if isinstance(part, bytes) else part or ""
        with open(log, "w") as handle:
            handle.write(output)
        trouble = [line.strip() for line in output.splitlines()
                   if any(stop.lower() in line.lower() for stop in STOPS + ("stepping failed",))]
        fail(f"{deck}: no result within {timeout} s" + (f", last trouble '{trouble[-1][:120]}'" if trouble else ""))
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(output)
    return parse_log(deck, output, result.returncode)


def parse_log(deck, output, status):
    lines = output.splitlines()
    for line in lines:
        if any(stop.lower() in line.lower() for stop in STOPS + ("stepping failed",)):
            fail(f"{deck}: run did not converge: {line.strip()[:160]}")
        if re.search(r"\bfailed!|^Error|^ERROR", line.strip()):
            fail(f"{deck}: {line.strip()[:160]}")
    values = {}
    for line in lines:
        match = re.match(r"^\s*(\w+)\s*=\s*(\S+)", line)
        if match:
            try:
                values[match.group(1).lower()] = float(match.group(2))
            except ValueError:
                fail(f"{deck}: unparsed measurement line '{line.strip()[:120]}'")
    expected = [words[2].lower() for words in (line.split() for line in open(deck).read().splitlines())
                if len(words) > 2 and words[0] == "meas"]
    if not expected:
        fail(f"{deck}: no measurement in the deck")
    missing = [name for name in expected if name not in values]
    if missing:
        fail(f"{deck}: no value for {' '.join(missing)}")
    if status != 0:
        fail(f"{deck}: ngspice exit status {status}")
    return values


def run_all(jobs, threads):
    with ThreadPoolExecutor(max_workers=threads) as pool:
        futures = [pool.submit(run_deck, *job) for job in jobs]
        return [future.result() for future in futures]


# trip point of the input's first stage

def sweep_deck(corner, vdd):
    settings = CORNERS[corner]
    vio = settings["iovdd"]
    return header(f"* {LANE_CELL} trip point at {corner}, core supply {vdd:.3f} V", corner) + [
        # sub! is the protection resistor's substrate terminal. Left floating it
        # sends every sweep point to a transient operating point, and the sweep
        # at the slow corner never ends.
        ".global sub!",
        "vsubstrate sub! 0 0",
        f"vvdd vdd 0 {vdd:.4f}",
        f"viovdd iovdd 0 {vio}",
        "vpad pad 0 0",
        f"xlane 0 vdd 0 iovdd p2c pad {LANE_CELL}",
        "cp2c p2c 0 10f",
        "",
        ".control",
        f"dc vpad 0 {vio} {SWEEP_STEP}",
        f"meas dc trip_rise when v(p2c)={vdd / 2:.4f} rise=1",
        f"meas dc stage_rise when v(xlane.xleveldown.padres_n)={vdd / 2:.4f} fall=1",
        f"dc vpad {vio} 0 -{SWEEP_STEP}",
        f"meas dc trip_fall when v(p2c)={vdd / 2:.4f} fall=1",
        ".endc",
        ".end",
    ]


def header(title, corner):
    settings = CORNERS[corner]
    return [
        title,
        f".lib cornerMOShv.lib {settings['mos']}",
        f".lib cornerMOSlv.lib {settings['mos']}",
        f".lib cornerRES.lib {settings['res']}",
        f".lib cornerDIO.lib {settings['dio']}",
        ".include sg13g2_io.spi",
        f".temp {settings['temp']}",
        "",
    ]


def trip_points(out, threads, timeout):
    jobs = []
    keys = []
    for corner, settings in CORNERS.items():
        for scale in SUPPLY_SCALES:
            vdd = settings["vdd"] * scale
            keys.append((corner, vdd))
            jobs.append((os.path.join(out, "trip"), f"trip_{corner}_{scale:g}".replace(".", "p"),
                         sweep_deck(corner, vdd), timeout))
    results = run_all(jobs, threads)

    rows = {}
    for (corner, vdd), values in zip(keys, results):
        rows.setdefault(corner, []).append((vdd, values["trip_rise"], values["trip_fall"], values["stage_rise"]))
    fits = {}
    for corner in rows:
        supplies = np.array([row[0] for row in rows[corner]])
        trips = np.array([0.5 * (row[1] + row[2]) for row in rows[corner]])
        slope, offset = np.polyfit(supplies, trips, 1)
        residual = np.max(np.abs(offset + slope * supplies - trips))
        if residual > 0.005:
            fail(f"trip point at {corner} is not linear in the core supply ({1000 * residual:.1f} mV off the fit)")
        fits[corner] = (offset, slope)

    print(f"{LANE_CELL} trip point from DC sweeps of the pad up and down, in V against core VSS; "
          "stage 1 is the first inverter's output at VDD/2 on the rising sweep")
    print(f"{'corner':6s} {'VDD':>6s} {'rising':>7s} {'falling':>7s} {'hyst mV':>7s} {'stage 1':>7s}")
    for corner in rows:
        for vdd, rise, fall, stage in rows[corner]:
            hysteresis = round(1000 * (rise - fall), 1) + 0.0
            print(f"{corner:6s} {vdd:6.3f} {rise:7.4f} {fall:7.4f} {hysteresis:7.1f} {stage:7.4f}")
        offset, slope = fits[corner]
        print(f"{corner:6s} trip {offset:.4f} + {slope:.4f} x (VDD - VSS) V, "
              f"{offset + slope * CORNERS[corner]['vdd']:.4f} V at {CORNERS[corner]['vdd']:g} V")
    return fits


# lane inputs beside the switching bus

def path(name, far, die, inductance, damping, series):
    middle = f"{name}_package"
    return [f"l{name} {far} {middle} {inductance:g}n",
            f"r{name}_damping {far} {middle} {damping:g}",
            f"r{name} {middle} {die} {series:g}"]


def instances(name, cell, rails, signals, count, copies):
    if not copies:
        return [f"x{name}{index if count > 1 else ''} {' '.join(rails)} {' '.join(signals)} {cell}"
                for index in range(count)]
    # identical cells on the same rails and input draw the same currents, so one
    # cell is simulated and each supply pin current is repeated count - 1 times
    lines = []
    pins = []
    for pin, rail in zip(RAILS, rails):
        lines += [f"vsense_{name}_{pin} {rail} {name}_{pin} 0",
                  f"fcopy_{name}_{pin} {rail} 0 vsense_{name}_{pin} {count - 1}"]
        pins.append(f"{name}_{pin}")
    lines.append(f"x{name} {' '.join(pins)} {' '.join(signals)} {cell}")
    return lines


def margin_deck(corner, shared, ring, options):
    settings = CORNERS[corner]
    vio = settings["iovdd"]
    vdd = settings["vdd"]
    wire = options.inductance
    damping = options.damping
    series = options.series
    worst, rest, pairs, core = ring["worst"], ring["rest"], ring["pairs"], ring["core"]
    if shared is None:
        title = f"{len(worst)} outputs of the worst supply pair switch, {corner}, grounds apart"
    else:
        title = f"{len(worst) + len(rest)} bus outputs switch, {corner}, grounds joined with {shared:g} nH shared"
    lines = header(f"* lane inputs while {title}", corner)
    lines += [
        f"vboard_iovdd board_iovdd 0 {vio}",
        f"vboard_vdd board_vdd 0 {vdd}",
        "",
        "* worst supply pair",
    ]
    lines += path("iovss_worst", "ground", "iovss", wire, damping, series)
    lines += path("iovdd_worst", "board_iovdd", "iovdd", wire, damping, series)
    lines += ["", f"* core supply, {core} VDD and {core} VSS pads in parallel"]
    lines += path("vss", "ground", "vss", wire / core, damping / core, series / core)
    lines += path("vdd", "board_vdd", "vdd", wire / core, damping / core, series / core)
    lines.append("")
    if shared is None:
        lines += ["* every ground path ends on the board", "vground ground 0 0"]
    else:
        lines += ["* package plane joining IOVSS and VSS"]
        lines += path("shared", "0", "ground", shared, damping, series)
        lines += ["", f"* the other {pairs} supply pairs of the bus in parallel"]
        lines += path("iovss_rest", "ground", "iovss_rest", wire / pairs, damping / pairs, series / pairs)
        lines += path("iovdd_rest", "board_iovdd", "iovdd_rest", wire / pairs, damping / pairs, series / pairs)

    lines += [
        "",
        "* core decap and idle load",
        f"cdecap vdd decap_esr {options.decap:g}n",
        f"rdecap_esr decap_esr vss {options.decap_esr:g}",
        f"rcore_load vdd vss {options.core_load:g}",
        "",
        "* supply cells, with every cell that joins IOVSS to the core rails on the worst pair",
        ".global sub!",
        "vsubstrate sub! iovss 0",
    ]
    lines += instances("iovdd_worst", "sg13g2_IOPadIOVdd", RAILS, [], 1, False)
    lines += instances("iovss_worst", "sg13g2_IOPadIOVss", RAILS, [], 1, False)
    lines += instances("vdd_pad", "sg13g2_IOPadVdd", RAILS, [], core, True)
    lines += instances("vss_pad", "sg13g2_IOPadVss", RAILS, [], core, False)
    rest_rails = ("vss", "vdd", "iovss_rest", "iovdd_rest")
    if shared is not None:
        lines += instances("iovdd_rest", "sg13g2_IOPadIOVdd", rest_rails, [], pairs, True)
        lines += instances("iovss_rest", "sg13g2_IOPadIOVss", rest_rails, [], pairs, False)

    lines += ["", "* switching outputs", f"vin c2p vss {spice.input_ramp(vdd, options.input_slew, 1, 16)}"]
    for name, cell in worst.items():
        node = spice.spice_name(name)
        lines += [f"x{node} {' '.join(RAILS)} c2p pad_{node} {cell}", f"c{node} pad_{node} 0 {options.load:g}p"]
    if shared is not None:
        for cell in sorted(set(rest.values())):
            names = [name for name in rest if rest[name] == cell]
            node = spice.spice_name(names[0])
            lines += instances(node, cell, rest_rails, ["c2p", f"pad_{node}"], len(names), len(names) > 1)
            lines.append(f"c{node} pad_{node} 0 {options.load:g}p")

    if options.quiet_outputs:
        quiet = max(sorted(set(worst.values())), key=list(worst.values()).count)
        lines += ["", "* quiet outputs on the worst pair",
                  f"xquiet_low {' '.join(RAILS)} vss pad_quiet_low {quiet}",
                  f"cquiet_low pad_quiet_low 0 {options.load:g}p",
                  f"xquiet_high {' '.join(RAILS)} vdd pad_quiet_high {quiet}",
                  f"cquiet_high pad_quiet_high 0 {options.load:g}p"]

    lines += ["", "* lane inputs held by a board driver through their bond wires"]
    for level, value in (("low", options.low), ("high", options.high)):
        lines.append(f"vdriver_{level} driver_{level} 0 {value:g}")
        lines += path(f"lane_{level}", f"driver_{level}", f"pad_{level}", wire, damping, series)
        lines += [f"xlane_{level} vss vdd iovss iovdd p2c_{level} pad_{level} {LANE_CELL}",
                  f"cp2c_{level} p2c_{level} vss 10f"]

    lines += [
        "",
        # 1 Tohm from every node to ground lets the first time point converge at
        # the fast corner, where the diodes between IOVSS and VSS sit at zero bias
        ".option method=gear reltol=1e-3 abstol=1e-12 vntol=1e-6 chgtol=1e-15 rshunt=1e12",
        ".control",
        "altermod darea nbv=1.009",
        f"tran 2p {options.stop:g}n 0 {options.step:g}p",
        f"meas tran iovss_max max v(iovss) from=0 to={options.stop:g}n",
        f"meas tran ground_min min v(ground) from=0 to={options.stop:g}n",
        f"meas tran ground_max max v(ground) from=0 to={options.stop:g}n",
    ]
    if options.quiet_outputs:
        lines += [f"meas tran quiet_low_max max v(pad_quiet_low) from=0 to={options.stop:g}n",
                  f"meas tran quiet_high_min min v(pad_quiet_high) from=0 to={options.stop:g}n"]
    lines += [
        "set wr_singlescale",
        "set wr_vecnames",
        "option numdgt=7",
        "wrdata waves.txt " + " ".join(PROBES.values()),
        ".endc",
        ".end",
    ]
    return lines


def read_waves(path, stop):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    lines = [line for line in lines if line.strip() and not line.startswith("#")]
    if not lines:
        fail(f"{path}: no waveform")
    names = lines[0].split()
    expected = ["time"] + list(PROBES.values())
    if names != expected:
        fail(f"{path}: columns {' '.join(names)}, expected {' '.join(expected)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        try:
            row = [float(word) for word in line.split()]
        except ValueError:
            row = []
        if len(row) != len(names) or not all(np.isfinite(row)):
            fail(f"{path}:{number}: unparsed waveform line '{line.strip()[:100]}'")
        rows.append(row)
    data = np.array(rows)
    if len(data) < 2 or data[-1, 0] < stop * 1e-9 * (1 - 1e-6):
        fail(f"{path}: waveform ends at {1e9 * data[-1, 0]:.3f} ns, before {stop:g} ns")
    return {name: data[:, index + 1] for index, name in enumerate(PROBES)} | {"time": data[:, 0]}


def margins(waves, trip):
    offset, slope = trip
    core = waves["vdd"] - waves["vss"]
    threshold = offset + slope * core
    low = threshold - (waves["gate_low"] - waves["vss"])
    high = (waves["gate_high"] - waves["vss"]) - threshold
    # a glitch is a crossing of half the local core supply at p2c
    glitch_low = np.max(waves["p2c_low"] - waves["vss"] - 0.5 * core)
    glitch_high = np.min(waves["p2c_high"] - waves["vss"] - 0.5 * core)
    return {
        "low": float(np.min(low)),
        "low_at": float(1e9 * waves["time"][np.argmin(low)]),
        "low_static": float(low[0]),
        "high": float(np.min(high)),
        "high_at": float(1e9 * waves["time"][np.argmin(high)]),
        "high_static": float(high[0]),
        "glitch": bool(glitch_low > 0 or glitch_high < 0),
        "p2c_low": float(glitch_low),
        "p2c_high": float(glitch_high),
        "vss_min": float(np.min(waves["vss"])),
        "vss_max": float(np.max(waves["vss"])),
    }


def read_ring(settings, rtl):
    groups = spice.worst_group(settings, rtl, {})
    pad, worst = groups["IOVSS"]
    cells = io_bounce.read_output_cells(rtl)
    rest = {name: cell for name, cell in cells.items() if re.fullmatch(BUS, name) and name not in worst}
    pads, _, _ = io_bounce.read_pad_ring(settings)
    east = [p["name"] for p in pads if p["side"] == "east"]
    names = [p["name"] for p in pads]
    pairs = min(east.count("IOVSS"), east.count("IOVDD")) - 1
    core = min(names.count("VDD"), names.count("VSS"))
    if pairs < 1 or core < 1 or not rest:
        fail(f"{settings}: {pairs + 1} east supply pairs, {core} core pairs, "
             f"{len(rest)} bus outputs off the worst pair")
    return {"pad": pad, "worst": worst, "rest": rest, "pairs": pairs, "core": core}


def ring_probes(layout, args):
    # the two lane inputs nearest the bus along the ring, one held low and one high
    levels = io_ring_deck.input_levels(layout)
    worst, _, _ = io_ring_deck.worst_pair(layout)
    lanes = [p for p in layout["pads"] if re.fullmatch(io_ring_deck.LANE, p["port"])]
    if not lanes:
        fail("no lane input in the layout")
    die = layout["die"]
    target = io_ring_deck.ring_position(worst["side"], worst["along"], die, 0.0)
    length = 4 * die

    def distance(pad):
        offset = (io_ring_deck.ring_position(pad["side"], pad["along"], die, 0.0) - target) % length
        return min(offset, length - offset)

    chosen = {}
    for level, port in (("low", args.lane_low), ("high", args.lane_high)):
        candidates = [p for p in lanes if levels[p["port"]] == level and (port is None or p["port"] == port)]
        if not candidates:
            fail(f"no lane input held {level}" + (f" named {port}" if port else ""))
        chosen[level] = min(candidates, key=distance)
    low, high = chosen["low"], chosen["high"]
    return {"names": {low["port"]: "lane_low", high["port"]: "lane_high"},
            "aliases": {"p2c_low": "p2c_lane_low", "p2c_high": "p2c_lane_high", "vss": f"vss_{low['label']}",
                        "vdd": f"vdd_{low['label']}", "iovss": f"iovss_{low['label']}"}}, low, high


def ring_margin(args):
    layout, masters, sheet = io_ring_deck.load(args)
    for line in io_ring_deck.describe(layout, masters, sheet):
        print(line)
    probes, low, high = ring_probes(layout, args)
    quiet, quiet_cell = io_ring_deck.quiet_position(layout, args.quiet_at)
    probes.update(quiet=quiet, quiet_cell=quiet_cell)
    print(f"lane inputs probed: {low['port']} ({low['label']}) held low, {high['port']} ({high['label']}) held high; "
          f"local rails of {low['label']}; quiet outputs on the rails of {quiet['port']} ({quiet['label']})")
    fits = trip_points(args.out, args.threads, args.timeout)

    cases = [("apart", None)] + [(f"joined:{shared:g}", shared) for shared in args.shared]
    unknown = set(args.require) - {key for key, _ in cases}
    if unknown:
        fail(f"required case {' '.join(sorted(unknown))} is not among the runs")
    jobs = []
    keys = []
    for corner in CORNERS:
        for key, shared in cases:
            options = argparse.Namespace(**vars(args))
            options.shared = shared
            options.rise_at, options.fall_at = 1.0, 16.0
            lines, _ = io_ring_deck.ring_deck(layout, masters, corner, options, probes)
            measures = [f"iovss_max max v(iovss) from=0 to={args.stop:g}n",
                        f"ground_min min v(ground) from=0 to={args.stop:g}n",
                        f"ground_max max v(ground) from=0 to={args.stop:g}n",
                        f"quiet_low_max max v(pad_quiet_low) from=0 to={args.stop:g}n",
                        f"quiet_high_min min v(pad_quiet_high) from=0 to={args.stop:g}n"]
            waves = ["set wr_singlescale", "set wr_vecnames", "option numdgt=7",
                     "wrdata waves.txt " + " ".join(PROBES.values())]
            lines += io_ring_deck.control(measures, args.stop, "2p", f"{args.step:g}p", waves)
            name = f"ring_{args.variant}_{corner}_{key}".replace(":", "_").replace(".", "p")
            keys.append((corner, key, shared, name))
            jobs.append((os.path.join(args.out, "margin"), name, lines, args.timeout))
    results = run_all(jobs, args.threads)
    return report(args, fits, keys, results, True)


def margin(args):
    if args.layout:
        return ring_margin(args)
    if not (args.settings and args.rtl):
        fail("the lumped deck needs --settings and --rtl, or give --layout")
    ring = read_ring(args.settings, args.rtl)
    print(f"worst supply pair: IOVSS {ring['pad']['side']} {ring['pad']['order']} with "
          + ", ".join(f"{name} {cell}" for name, cell in ring["worst"].items()))
    print(f"other bus outputs: {len(ring['rest'])} on {ring['pairs']} supply pairs; core pads: {ring['core']} "
          f"VDD and {ring['core']} VSS")
    fits = trip_points(args.out, args.threads, args.timeout)

    cases = [("apart", None)] + [(f"joined:{shared:g}", shared) for shared in args.shared]
    unknown = set(args.require) - {key for key, _ in cases}
    if unknown:
        fail(f"required case {' '.join(sorted(unknown))} is not among the runs")
    jobs = []
    keys = []
    for corner in CORNERS:
        for key, shared in cases:
            name = f"lane_{corner}_{key}".replace(":", "_").replace(".", "p")
            keys.append((corner, key, shared, name))
            jobs.append((os.path.join(args.out, "margin"), name, margin_deck(corner, shared, ring, args), args.timeout))
    results = run_all(jobs, args.threads)
    return report(args, fits, keys, results, args.quiet_outputs)


def report(args, fits, keys, results, quiet_outputs):
    print(f"\nlane input held at {args.low:g} V and {args.high:g} V through {args.inductance:g} nH while the bus "
          f"switches; each supply path {args.inductance:g} nH per pad, {args.series:g} ohm in series, "
          f"{args.damping:g} ohm beside; "
          f"margins in V at the first stage's gate against the trip point on the local core supply")
    print(f"{'corner':6s} {'grounds':14s} {'low':>6s} {'at ns':>6s} {'static':>6s} {'high':>6s} {'at ns':>6s} "
          f"{'VSS min':>7s} {'VSS max':>7s} {'IOVSS':>6s} {'plane':>13s}  p2c     "
          + ("quiet lo/hi  " if quiet_outputs else "") + "verdict")
    failures = 0
    for (corner, key, shared, name), values in zip(keys, results):
        figures = margins(read_waves(os.path.join(args.out, "margin", name, "waves.txt"), args.stop), fits[corner])
        label = "apart" if shared is None else f"joined {shared:g} nH"
        below = figures["glitch"] or min(figures["low"], figures["high"]) < args.floor
        if key in args.require:
            state = "FAIL" if below else "pass"
            failures += below
        else:
            state = "below floor, not required" if below else "not required"
        plane = "" if shared is None else f"{values['ground_min']:+.3f}/{values['ground_max']:+.3f}"
        quiet = ""
        if quiet_outputs:
            quiet = f"{values['quiet_low_max']:.3f}/{CORNERS[corner]['iovdd'] - values['quiet_high_min']:.3f}  "
        print(f"{corner:6s} {label:14s} {figures['low']:6.3f} {figures['low_at']:6.2f} {figures['low_static']:6.3f} "
              f"{figures['high']:6.3f} {figures['high_at']:6.2f} {figures['vss_min']:+7.3f} {figures['vss_max']:+7.3f} "
              f"{values['iovss_max']:6.3f} {plane:>13s}  {'glitch' if figures['glitch'] else 'steady'}  {quiet}{state}")
    print(f"\nfloor {args.floor:g} V on both margins of the required cases: {' '.join(args.require)}")
    if failures:
        print(f"lane input margin: FAIL {failures} required cases below the floor or with a glitch")
        return 1
    print("lane input margin: pass")
    return 0


def judge(args):
    figures = margins(read_waves(args.waves, args.stop), args.trip)
    print(f"low {figures['low']:.3f} V at {figures['low_at']:.2f} ns, high {figures['high']:.3f} V at "
          f"{figures['high_at']:.2f} ns, {'glitch' if figures['glitch'] else 'steady'}")
    if figures["glitch"] or min(figures["low"], figures["high"]) < args.floor:
        print(f"lane input margin: FAIL below the floor of {args.floor:g} V or a glitch")
        return 1
    print("lane input margin: pass")
    return 0


def check_deck(args):
    name = os.path.splitext(os.path.basename(args.deck))[0]
    try:
        lines = open(args.deck).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.deck}: {error}")
    values = run_deck(args.out, name, lines, args.timeout)
    for key, value in sorted(values.items()):
        print(f"{key} = {value:g}")
    print("lane input margin: pass")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    margin_parser = commands.add_parser("margin")
    margin_parser.add_argument("--out", required=True)
    margin_parser.add_argument("--settings")
    margin_parser.add_argument("--rtl")
    margin_parser.add_argument("--shared", type=float, nargs="*", default=[0.5, 1.0], help="nH, joined cases")
    margin_parser.add_argument("--require", nargs="+", default=["apart"], help="apart or joined:NH")
    margin_parser.add_argument("--inductance", type=float, default=3.0, help="nH per bond wire")
    margin_parser.add_argument("--damping", type=float, default=50.0, help="ohm beside each inductance")
    margin_parser.add_argument("--series", type=float, default=0.1, help="ohm per path")
    margin_parser.add_argument("--decap", type=float, default=2.1, help="nF between VDD and VSS")
    margin_parser.add_argument("--decap-esr", type=float, default=0.05, help="ohm")
    margin_parser.add_argument("--core-load", type=float, default=83.0, help="ohm between VDD and VSS")
    margin_parser.add_argument("--low", type=float, default=0.4, help="V, driver's VOL")
    margin_parser.add_argument("--high", type=float, default=2.4, help="V, driver's VOH")
    margin_parser.add_argument("--load", type=float, default=10.0, help="pF")
    margin_parser.add_argument("--input-slew", type=float, default=0.4, help="ns, 10-90%% at c2p")
    margin_parser.add_argument("--step", type=float, default=10.0, help="ps, largest time step")
    margin_parser.add_argument("--quiet-outputs", action="store_true",
                               help="a quiet low and high output on the worst pair")
    margin_parser.add_argument("--threads", type=int, default=4)
    margin_parser.add_argument("--lane-low", help="lane input probed low, ring deck only")
    margin_parser.add_argument("--lane-high", help="lane input probed high, ring deck only")
    margin_parser.add_argument("--quiet-at", help="bus output whose rails the quiet outputs share, ring deck only")
    margin_parser.add_argument("--drive", nargs="*", default=[], metavar="PORT=MA")
    io_ring_deck.deck_options(margin_parser)

    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("waves")
    judge_parser.add_argument("--trip", type=float, nargs=2, required=True, metavar=("OFFSET", "SLOPE"))

    deck_parser = commands.add_parser("deck")
    deck_parser.add_argument("deck")
    deck_parser.add_argument("--out", required=True)

    for sub in (margin_parser, judge_parser):
        sub.add_argument("--floor", type=float, default=0.1, help="V")
        sub.add_argument("--stop", type=float, default=40.0, help="ns")
    for sub in (margin_parser, deck_parser):
        sub.add_argument("--timeout", type=int, default=900, help="s per run")
    args = parser.parse_args()
    return {"margin": margin, "judge": judge, "deck": check_deck}[args.command](args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, io_bounce.CheckError) as error:
        print(f"lane input margin: FAIL {error}")
        sys.exit(1)

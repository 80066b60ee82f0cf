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

# the ring deck imports this module by name, so it must find this copy
sys.modules.setdefault("io_bounce_spice", sys.modules[__name__])

CORNERS = {
    "slow": {"mos": "mos_ss", "res": "res_wcs", "dio": "dio_ss", "temp": 125, "vdd": 1.08, "iovdd": 3.0,
             "liberty": "sg13g2_io_slow_1p08V_3p0V_125C"},
    "typ": {"mos": "mos_tt", "res": "res_typ", "dio": "dio_tt", "temp": 25, "vdd": 1.2, "iovdd": 3.3,
            "liberty": "sg13g2_io_typ_1p2V_3p3V_25C"},
    "fast": {"mos": "mos_ff", "res": "res_bcs", "dio": "dio_ff", "temp": -40, "vdd": 1.32, "iovdd": 3.6,
             "liberty": "sg13g2_io_fast_1p32V_3p6V_m40C"},
}
CELLS = {16: "sg13g2_IOPadOut16mA", 30: "sg13g2_IOPadOut30mA"}
RECEIVER_LOW = 0.8
RECEIVER_HIGH = 2.0
STOPS = ("Timestep too small", "simulation(s) aborted", "doAnalyses", "singular matrix",
         "Gmin stepping failed", "source stepping failed", "no simulations run")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# deck parts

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
        f"vvdd vdd 0 {settings['vdd']}",
    ]


def input_ramp(vdd, slew, rise_at, fall_at):
    ramp = slew / 0.8
    return (f"pwl(0 0 {rise_at}n 0 {rise_at + ramp:.4f}n {vdd} {fall_at}n {vdd} "
            f"{fall_at + ramp:.4f}n 0)")


def control(measures, stop, step, maximum):
    # the kit's darea diode (clamp gate and ESD diodes) has a soft breakdown and a
    # 0.7 us transit time, and its charge steps where the bias crosses zero, which
    # stopped every run with "Timestep too small" whatever the method, tolerances
    # or step. nbv set to the model's n keeps the breakdown at 11.64 V but makes it
    # hard, which moves the reverse current at 3.6 V by well under 1 uA per diode.
    lines = [
        ".option method=gear reltol=1e-3 abstol=1e-12 vntol=1e-6 chgtol=1e-15",
        ".control",
        "altermod darea nbv=1.009",
        f"tran {step} {stop}n 0 {maximum}",
    ]
    lines += [f"meas tran {line}" for line in measures]
    lines += [".endc", ".end"]
    return lines


def edge_deck(corner, cell, slew, load):
    settings = CORNERS[corner]
    vio = settings["iovdd"]
    measures = ["c2p_rise when v(c2p)={0} rise=1".format(settings["vdd"] / 2),
                "c2p_fall when v(c2p)={0} fall=1".format(settings["vdd"] / 2)]
    for edge in ("rise", "fall"):
        for name, level in (("p10", 0.1 * vio), ("p50", 0.5 * vio), ("p90", 0.9 * vio),
                            ("vil", RECEIVER_LOW), ("vih", RECEIVER_HIGH)):
            measures.append(f"{name}_{edge} when v(pad)={level:g} {edge}=1")
    lines = header(f"* {cell} into {load:g} pF at {corner}, edges and receiver crossings", corner)
    lines += [
        f"viovdd iovdd 0 {vio}",
        f"vin c2p 0 {input_ramp(settings['vdd'], slew, 1, 21)}",
        f"xpad 0 vdd 0 iovdd c2p pad {cell}",
        f"cload pad 0 {load:g}p",
        "",
    ]
    return lines + control(measures, 40, "5p", "5p")


def bounce_deck(corner, cells, inductance, load, slew, damping, series, extra_capacitance):
    settings = CORNERS[corner]
    vio = settings["iovdd"]
    vdd = settings["vdd"]
    outputs = list(cells)
    # the quiet outputs take the group's most common cell, which is the data's
    quiet = max(sorted(set(cells.values())), key=list(cells.values()).count)
    lines = header(f"* {len(outputs)} outputs of one supply pair at {corner}, {inductance:g} nH per supply path", corner)
    lines += [
        f"vboard board_iovdd 0 {vio}",
        "",
        "* supply paths with their damping",
        f"lvdd board_iovdd iovdd_package {inductance:g}n",
        f"rvdd_damping board_iovdd iovdd_package {damping:g}",
        f"rvdd iovdd_package iovdd {series:g}",
        f"lvss iovss_package 0 {inductance:g}n",
        f"rvss_damping iovss_package 0 {damping:g}",
        f"rvss iovss iovss_package {series:g}",
        "",
        "* on-die supply cells, with the substrate of the clamp's resistor on IOVSS",
        ".global sub!",
        "vsubstrate sub! iovss 0",
        "xiovdd 0 vdd iovss iovdd sg13g2_IOPadIOVdd",
        "xiovss 0 vdd iovss iovdd sg13g2_IOPadIOVss",
    ]
    if extra_capacitance > 0:
        lines.append(f"cdie iovdd iovss {extra_capacitance:g}p")
    lines += ["", "* switching outputs", f"vin c2p 0 {input_ramp(vdd, slew, 1, 16)}"]
    for name in outputs:
        node = spice_name(name)
        lines += [f"x{node} 0 vdd iovss iovdd c2p pad_{node} {cells[name]}", f"c{node} pad_{node} 0 {load:g}p"]
    lines += [
        "",
        "* quiet outputs",
        f"xquiet_low 0 vdd iovss iovdd 0 pad_quiet_low {quiet}",
        f"cquiet_low pad_quiet_low 0 {load:g}p",
        f"xquiet_high 0 vdd iovss iovdd vdd pad_quiet_high {quiet}",
        f"cquiet_high pad_quiet_high 0 {load:g}p",
        "",
    ]
    first = spice_name(outputs[0])
    measures = [
        "iovss_rise_max max v(iovss) from=1n to=16n",
        "iovss_fall_max max v(iovss) from=16n to=31n",
        "iovdd_rise_min min v(iovdd) from=1n to=16n",
        "iovdd_fall_min min v(iovdd) from=16n to=31n",
        "quiet_low_max max v(pad_quiet_low) from=1n to=31n",
        "quiet_high_min min v(pad_quiet_high) from=1n to=31n",
        f"out_rise when v(pad_{first})={0.5 * vio:g} rise=1",
        f"out_fall when v(pad_{first})={0.5 * vio:g} fall=1",
        f"out_vil_rise when v(pad_{first})={RECEIVER_LOW:g} rise=1",
        f"out_vih_rise when v(pad_{first})={RECEIVER_HIGH:g} rise=1",
        f"out_vil_fall when v(pad_{first})={RECEIVER_LOW:g} fall=1",
        f"out_vih_fall when v(pad_{first})={RECEIVER_HIGH:g} fall=1",
    ]
    return lines + control(measures, 31, "2p", "10p")


def spice_name(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


# ngspice runs

def run_deck(folder, name, lines, timeout):
    # every run gets its own folder and .spiceinit, since runs go side by side
    folder = os.path.join(folder, name)
    os.makedirs(folder, exist_ok=True)
    deck = os.path.join(folder, name + ".sp")
    with open(deck, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return run_ngspice(deck, timeout)


def run_ngspice(deck, timeout):
    folder = os.path.dirname(os.path.abspath(deck))
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    spiceinit = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "ngspice", ".spiceinit")
    if not os.path.isfile(spiceinit):
        fail(f"no {spiceinit}")
    if shutil.which("ngspice") is None:
        fail("ngspice is not installed")
    shutil.copy(spiceinit, os.path.join(folder, ".spiceinit"))
    # one thread per run, so that parallel runs keep to their share of the cores
    with open(os.path.join(folder, ".spiceinit"), "a") as handle:
        handle.write("\nset num_threads=1\n")
    log = os.path.splitext(deck)[0] + ".log"
    environment = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    try:
        result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=folder, env=environment,
                                capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        with open(log, "w") as handle:
            handle.write(output)
        fail(f"{deck}: no result within {timeout} s")
    with open(log, "w") as handle:
        handle.write(output)
    return parse_log(deck, output, status)


def expected_measures(deck):
    names = []
    for line in open(deck).read().splitlines():
        words = line.split()
        if len(words) > 2 and words[0] == "meas" and words[1] == "tran":
            names.append(words[2].lower())
    if not names:
        fail(f"{deck}: no measurement in the deck")
    return names


def parse_log(deck, output, status):
    for line in output.splitlines():
        for stop in STOPS:
            if stop in line:
                fail(f"{deck}: run did not converge: {line.strip()[:160]}")
    values = {}
    for line in output.splitlines():
        match = re.match(r"^\s*(\w+)\s*=\s*([-+0-9.eE]+)(\s|$)", line)
        if match:
            try:
                values[match.group(1).lower()] = float(match.group(2))
            except ValueError:
                fail(f"{deck}: unparsed measurement line '{line.strip()[:120]}'")
        elif re.search(r"\bfailed!|^Error", line.strip()):
            fail(f"{deck}: {line.strip()[:160]}")
    missing = [name for name in expected_measures(deck) if name not in values]
    if missing:
        fail(f"{deck}: no value for {' '.join(missing)}")
    if status != 0:
        fail(f"{deck}: ngspice exit status {status}")
    return values


def run_all(jobs, threads):
    with ThreadPoolExecutor(max_workers=threads) as pool:
        futures = [pool.submit(run_deck, *job) for job in jobs]
        return [future.result() for future in futures]


# edges at the receiver thresholds

def edges(args):
    jobs = []
    keys = []
    for corner in CORNERS:
        for drive in args.drive:
            cell = CELLS[drive]
            keys.append((corner, cell))
            jobs.append((os.path.join(args.out, "edges"), f"{cell}_{corner}",
                         edge_deck(corner, cell, args.input_slew, args.load), args.timeout))
    results = run_all(jobs, args.threads)

    rows = []
    for (corner, cell), values in zip(keys, results):
        for edge in ("rise", "fall"):
            start = values[f"c2p_{edge}"]
            delay = {name: 1e9 * (values[f"{name}_{edge}"] - start) for name in ("p10", "p50", "p90", "vil", "vih")}
            order = [delay["p10"], delay["p50"], delay["p90"]]
            if order != sorted(order, reverse=edge == "fall"):
                fail(f"{cell} at {corner}: {edge} crossings out of order")
            transition = abs(delay["p90"] - delay["p10"])
            rows.append((cell, corner, edge, delay["p50"], delay["vil"], delay["vih"], transition))

    with open(args.table, "w") as handle:
        handle.write(f"# generated by scripts/io_bounce_spice.py edges (make bus-pad-crossings): ngspice "
                     f"{ngspice_version()} on the kit's sg13g2_io netlist, {args.load:g} pF, {args.input_slew:g} ns "
                     f"10-90% ramp at c2p, receiver levels {RECEIVER_LOW:g} and {RECEIVER_HIGH:g} V\n")
        handle.write("# delays in ns from c2p at 50% of VDD to the pad at 50% of IOVDD, at VIL and at VIH, "
                     "and the transition from 10 to 90% of IOVDD\n")
        handle.write("cell\tcorner\tedge\tdelay_50\tdelay_vil\tdelay_vih\ttransition\n")
        for row in rows:
            handle.write("\t".join(row[:3]) + "\t" + "\t".join(f"{value:.4f}" for value in row[3:]) + "\n")

    print(f"{'cell':20s} {'corner':6s} {'edge':4s} {'d50':>7s} {'dVIL':>7s} {'dVIH':>7s} {'VIL-50':>7s} "
          f"{'VIH-50':>7s} {'10-90':>7s}")
    for cell, corner, edge, d50, dvil, dvih, transition in rows:
        print(f"{cell:20s} {corner:6s} {edge:4s} {d50:7.3f} {dvil:7.3f} {dvih:7.3f} {dvil - d50:7.3f} "
              f"{dvih - d50:7.3f} {transition:7.3f}")
    print(f"io bounce spice: edges written to {args.table}")
    return 0


def ngspice_version():
    try:
        text = subprocess.run(["ngspice", "-v"], capture_output=True, text=True, timeout=30).stdout
    except (OSError, subprocess.TimeoutExpired):
        fail("ngspice does not start")
    match = re.search(r"ngspice-(\S+)", text)
    if not match:
        fail("no ngspice version")
    return match.group(1)


# bounce of the worst supply pad's group

def worst_group(settings, rtl, overrides):
    pads, die, outer = io_bounce.read_pad_ring(settings)
    names = [p["name"] for p in pads]
    switching = [i for i, n in enumerate(names) if re.fullmatch(r"out_data\[\d+\]|out_valid|out_clk", n)]
    cells = io_bounce.read_output_cells(rtl)
    for name, drive in overrides.items():
        if name not in cells:
            fail(f"{rtl}: no pad_out instance for {name}")
        cells[name] = CELLS[drive]
    groups = {}
    for net, supply in (("iovss", "IOVSS"), ("iovdd", "IOVDD")):
        coordinates, length = io_bounce.ring_coordinates(pads, die, outer + (47.0 if net == "iovss" else 92.5))
        supplies = [i for i, n in enumerate(names) if n == supply]
        share = io_bounce.nearest_share(coordinates, length, switching, supplies)
        count = share.sum(axis=0)
        k = int(np.argmax(count))
        members = {names[switching[o]]: cells[names[switching[o]]] for o in range(len(switching)) if share[o, k] > 0}
        if abs(count[k] - len(members)) > 1e-6:
            fail(f"{supply} {pads[supplies[k]]['side']} {pads[supplies[k]]['order']} shares an output "
                 f"with another pad ({count[k]:.1f} outputs)")
        groups[supply] = (pads[supplies[k]], members)
    return groups


def parse_overrides(texts):
    overrides = {}
    for text in texts:
        match = re.fullmatch(r"(\S+)=(\d+)", text)
        if not match or int(match.group(2)) not in CELLS:
            fail(f"unparsed drive '{text}', expected PORT=16 or PORT=30")
        overrides[match.group(1)] = int(match.group(2))
    return overrides


def ring_cases(args):
    cases = [("fast", value, args.damping, 0.0) for value in args.inductance]
    cases += [(corner, args.reference, args.damping, 0.0) for corner in ("slow", "typ")]
    if args.damping_check:
        cases.append(("fast", args.reference, args.damping_check, 0.0))
    return cases


def margin_limit(sweep, margin):
    sweep.sort()
    for (low, low_value), (high, high_value) in zip(sweep, sweep[1:]):
        if low_value <= margin < high_value:
            return f"largest inductance within the margin at fast: {low + (high - low) * (margin - low_value) / (high_value - low_value):.2f} nH (interpolated)"
    if sweep and sweep[-1][1] <= margin:
        return f"within the margin at fast up to {sweep[-1][0]:g} nH, the end of the sweep"
    return "over the margin at fast over the whole sweep"


def ring_bounce(args):
    import io_ring_deck as ring

    layout, masters, sheet = ring.load(args)
    for line in ring.describe(layout, masters, sheet):
        print(line)
    worst, partner, _ = ring.worst_pair(layout)
    east = [p for p in layout["pads"] if p["side"] == "east"]
    bus = [p for p in east if re.fullmatch(ring.BUS, p["port"])]
    quiet, quiet_cell = ring.quiet_position(layout, args.quiet_at)
    clock = next((p for p in bus if p["port"] == "out_clk"), bus[0])
    print(f"quiet outputs ({quiet_cell}) on the rails of {quiet['port']} (east {quiet['order']}); "
          f"crossings measured on {clock['port']}")
    probes = {"quiet": quiet, "quiet_cell": quiet_cell}

    cases = ring_cases(args)
    jobs = []
    window = f"from={args.rise_at:g}n to={args.stop:g}n"
    rising = f"from={args.rise_at:g}n to={args.fall_at:g}n"
    falling = f"from={args.fall_at:g}n to={args.stop:g}n"
    node = spice_name(clock["port"])
    for corner, inductance, damping, _ in cases:
        options = argparse.Namespace(**vars(args))
        options.inductance = inductance
        options.damping = damping
        options.shared = None
        lines, _ = ring.ring_deck(layout, masters, corner, options, probes)
        vio = CORNERS[corner]["iovdd"]
        measures = [
            f"iovss_rise_max max v(iovss_{worst['label']}) {rising}",
            f"iovss_fall_max max v(iovss_{worst['label']}) {falling}",
            f"iovdd_rise_min min v(iovdd_{partner['label']}) {rising}",
            f"iovdd_fall_min min v(iovdd_{partner['label']}) {falling}",
            f"quiet_low_max max v(pad_quiet_low) {window}",
            f"quiet_high_min min v(pad_quiet_high) {window}",
            f"out_rise when v(pad_{node})={0.5 * vio:g} rise=1",
            f"out_fall when v(pad_{node})={0.5 * vio:g} fall=1",
        ]
        for pad in bus:
            measures += [f"iovss_at_{pad['label']} max v(iovss_{pad['label']}) {window}",
                         f"iovdd_at_{pad['label']} min v(iovdd_{pad['label']}) {window}"]
        lines += ring.control(measures, args.stop, "2p", "10p")
        name = f"ring_{args.variant}_{corner}_{inductance:g}nH_{damping:g}ohm".replace(".", "p")
        jobs.append((os.path.join(args.out, "ring"), name, lines, args.timeout))
    results = run_all(jobs, args.threads)

    print(f"\n{len(bus)} bus outputs of the {args.variant} deck into {args.load:g} pF, {args.input_slew:g} ns at c2p, "
          f"each bond wire L with {args.series:g} ohm in series and the damping beside it; bounce in V at IOVSS "
          f"{worst['label']} and IOVDD {partner['label']}; d50 in ns from c2p at 50% to {clock['port']} at 50%")
    print(f"{'corner':6s} {'L nH':>5s} {'Rdamp':>6s} {'IOVSS':>7s} {'IOVDD':>7s} {'quiet lo':>8s} {'quiet hi':>8s} "
          f"{'d50 r':>6s} {'d50 f':>6s}  verdict")
    verdict = True
    sweep = []
    spread = []
    for (corner, inductance, damping, _), values in zip(cases, results):
        vio = CORNERS[corner]["iovdd"]
        ramp = args.input_slew / 0.8 / 2
        ground = max(values["iovss_rise_max"], values["iovss_fall_max"])
        supply = vio - min(values["iovdd_rise_min"], values["iovdd_fall_min"])
        quiet_low = values["quiet_low_max"]
        quiet_high = vio - values["quiet_high_min"]
        rise = 1e9 * values["out_rise"] - args.rise_at - ramp
        fall = 1e9 * values["out_fall"] - args.fall_at - ramp
        worst_value = max(quiet_low, quiet_high)
        if damping == args.damping:
            if inductance == args.reference:
                verdict = verdict and worst_value <= args.margin
            if corner == "fast":
                sweep.append((inductance, worst_value))
        ground_nodes = {pad["label"]: values[f"iovss_at_{pad['label']}"] for pad in bus}
        supply_nodes = {pad["label"]: vio - values[f"iovdd_at_{pad['label']}"] for pad in bus}
        spread.append((corner, inductance, damping, ground_nodes, supply_nodes))
        print(f"{corner:6s} {inductance:5g} {damping:6g} {ground:7.3f} {supply:7.3f} {quiet_low:8.3f} {quiet_high:8.3f} "
              f"{rise:6.3f} {fall:6.3f}  {'pass' if worst_value <= args.margin else 'over'}")

    print("\nrail bounce in V at each bus output of the east row (IOVSS peak, IOVDD dip)")
    for corner, inductance, damping, ground_nodes, supply_nodes in spread:
        low = max(ground_nodes, key=ground_nodes.get)
        high = max(supply_nodes, key=supply_nodes.get)
        print(f"{corner:6s} {inductance:5g} {damping:6g}  IOVSS {min(ground_nodes.values()):.3f} to "
              f"{ground_nodes[low]:.3f} (at {low}), IOVDD {min(supply_nodes.values()):.3f} to {supply_nodes[high]:.3f} "
              f"(at {high}), quiet outputs at {quiet['label']}: {ground_nodes[quiet['label']]:.3f} "
              f"{supply_nodes[quiet['label']]:.3f}")
        # the quiet outputs must sit where the rails bounce most, or the figure is not the row's worst
        if damping == args.damping and (ground_nodes[low] - ground_nodes[quiet["label"]] > args.position_tolerance
                                        or supply_nodes[high] - supply_nodes[quiet["label"]] > args.position_tolerance):
            print(f"io bounce spice: FAIL the rails at {low} or {high} bounce more than {args.position_tolerance:g} V "
                  f"above those of the quiet outputs at {quiet['label']}; move them with --quiet-at")
            return 1

    print(f"\nmargin {args.margin:g} V at {args.reference:g} nH on the quiet outputs")
    print(margin_limit(sweep, args.margin))
    if not verdict:
        print("io bounce spice: FAIL bounce over the margin")
        return 1
    print("io bounce spice: pass")
    return 0


def bounce(args):
    if args.layout:
        return ring_bounce(args)
    if not (args.settings and args.rtl and args.liberty):
        fail("the worst pair's deck needs --settings, --rtl and --liberty, or give --layout")
    groups = worst_group(args.settings, args.rtl, parse_overrides(args.drive))
    for supply in ("IOVSS", "IOVDD"):
        pad, members = groups[supply]
        print(f"worst {supply} pad: {pad['side']} {pad['order']} with {len(members)} outputs: "
              + ", ".join(f"{name} {cell}" for name, cell in members.items()))
    pad, members = groups["IOVSS"]
    if len(groups["IOVDD"][1]) > len(members):
        fail("the IOVDD pad takes more outputs than the IOVSS pad, and the deck models the IOVSS group")
    if "out_clk" in members:
        members = {"out_clk": members.pop("out_clk"), **members}

    # linear bound of scripts/io_bounce.py for the same group
    slopes = {}
    for corner, path in zip(("slow", "typ", "fast"), args.liberty):
        figures = io_bounce.read_corner(path, args.input_slew, args.load, sorted(set(members.values())))
        if not figures["name"].startswith(CORNERS[corner]["liberty"]):
            fail(f"{path} is not the {corner} corner")
        for net, edge in (("iovss", "fall_transition"), ("iovdd", "rise_transition")):
            slopes[(corner, net)] = 1e-9 * sum(
                io_bounce.edge_current(args.load * 1e-12, figures["iovdd"], figures["cells"][cell][edge] * 1e-9)[1]
                for cell in members.values())

    cases = [("fast", value, args.damping, 0.0) for value in args.inductance]
    cases += [(corner, args.reference, args.damping, 0.0) for corner in ("slow", "typ")]
    if args.damping_check:
        cases.append(("fast", args.reference, args.damping_check, 0.0))
    if args.capacitance_check:
        cases.append(("fast", args.reference, args.damping, args.capacitance_check))
    jobs = []
    for corner, inductance, damping, capacitance in cases:
        name = f"bounce_{corner}_{inductance:g}nH_{damping:g}ohm_{capacitance:g}pF".replace(".", "p")
        jobs.append((os.path.join(args.out, "bounce"), name,
                     bounce_deck(corner, members, inductance, args.load, args.input_slew, damping,
                                 args.series, capacitance), args.timeout))
    results = run_all(jobs, args.threads)

    measured = next(iter(members))
    print(f"\n{len(members)} outputs into {args.load:g} pF, {args.input_slew:g} ns at c2p, {args.series:g} ohm in "
          f"series with each path; bounce in V, lin is the linear bound of the same group; "
          f"d50 in ns from c2p at 50% to {measured} at 50%")
    print(f"{'corner':6s} {'L nH':>5s} {'Rdamp':>6s} {'Cadd pF':>7s} {'IOVSS':>7s} {'IOVDD':>7s} {'quiet lo':>8s} "
          f"{'quiet hi':>8s} {'lin VSS':>8s} {'lin VDD':>8s} {'d50 r':>6s} {'d50 f':>6s}  verdict")
    verdict = True
    sweep = []
    for (corner, inductance, damping, capacitance), values in zip(cases, results):
        settings = CORNERS[corner]
        vio = settings["iovdd"]
        ramp = args.input_slew / 0.8 / 2
        ground = max(values["iovss_rise_max"], values["iovss_fall_max"])
        supply = vio - min(values["iovdd_rise_min"], values["iovdd_fall_min"])
        quiet_low = values["quiet_low_max"]
        quiet_high = vio - values["quiet_high_min"]
        rise = 1e9 * values["out_rise"] - 1 - ramp
        fall = 1e9 * values["out_fall"] - 16 - ramp
        # the margin is the receiver's, so it applies to the quiet outputs; the rails are reported
        worst = max(quiet_low, quiet_high)
        state = "pass" if worst <= args.margin else "over"
        if damping == args.damping and capacitance == 0.0:
            if inductance == args.reference:
                verdict = verdict and worst <= args.margin
            if corner == "fast":
                sweep.append((inductance, worst))
        print(f"{corner:6s} {inductance:5g} {damping:6g} {capacitance:7g} {ground:7.3f} {supply:7.3f} {quiet_low:8.3f} "
              f"{quiet_high:8.3f} {slopes[(corner, 'iovss')] * inductance:8.3f} "
              f"{slopes[(corner, 'iovdd')] * inductance:8.3f} {rise:6.3f} {fall:6.3f}  {state}")
        crossings = {key: 1e9 * values[f"out_{key}"] for key in ("rise", "fall", "vil_rise", "vih_rise", "vil_fall", "vih_fall")}
        print(f"{'':6s} {measured} at VIL and VIH less 50%: rise {crossings['vil_rise'] - crossings['rise']:+.3f} "
              f"{crossings['vih_rise'] - crossings['rise']:+.3f}, fall {crossings['vil_fall'] - crossings['fall']:+.3f} "
              f"{crossings['vih_fall'] - crossings['fall']:+.3f} ns")
    print(f"\nmargin {args.margin:g} V at {args.reference:g} nH on the quiet outputs")
    sweep.sort()
    limit = None
    for (low, low_value), (high, high_value) in zip(sweep, sweep[1:]):
        if low_value <= args.margin < high_value:
            limit = low + (high - low) * (args.margin - low_value) / (high_value - low_value)
            break
    if limit is not None:
        print(f"largest inductance within the margin at fast: {limit:.2f} nH (interpolated)")
    elif sweep and sweep[-1][1] <= args.margin:
        print(f"within the margin at fast up to {sweep[-1][0]:g} nH, the end of the sweep")
    else:
        print("over the margin at fast over the whole sweep")
    if not verdict:
        print("io bounce spice: FAIL bounce over the margin")
        return 1
    print("io bounce spice: pass")
    return 0


def variants(args):
    import io_ring_deck as ring

    layout, masters, sheet = ring.load(args)
    for line in ring.describe(layout, masters, sheet):
        print(line)
    quiet, quiet_cell = ring.quiet_position(layout, args.quiet_at)
    probes = {"quiet": quiet, "quiet_cell": quiet_cell}
    print(f"reduced deck: {args.corner} corner, {args.inductance:g} nH, the bus falling once at {args.fall_at:g} ns, "
          f"{args.stop:g} ns; quiet low output on the rails of {quiet['port']} ({quiet['label']})")
    jobs = []
    for variant in ring.VARIANTS:
        options = argparse.Namespace(**vars(args))
        options.variant = variant
        options.shared = None
        options.falling_only = True
        options.rise_at = 0.0
        lines, _ = ring.ring_deck(layout, masters, args.corner, options, probes)
        lines += ring.control([f"quiet_low_max max v(pad_quiet_low) from={args.fall_at:g}n to={args.stop:g}n"],
                              args.stop, "2p", "10p")
        jobs.append((os.path.join(args.out, "variants"), f"{variant}_{args.corner}_{args.inductance:g}nH".replace(".", "p"),
                     lines, args.timeout))
    results = run_all(jobs, args.threads)
    with open(args.figures, "w") as handle:
        handle.write(f"# generated by scripts/io_bounce_spice.py variants on {os.path.basename(args.layout)}: quiet low "
                     f"output in V, {args.corner}, {args.inductance:g} nH, falling edge only\n")
        handle.write("variant\tquiet_low_v\n")
        for variant, values in zip(ring.VARIANTS, results):
            handle.write(f"{variant}\t{values['quiet_low_max']:.4f}\n")
    args.figures_file = args.figures
    return judge_variants(args)


def judge_variants(args):
    # both variants must lower the quiet output. The bare deck loses the clamps'
    # capacitance, so the rails ring faster than the quiet driver's 10 pF can
    # follow, and the lumped deck loses the ring's resistance to the far pads.
    try:
        rows = [line.split("\t") for line in open(args.figures_file).read().splitlines()
                if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {args.figures_file}: {error}")
    if not rows or rows[0] != ["variant", "quiet_low_v"]:
        fail(f"{args.figures_file}: no header")
    figures = {}
    for row in rows[1:]:
        try:
            figures[row[0]] = float(row[1])
        except (IndexError, ValueError):
            fail(f"{args.figures_file}: unparsed line '{chr(9).join(row)}'")
        if len(row) != 2:
            fail(f"{args.figures_file}: unparsed line '{chr(9).join(row)}'")
    if "ring" not in figures:
        fail(f"{args.figures_file}: no figure of the ring deck")
    failures = 0
    for text in args.expect:
        match = re.fullmatch(r"(\w+):(up|down)", text)
        if not match:
            fail(f"unparsed expectation '{text}', expected VARIANT:up or VARIANT:down")
        variant, way = match.groups()
        if variant not in figures:
            fail(f"{args.figures_file}: no figure of the {variant} deck")
        change = figures[variant] - figures["ring"]
        moved = change > args.tolerance if way == "up" else change < -args.tolerance
        failures += not moved
        print(f"{variant:8s} {figures[variant]:.3f} V against the ring's {figures['ring']:.3f} V, {change:+.3f} V, "
              f"expected {way} by more than {args.tolerance:g} V: {'as expected' if moved else 'NOT MOVED'}")
    if failures:
        print(f"io ring variants: FAIL {failures} variants did not move the quiet output the expected way")
        return 1
    print("io ring variants: pass")
    return 0


def check_deck(args):
    name = os.path.splitext(os.path.basename(args.deck))[0]
    try:
        lines = open(args.deck).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.deck}: {error}")
    values = run_deck(args.out, name, lines, args.timeout)
    for name, value in sorted(values.items()):
        print(f"{name} = {value:g}")
    print("io bounce spice: pass")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    edge_parser = commands.add_parser("edges")
    edge_parser.add_argument("--out", required=True)
    edge_parser.add_argument("--table", required=True)
    edge_parser.add_argument("--drive", type=int, nargs="+", default=[16, 30], choices=sorted(CELLS))

    bounce_parser = commands.add_parser("bounce")
    bounce_parser.add_argument("--out", required=True)
    bounce_parser.add_argument("--settings")
    bounce_parser.add_argument("--rtl")
    bounce_parser.add_argument("--liberty", nargs=3, metavar=("SLOW", "TYP", "FAST"))
    bounce_parser.add_argument("--inductance", type=float, nargs="+", default=[1, 2, 3, 4, 5, 6], help="nH")
    bounce_parser.add_argument("--reference", type=float, default=3.0, help="nH")
    bounce_parser.add_argument("--damping", type=float, default=50.0, help="ohm beside each inductance")
    bounce_parser.add_argument("--damping-check", type=float, default=500.0, help="ohm, one extra run")
    bounce_parser.add_argument("--series", type=float, default=0.1, help="ohm per path")
    bounce_parser.add_argument("--capacitance-check", type=float, default=1.0, help="pF added on die, one extra run")
    bounce_parser.add_argument("--margin", type=float, default=0.4, help="V")
    bounce_parser.add_argument("--drive", nargs="*", default=[], metavar="PORT=MA", help="cell of a port other than the RTL's")
    bounce_parser.add_argument("--quiet-at", help="bus output whose rails the quiet outputs share, ring deck only")
    bounce_parser.add_argument("--position-tolerance", type=float, default=0.005,
                               help="V, rails elsewhere on the row may bounce this much more than at the quiet outputs")
    bounce_parser.add_argument("--rise-at", type=float, default=1.0, help="ns")
    bounce_parser.add_argument("--fall-at", type=float, default=16.0, help="ns")
    bounce_parser.add_argument("--stop", type=float, default=31.0, help="ns")
    bounce_parser.add_argument("--decap", type=float, default=2.1, help="nF between core VDD and VSS")
    bounce_parser.add_argument("--decap-esr", type=float, default=0.05, help="ohm")
    bounce_parser.add_argument("--core-load", type=float, default=83.0, help="ohm between core VDD and VSS")
    bounce_parser.add_argument("--low", type=float, default=0.4, help="V, inputs held low")
    bounce_parser.add_argument("--high", type=float, default=2.4, help="V, inputs held high")
    ring_options(bounce_parser)

    variant_parser = commands.add_parser("variants")
    variant_parser.add_argument("--out", required=True)
    variant_parser.add_argument("--figures", required=True)
    variant_parser.add_argument("--corner", default="fast", choices=sorted(CORNERS))
    variant_parser.add_argument("--inductance", type=float, default=3.0, help="nH")
    variant_parser.add_argument("--damping", type=float, default=50.0, help="ohm beside each inductance")
    variant_parser.add_argument("--series", type=float, default=0.1, help="ohm per path")
    variant_parser.add_argument("--fall-at", type=float, default=1.0, help="ns")
    variant_parser.add_argument("--stop", type=float, default=10.0, help="ns")
    variant_parser.add_argument("--decap", type=float, default=2.1, help="nF between core VDD and VSS")
    variant_parser.add_argument("--decap-esr", type=float, default=0.05, help="ohm")
    variant_parser.add_argument("--core-load", type=float, default=83.0, help="ohm between core VDD and VSS")
    variant_parser.add_argument("--low", type=float, default=0.4, help="V, inputs held low")
    variant_parser.add_argument("--high", type=float, default=2.4, help="V, inputs held high")
    variant_parser.add_argument("--quiet-at", help="bus output whose rails the quiet outputs share")
    variant_parser.add_argument("--drive", nargs="*", default=[], metavar="PORT=MA")
    ring_options(variant_parser)

    judge_parser = commands.add_parser("judge-variants")
    judge_parser.add_argument("figures_file")

    for sub in (variant_parser, judge_parser):
        sub.add_argument("--expect", nargs="+", default=["bare:down", "lumped:down"], help="VARIANT:up or VARIANT:down")
        sub.add_argument("--tolerance", type=float, default=0.005, help="V, the least move that counts")

    deck_parser = commands.add_parser("deck")
    deck_parser.add_argument("deck")
    deck_parser.add_argument("--out", required=True)

    for sub in (edge_parser, bounce_parser, deck_parser, variant_parser):
        sub.add_argument("--timeout", type=int, default=1800, help="s per run")
    for sub in (edge_parser, bounce_parser, variant_parser):
        sub.add_argument("--load", type=float, default=10.0, help="pF")
        sub.add_argument("--input-slew", type=float, default=0.4, help="ns, 10-90%% at c2p")
        sub.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    return {"edges": edges, "bounce": bounce, "variants": variants, "judge-variants": judge_variants,
            "deck": check_deck}[args.command](args)


def ring_options(parser):
    import io_ring_deck as ring
    ring.deck_options(parser)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, io_bounce.CheckError) as error:
        print(f"io bounce spice: FAIL {error}")
        sys.exit(1)

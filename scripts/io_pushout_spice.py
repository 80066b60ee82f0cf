#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import io_bounce  # noqa: E402
import io_bounce_spice as spice  # noqa: E402
from io_bounce_spice import CORNERS, RECEIVER_HIGH, RECEIVER_LOW, CheckError, fail  # noqa: E402

EDGES = (("rise", 1), ("fall", 16))


def group_deck(corner, group, switching, options):
    settings = CORNERS[corner]
    vio = settings["iovdd"]
    vdd = settings["vdd"]
    wire = options.inductance
    moving = ", ".join(switching) if len(switching) < len(group) else f"all {len(group)} outputs"
    lines = spice.header(f"* {moving} of one supply pair switching at {corner}, {wire:g} nH per supply path", corner)
    lines += [
        f"vboard board_iovdd 0 {vio}",
        "",
        "* supply paths with their damping",
        f"lvdd board_iovdd iovdd_package {wire:g}n",
        f"rvdd_damping board_iovdd iovdd_package {options.damping:g}",
        f"rvdd iovdd_package iovdd {options.series:g}",
        f"lvss iovss_package 0 {wire:g}n",
        f"rvss_damping iovss_package 0 {options.damping:g}",
        f"rvss iovss iovss_package {options.series:g}",
        "",
        "* on-die supply cells, with the substrate of the clamp's resistor on IOVSS",
        ".global sub!",
        "vsubstrate sub! iovss 0",
        "xiovdd 0 vdd iovss iovdd sg13g2_IOPadIOVdd",
        "xiovss 0 vdd iovss iovdd sg13g2_IOPadIOVss",
        "",
        "* outputs of the pair, the quiet ones held low",
        f"vin c2p 0 {spice.input_ramp(vdd, options.input_slew, EDGES[0][1], EDGES[1][1])}",
    ]
    for name, cell in group.items():
        node = spice.spice_name(name)
        lines += [f"x{node} 0 vdd iovss iovdd {'c2p' if name in switching else '0'} pad_{node} {cell}",
                  f"c{node} pad_{node} 0 {options.load:g}p"]
    lines.append("")

    measures = [f"c2p_{edge} when v(c2p)={vdd / 2:g} {edge}=1" for edge, _ in EDGES]
    for name in switching:
        node = spice.spice_name(name)
        for edge, _ in EDGES:
            for level, value in levels(vio):
                measures.append(f"{node}_{level}_{edge} when v(pad_{node})={value:g} {edge}=1")
    return lines + spice.control(measures, 31, "2p", f"{options.step:g}p")


def levels(vio):
    return (("vil", RECEIVER_LOW), ("mid", vio / 2), ("vih", RECEIVER_HIGH))


def ring_jobs(args):
    import argparse
    import re
    import io_ring_deck as ring

    layout, masters, sheet = ring.load(args)
    for line in ring.describe(layout, masters, sheet):
        print(line)
    pad, _, nearest = ring.worst_pair(layout)
    bus = [p for p in layout["pads"] if re.fullmatch(ring.BUS, p["port"])]
    group = {p["port"]: p["master"] for p in layout["pads"] if p["port"] in nearest}
    print(f"the ring deck switches all {len(bus)} bus outputs, or one of the outputs nearest IOVSS "
          f"{pad['side']} {pad['order']} with the others held low")
    measured = {}
    for name, cell in group.items():
        measured.setdefault(cell, name)
    jobs = []
    keys = []
    for corner in CORNERS:
        vio = CORNERS[corner]["iovdd"]
        vdd = CORNERS[corner]["vdd"]
        cases = [("together", [p["port"] for p in bus])]
        cases += [(f"alone_{spice.spice_name(name)}", [name]) for name in measured.values()]
        for case, switching in cases:
            options = argparse.Namespace(**vars(args))
            options.shared = None
            options.hold = [p["port"] for p in bus if p["port"] not in switching]
            options.rise_at, options.fall_at = EDGES[0][1], EDGES[1][1]
            lines, _ = ring.ring_deck(layout, masters, corner, options, {})
            measures = [f"c2p_{edge} when v(c2p)={vdd / 2:g} {edge}=1" for edge, _ in EDGES]
            for name in measured.values():
                if name not in switching:
                    continue
                node = spice.spice_name(name)
                for edge, _ in EDGES:
                    for level, value in levels(vio):
                        measures.append(f"{node}_{level}_{edge} when v(pad_{node})={value:g} {edge}=1")
            lines += ring.control(measures, 31, "2p", f"{args.step:g}p")
            keys.append((corner, case))
            jobs.append((os.path.join(args.out, "pushout_ring"), f"{corner}_{case}", lines, args.timeout))
    return pad, group, measured, jobs, keys, f"all {len(bus)} bus outputs of the pad ring of {args.layout_name}"


def pushout(args):
    if args.layout:
        pad, group, measured, jobs, keys, scope = ring_jobs(args)
        return tabulate(args, pad, measured, dict(zip(keys, spice.run_all(jobs, args.threads))), scope)
    if not (args.settings and args.rtl):
        fail("the worst pair's deck needs --settings and --rtl, or give --layout")
    groups = spice.worst_group(args.settings, args.rtl, {})
    pad, group = groups["IOVSS"]
    for supply in ("IOVSS", "IOVDD"):
        print(f"worst {supply} pad: {groups[supply][0]['side']} {groups[supply][0]['order']} with "
              + ", ".join(f"{name} {cell}" for name, cell in groups[supply][1].items()))
    # as in the bounce check, the deck takes the IOVSS pad's outputs for both paths
    print("the deck switches the outputs of the IOVSS pad")

    # the first output of each cell in the pad order stands for that cell
    measured = {}
    for name, cell in group.items():
        measured.setdefault(cell, name)
    jobs = []
    keys = []
    for corner in CORNERS:
        cases = [("together", list(group))]
        cases += [(f"alone_{spice.spice_name(name)}", [name]) for name in measured.values()]
        for case, switching in cases:
            keys.append((corner, case))
            jobs.append((os.path.join(args.out, "pushout"), f"{corner}_{case}",
                         group_deck(corner, group, switching, args), args.timeout))
    results = dict(zip(keys, spice.run_all(jobs, args.threads)))
    return tabulate(args, pad, measured, results, f"outputs of IOVSS {pad['side']} {pad['order']}")


def tabulate(args, pad, measured, results, scope):
    rows = []
    for corner in CORNERS:
        vio = CORNERS[corner]["iovdd"]
        together = results[(corner, "together")]
        for cell, name in measured.items():
            node = spice.spice_name(name)
            alone = results[(corner, f"alone_{node}")]
            for edge, _ in EDGES:
                for level, value in levels(vio):
                    key = f"{node}_{level}_{edge}"
                    delays = [1e9 * (values[key] - values[f"c2p_{edge}"]) for values in (alone, together)]
                    if min(delays) <= 0:
                        fail(f"{name} at {corner}: {edge} crossing of {value:g} V before its input")
                    rows.append((corner, cell, name, edge, value, delays[0], delays[1]))

    with open(args.table, "w") as handle:
        handle.write(f"# generated by scripts/io_pushout_spice.py (make bus-pad-pushout): ngspice "
                     f"{spice.ngspice_version()} on the kit's sg13g2_io netlist, {scope} into {args.load:g} pF, {args.inductance:g} nH, {args.series:g} ohm in series and "
                     f"{args.damping:g} ohm beside each supply path, {args.input_slew:g} ns 10-90% ramp at c2p\n")
        handle.write("# delays in ns from c2p at 50% of VDD to the pad at the level, with the output switching alone "
                     "(the other outputs held low) and with every output switching the same way\n")
        handle.write("corner\tcell\tport\tedge\tlevel_v\talone_ns\ttogether_ns\tpushout_ns\n")
        for corner, cell, name, edge, value, alone, together in rows:
            handle.write(f"{corner}\t{cell}\t{name}\t{edge}\t{value:g}\t{alone:.4f}\t{together:.4f}\t"
                         f"{together - alone:.4f}\n")

    print(f"\ndelays in ns from c2p at 50% to the pad at the level, {args.inductance:g} nH per supply path")
    print(f"{'corner':6s} {'cell':20s} {'port':12s} {'edge':4s} {'level':>5s} {'alone':>7s} {'together':>8s} "
          f"{'push-out':>8s}")
    for corner, cell, name, edge, value, alone, together in rows:
        print(f"{corner:6s} {cell:20s} {name:12s} {edge:4s} {value:5g} {alone:7.3f} {together:8.3f} "
              f"{together - alone:+8.3f}")
    print(f"io pushout spice: table written to {args.table}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--rtl")
    parser.add_argument("--inductance", type=float, default=3.0, help="nH per supply path")
    parser.add_argument("--damping", type=float, default=50.0, help="ohm beside each inductance")
    parser.add_argument("--series", type=float, default=0.1, help="ohm per path")
    parser.add_argument("--load", type=float, default=10.0, help="pF")
    parser.add_argument("--input-slew", type=float, default=0.4, help="ns, 10-90%% at c2p")
    parser.add_argument("--step", type=float, default=10.0, help="ps, largest time step")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="s per run")
    parser.add_argument("--decap", type=float, default=2.1, help="nF between core VDD and VSS")
    parser.add_argument("--decap-esr", type=float, default=0.05, help="ohm")
    parser.add_argument("--core-load", type=float, default=83.0, help="ohm between core VDD and VSS")
    parser.add_argument("--low", type=float, default=0.4, help="V, inputs held low")
    parser.add_argument("--high", type=float, default=2.4, help="V, inputs held high")
    parser.add_argument("--drive", nargs="*", default=[], metavar="PORT=MA")
    spice.ring_options(parser)
    return pushout(parser.parse_args())


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, io_bounce.CheckError) as error:
        print(f"io pushout spice: FAIL {error}")
        sys.exit(1)

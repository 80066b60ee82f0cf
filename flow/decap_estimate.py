import csv
import math
import re
import sys

# Charge per cycle and supply droop within a cycle for each region that the
# decap serves, from the sign-off's per-instance power of the power-virus run,
# its static drop, and the decap cells in the final DEF.
#
# A region draws its cycle's charge Q = P / (V f) in a burst of t after the
# clock edge. The grid is taken as one resistance R from the pads, which the
# static analysis gives as the worst drop over the rail current, and the decap
# as a capacitance C at its end. A current step I into that R and C droops by
# I R (1 - exp(-t / (R C))), which is below both I R (the grid alone, with the
# whole chip's burst current) and Q / C (the region's decap alone), so the
# smaller of the two bounds the droop within a cycle.

VOLTS = 1.2
FREQUENCY = 100e6
BURST_NS = (1.0, 2.0)
BIN_UM = 10.0
REACH_UM = 60.0

# decap cell capacitance at 1.2 V and 25 C, from the kit's typical models
# (scripts/decap_capacitance.sp)
DECAP_FF = {"sg13g2_decap_8": 35.5, "sg13g2_decap_4": 17.9}

REGIONS = (
    ("counter banks", re.compile(r"^u_counter_bank[0-3][./]")),
    ("window", re.compile(r"^u_window[./]")),
    ("pair_gen", re.compile(r"^u_pair_gen[./]")),
    ("clock buffers", None),
)
CLOCK_BUFFERS = ("sg13g2_buf_8", "sg13g2_buf_16")


def fail(message):
    sys.exit("decap estimate: " + message)


def region_of(name, master):
    for region, pattern in REGIONS:
        if pattern is None:
            if name.startswith("clkbuf_") and master in CLOCK_BUFFERS:
                return region
        elif pattern.search(name):
            return region
    return None


def read_def(path):
    components = []
    units = None
    in_components = False
    pending = None
    with open(path) as stream:
        for line in stream:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            found = re.match(r"\s*- (\S+) (\S+)", line)
            if found:
                pending = [found.group(1).replace("\\", ""), found.group(2)]
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if placed and pending:
                components.append((pending[0], pending[1], int(placed.group(1)), int(placed.group(2))))
                pending = None
    if units is None or not components:
        fail("no units or components in %s" % path)
    return [(name, master, x / units, y / units) for name, master, x, y in components]


def main():
    if len(sys.argv) != 5:
        fail("usage: decap_estimate.py FINAL.def INSTANCES.tsv VDD.log OUTPUT.rst")
    def_path, power_path, drop_log, output = sys.argv[1:]

    components = read_def(def_path)
    power = {}
    with open(power_path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = float(row["total_w"])
    if not power:
        fail("no instances in %s" % power_path)
    total_power = sum(power.values())

    drop = None
    with open(drop_log) as stream:
        for line in stream:
            found = re.match(r"Worstcase IR drop:\s*([-0-9.e+]+)\s*V", line)
            if found:
                drop = float(found.group(1))
    if drop is None:
        fail("no worst drop in %s" % drop_log)
    resistance = drop / (total_power / VOLTS)

    # target cells by bin, then each decap cell to the region of the nearest target
    bins = {}
    region_power = {region: 0.0 for region, _ in REGIONS}
    missing = 0
    for name, master, x, y in components:
        region = region_of(name, master)
        if region is None:
            continue
        if name not in power:
            missing += 1
            continue
        region_power[region] += power[name]
        bins.setdefault((int(x // BIN_UM), int(y // BIN_UM)), []).append((x, y, region))
    if missing:
        fail("%d region cells have no power figure" % missing)

    capacitance = {region: 0.0 for region, _ in REGIONS}
    counts = {region: 0 for region, _ in REGIONS}
    unassigned = 0
    for name, master, x, y in components:
        if master not in DECAP_FF:
            continue
        best = None
        column, row = int(x // BIN_UM), int(y // BIN_UM)
        steps = range(-int(REACH_UM // BIN_UM), int(REACH_UM // BIN_UM) + 1)
        for dx in steps:
            for dy in steps:
                for tx, ty, region in bins.get((column + dx, row + dy), ()):
                    distance = math.hypot(tx - x, ty - y)
                    if distance <= REACH_UM and (best is None or distance < best[0]):
                        best = (distance, region)
        if best is None:
            unassigned += 1
            continue
        capacitance[best[1]] += DECAP_FF[master] * 1e-15
        counts[best[1]] += 1

    lines = []
    lines.append("Decap and droop estimate, generated by flow/decap_estimate.py")
    lines.append("")
    lines.append("Rail power %.1f mW, static drop %.2f mV, grid resistance %.1f mOhm; %d decap cells not within %.0f um of a region cell." % (
        total_power * 1e3, drop * 1e3, resistance * 1e3, unassigned, REACH_UM))
    lines.append("")
    header = ("Region", "Power mW", "Charge pC", "Decap cells", "Decap pF", "Q/C mV")
    header = header + tuple("Bound %.0f ns mV" % burst for burst in BURST_NS)
    chip_charge = total_power / (VOLTS * FREQUENCY)
    grid_droop = [chip_charge / (burst * 1e-9) * resistance for burst in BURST_NS]
    rows = []
    for region, _ in REGIONS:
        charge = region_power[region] / (VOLTS * FREQUENCY)
        cells = capacitance[region]
        sharing = charge / cells if cells > 0 else float("inf")
        bounds = tuple("%.1f" % (min(sharing, droop) * 1e3) for droop in grid_droop)
        rows.append((region, "%.1f" % (region_power[region] * 1e3), "%.0f" % (charge * 1e12), "%d" % counts[region],
                     "%.0f" % (cells * 1e12), "%.1f" % (sharing * 1e3)) + bounds)
    lines.append("Grid bound, the whole chip's charge of %.0f pC through %.1f mOhm: %s." % (
        chip_charge * 1e12, resistance * 1e3,
        ", ".join("%.1f mV in %.0f ns" % (droop * 1e3, burst) for droop, burst in zip(grid_droop, BURST_NS))))
    lines.append("")
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    lines.append(rule)
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()

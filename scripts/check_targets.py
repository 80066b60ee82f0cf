import argparse
import glob
import re
import sys

UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 0.5
CAPTURE_INSERTION_NS = 0.6
# The skew limit is the setup uncertainty that timing before the clock tree
# assumed. link_clk is judged without its capture branch, which is early by design.
CLOCK_SKEW_NS = 0.3
CLOCKS = ("core_clk", "link_other", "spi_sclk")
CORNER = "slow"
MERGE_LATENCY_CYCLES = 6

results = []


def verdict(name, limit, measured, ok):
    results.append(ok)
    print("target %s: limit %s, measured %s: %s" % (name, limit, measured, "pass" if ok else "FAIL"))


def cannot_run(name, limit, reason):
    results.append(False)
    print("target %s: limit %s, measured nothing: FAIL (%s)" % (name, limit, reason))


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        return error


def lef_macros(paths):
    macros = {}
    for path in paths:
        text = read(path)
        if isinstance(text, OSError):
            return text
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                macros[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1) if kind else "CORE")
    return macros


def utilization(def_path, lefs):
    name = "utilization_at_floorplan"
    limit = "%.1f%% +- %.1f%%" % (UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT)
    text = read(def_path)
    macros = lef_macros(lefs)
    if isinstance(text, OSError) or isinstance(macros, OSError) or not lefs:
        cannot_run(name, limit, "missing DEF or LEF: %s" % (text if isinstance(text, OSError) else macros))
        return
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # the core is the box of the rows
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    site = re.search(r"^SITE\s+CoreSite\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+).*?^END\s+CoreSite",
                     "\n".join(read(path) for path in lefs), re.S | re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not rows or not components or not site:
        cannot_run(name, limit, "no rows, components or CoreSite in %s and the LEF files" % def_path)
        return
    left = min(int(x) for x, y, *_ in rows)
    bottom = min(int(y) for x, y, *_ in rows)
    right = max(int(x) + int(count) * int(step) for x, y, orient, count, one, step, zero in rows)
    top = max(int(y) for x, y, *_ in rows) + float(site.group(2)) * units
    core_area = (right - left) * (top - bottom) / units / units

    cell_area = 0.0
    block_area = 0.0
    unknown = set()
    for master in re.findall(r"^\s*- \S+ (\S+)", components.group(1), re.M):
        if master not in macros:
            unknown.add(master)
            continue
        area, kind = macros[master]
        if kind == "BLOCK":
            block_area += area
        elif kind == "CORE":
            cell_area += area
    if unknown:
        cannot_run(name, limit, "no LEF size for %s" % ", ".join(sorted(unknown)[:5]))
        return
    measured = 100.0 * (cell_area + block_area) / core_area
    verdict(name, limit, "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" % (measured, cell_area, block_area, core_area),
            abs(measured - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT)


def clock_tree(report_path):
    text = read(report_path)
    if isinstance(text, OSError):
        for clock in CLOCKS:
            cannot_run("skew_%s" % clock, "%.2f ns" % CLOCK_SKEW_NS, "no clock report %s" % report_path)
        cannot_run("insertion_lane_capture", "%.2f ns" % CAPTURE_INSERTION_NS, "no clock report %s" % report_path)
        return

    # rows of the clock table: name, scene, min, mean and max insertion, skew, sinks
    rows = {}
    for name, low, mean, high, skew in re.findall(
            r"^(\w+)\s+%s\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\d+\s*$" % CORNER, text, re.M):
        rows[name] = (float(low), float(mean), float(high), float(skew))

    for clock in CLOCKS:
        if clock not in rows:
            cannot_run("skew_%s" % clock, "%.2f ns" % CLOCK_SKEW_NS, "no %s row of %s in %s" % (CORNER, clock, report_path))
            continue
        low, mean, high, skew = rows[clock]
        verdict("skew_%s" % clock, "%.2f ns" % CLOCK_SKEW_NS,
                "%.3f ns (insertion %.3f to %.3f ns at %s)" % (skew, low, high, CORNER), skew <= CLOCK_SKEW_NS)

    if "lane_capture" not in rows:
        cannot_run("insertion_lane_capture", "%.2f ns" % CAPTURE_INSERTION_NS,
                   "no %s row of lane_capture in %s" % (CORNER, report_path))
    else:
        high = rows["lane_capture"][2]
        verdict("insertion_lane_capture", "%.2f ns" % CAPTURE_INSERTION_NS, "%.3f ns at %s" % (high, CORNER),
                high <= CAPTURE_INSERTION_NS)


def merge_latency(log_path):
    name = "merge_to_out_queue"
    limit = "%d cycles" % MERGE_LATENCY_CYCLES
    text = read(log_path)
    if isinstance(text, OSError):
        cannot_run(name, limit, str(text))
        return
    cycles = re.search(r"^FIGURE merge_to_out_queue_cycles (\d+)$", text, re.M)
    arrivals = re.search(r"^FIGURE merge_to_out_queue_arrivals (\d+)$", text, re.M)
    if not cycles or not arrivals or int(arrivals.group(1)) == 0:
        cannot_run(name, limit, "no uncontended arrival measured in %s" % log_path)
        return
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        cannot_run(name, limit, "the workload run in %s did not pass" % log_path)
        return
    verdict(name, limit, "%s cycles over %s uncontended arrivals" % (cycles.group(1), arrivals.group(1)),
            int(cycles.group(1)) <= MERGE_LATENCY_CYCLES)


def clock_path_slew(constraint_dir):
    files = sorted(glob.glob("%s/*.sdc" % constraint_dir))
    if not files:
        cannot_run("clock_path_slew", "from the constraints", "no constraints in %s" % constraint_dir)
        return
    limits = [path for path in files if re.search(r"set_max_transition\b[^\n]*-clock_path", read(path))]
    if limits:
        cannot_run("clock_path_slew", "set_max_transition -clock_path in %s" % ", ".join(limits),
                   "a clock-path slew limit needs the slew at every clock tree pin, which this script does not read")
        return
    print("target clock_path_slew: skip (no set_max_transition -clock_path in %s, so there is no limit to hold)"
          % constraint_dir)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--latency-log", required=True)
    parser.add_argument("--constraints", required=True)
    arguments = parser.parse_args()

    utilization(arguments.floorplan, arguments.lef)
    clock_tree(arguments.clock_report)
    merge_latency(arguments.latency_log)
    clock_path_slew(arguments.constraints)

    failed = results.count(False)
    print("targets: %d passed, %d failed" % (results.count(True), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

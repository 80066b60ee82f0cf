import os
import re
import sys

import pya

# Bound on the capacitance that metal fill adds to the nets of the worst
# setup and hold path of each mode and corner. The sign-off extraction reads
# the database, which holds no fill, so this is checked apart.
#
# Each wire edge that faces fill of its own metal within REACH adds at most
# 2 * eps * t * length / spacing, which counts the fill as grounded and
# doubles the parallel-plate term for the fringe. The delay of each stage is
# then scaled by its share of new load, which overstates it, since a stage's
# delay has a part that does not grow with load.

flow_dir = os.environ["FLOW_DIR"]
timing_dir = os.environ["TIMING_DIR"]
output = os.environ["COUPLING_REPORT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
final_dir = os.path.join(flow_dir, "final")
top_name = "ascolite"

REACH = 2.0
EPSILON = 4.1 * 8.854e-3
METALS = {"Metal1": (8, 0.42), "Metal2": (10, 0.49), "Metal3": (30, 0.49), "Metal4": (50, 0.49), "Metal5": (67, 0.49)}
FILL_DATATYPE = 22
MODES = ("func", "mbist", "shift", "capture")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")

def fail(message):
    # klayout's batch mode exits with 0 on sys.exit with a message
    raise RuntimeError(message)


stage_line = re.compile(r"^\s*(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def worst_path(report):
    if not os.path.exists(report):
        fail("fill coupling: no timing report " + report)
    text = open(report).read()
    paths = text.split("Startpoint: ")[1:]
    if not paths:
        fail("fill coupling: no path in " + report)
    best = None
    for path in paths:
        found = re.search(r"(-?[\d.]+)\s+slack", path)
        if found is None:
            fail("fill coupling: no slack in a path of " + report)
        slack = float(found.group(1))
        if best is None or slack < best[0]:
            best = (slack, path)
    slack, path = best
    start = path.split("\n")[0].strip()
    end = re.search(r"Endpoint: (\S+)", path).group(1)
    arrival, required = path.split("data arrival time", 1)
    stages = []
    for part, side in ((arrival, "launch"), (required, "capture")):
        for line in part.split("\n"):
            match = stage_line.match(line)
            if match:
                pin = match.group(6)
                if match.group(7) in ("in", "out"):
                    pin += " (%s)" % match.group(7)
                stages.append({"side": side, "cap": float(match.group(2)), "delay": float(match.group(4)), "pin": pin})
    if not stages:
        fail("fill coupling: no stage lines in the worst path of " + report)
    return slack, start, end, stages


# nets of the worst paths, found by their driving pins in the DEF
def read_def_connections(def_file):
    driver_net = {}
    section = False
    current = None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith(("NETS ", "SPECIALNETS ")):
                section = True
                continue
            if line.startswith(("END NETS", "END SPECIALNETS")):
                section = False
                continue
            if not section:
                continue
            head = re.match(r"^\s*-\s+(\S+)", line)
            if head:
                current = head.group(1)
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                if instance == "PIN":
                    driver_net["%s (in)" % pin] = current
                    driver_net["%s (out)" % pin] = current
                else:
                    driver_net["%s/%s" % (instance, pin)] = current
    return driver_net


def unescape(name):
    return name.replace("\\", "")


paths = {}
for mode in MODES:
    for corner in CORNERS:
        for kind in ("setup", "hold"):
            paths[(mode, corner, kind)] = worst_path(os.path.join(timing_dir, mode, corner, kind + ".rpt"))

def_file = os.path.join(final_dir, top_name + ".def")
connections = read_def_connections(def_file)
connections = {unescape(key): value for key, value in connections.items()}
for slack, start, end, stages in paths.values():
    for stage in stages:
        net = connections.get(unescape(stage["pin"]))
        stage["net"] = net
        if net is None:
            fail("fill coupling: no net for pin " + stage["pin"])

# routed shapes with their net names, from the final DEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    os.path.join(pdk, "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
    os.path.join(platform, "lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
    os.path.abspath("views/process_monitor.lef"),
]
config.map_file = os.path.join(platform, "sg13g2.map")
config.produce_net_names = True
config.net_property_name = "net"
config.produce_cell_outlines = False
routed = pya.Layout()
routed.read(def_file, options)
routed_top = routed.cell(top_name)
if routed_top is None:
    fail("fill coupling: no top cell in " + def_file)

# fill of the final GDS
filled = pya.Layout()
filled.read(os.path.join(final_dir, top_name + ".gds"))
filled_top = filled.cell(top_name)
dbu = filled.dbu
if abs(dbu - routed.dbu) > 1e-9:
    fail("fill coupling: the DEF and the GDS differ in database unit")
reach = int(round(REACH / dbu))

# Every wire edge of every net against the fill of its own metal; the
# shapes carry their net name, which the check keeps.
added = {}
closest = {}
facing = {}
for metal, (number, thickness) in METALS.items():
    layer = routed.find_layer(number, 0)
    if layer is None:
        fail("fill coupling: no %s wires in the DEF" % metal)
    fill_layer = filled.find_layer(number, FILL_DATATYPE)
    if fill_layer is None:
        continue
    fill = pya.Region(filled_top.begin_shapes_rec(fill_layer))
    wires = pya.Region(routed_top.begin_shapes_rec(layer))
    wires.enable_properties()
    pairs = wires.separation_check(fill, reach, False, pya.Region.Projection, None, None, None, True,
                                   pya.Region.NoOppositeFilter, pya.Region.NoRectFilter, False,
                                   pya.Region.NoPropertyConstraint)
    for pair in pairs.each():
        name = pair.properties().get("net")
        if name is None:
            continue
        net = unescape(str(name))
        spacing = pair.distance() * dbu
        length = pair.first.length() * dbu
        if spacing <= 0:
            fail("fill coupling: fill touches net %s on %s" % (net, metal))
        added[net] = added.get(net, 0.0) + 2 * EPSILON * thickness * length / spacing
        closest[net] = min(closest.get(net, REACH), spacing)
        facing[metal] = facing.get(metal, 0.0) + length
if not added:
    fail("fill coupling: no wire faces fill")

with open(os.environ["COUPLING_NETS"], "w") as handle:
    for net in sorted(added):
        handle.write("%s %.4f %.3f\n" % (net, added[net], closest[net]))

# report
lines = ["mode corner kind slack_ns start end added_fF delay_change_ns closest_um"]
for (mode, corner, kind), (slack, start, end, stages) in paths.items():
    total_added = 0.0
    change = 0.0
    near = REACH
    for stage in stages:
        net = unescape(stage["net"])
        extra = added.get(net, 0.0)
        near = min(near, closest.get(net, REACH))
        total_added += extra
        if stage["cap"] > 0:
            share = stage["delay"] * extra / stage["cap"]
            hurts = stage["side"] == "launch" if kind == "setup" else stage["side"] == "capture"
            if hurts:
                change += share
    lines.append("%s %s %s %.4f %s %s %.3f %.4f %s" % (mode, corner, kind, slack, start, end, total_added, change,
                                                      "%.2f" % near if near < REACH else "none"))
lines.append("")
lines.append("metal wire_edge_facing_fill_um")
for metal in METALS:
    lines.append("%s %.0f" % (metal, facing.get(metal, 0.0)))
lines.append("closest_um %.3f" % min(closest.values()))
with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

PAD_COUNT = 96
PAD_MASTER = re.compile(r"^sg13g2_IOPad")
BOND_MASTER = "bondpad_70x70"
BOND_PREFIX = "IO_BOND_"
SIDES = ("west", "north", "east", "south")
ROTATED = {"W", "E", "FW", "FE"}


def fail(message):
    print(f"pad table: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    order = {}
    for side in SIDES:
        match = re.search(r"^set pad_%s \{(.*?)\}" % side, text, re.M | re.S)
        if not match:
            fail(f"{path} has no pad list for the {side} side")
        order[side] = match.group(1).split()
    match = re.search(r"^array set supply_pad_master \{(.*?)\}", text, re.M | re.S)
    if not match:
        fail(f"{path} has no supply pad masters")
    words = match.group(1).split()
    supply_by_master = {master: net for net, master in zip(words[0::2], words[1::2])}
    return order, supply_by_master


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


# Only the die, the placed components and the port connections are read.
# The router's final DEF keeps the port nets under SPECIALNETS, so both net
# sections are searched. A net's wiring follows the first '+'.
def read_def(path):
    units = None
    die = None
    components = {}
    port_of_pin = {}
    section = None
    statement = ""
    connections = None
    net_ports = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", stripped)]
                    die = numbers[:4]
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    statement = ""
                continue
            if section == "COMPONENTS":
                statement += " " + stripped
                if stripped.endswith(";"):
                    match = re.match(
                        r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)\s+(\S+)",
                        statement)
                    if match:
                        name, master, x, y, orientation = match.groups()
                        components[plain(name)] = (master, float(x), float(y), orientation)
                    statement = ""
            elif section in ("NETS", "SPECIALNETS"):
                if words[0] == "-":
                    connections = stripped
                    net_ports = []
                elif connections is not None and not stripped.startswith("+"):
                    connections += " " + stripped
                if connections is not None and (stripped.startswith("+") or stripped.endswith(";")):
                    text = connections.split(" + ")[0]
                    pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                    net_ports = [plain(pin) for owner, pin in pairs if owner == "PIN"]
                    for owner, pin in pairs:
                        if owner != "PIN" and net_ports:
                            port_of_pin.setdefault((plain(owner), pin), net_ports[0])
                    connections = None
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    die = [value / units for value in die]
    components = {name: (master, x / units, y / units, orientation)
                  for name, (master, x, y, orientation) in components.items()}
    return die, components, port_of_pin


def centre(component, sizes):
    master, x, y, orientation = component
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orientation in ROTATED:
        width, height = height, width
    return x + width / 2, y + height / 2, (x, y, x + width, y + height)


def side_of(box, die):
    distances = {
        "west": box[0] - die[0],
        "south": box[1] - die[1],
        "east": die[2] - box[2],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    order, supply_by_master = read_settings(args.settings)
    sizes = read_sizes(args.lef)
    die, components, port_of_pin = read_def(args.def_path)

    pads = {name: part for name, part in components.items() if PAD_MASTER.match(part[0])}
    bonds = {name: part for name, part in components.items() if part[0] == BOND_MASTER}
    planned = sum(len(names) for names in order.values())
    if planned != PAD_COUNT:
        fail(f"the floorplan settings list {planned} pads, not {PAD_COUNT}")
    if len(pads) != PAD_COUNT:
        fail(f"{args.def_path} holds {len(pads)} pads, not {PAD_COUNT}")
    if bonds and len(bonds) != len(pads):
        fail(f"{len(bonds)} bond pads for {len(pads)} pads")

    # name, centre and side of every pad
    found = {side: [] for side in SIDES}
    for name, part in pads.items():
        master = part[0]
        if master in supply_by_master:
            label = supply_by_master[master]
        elif (name, "pad") in port_of_pin:
            label = port_of_pin[(name, "pad")]
        else:
            fail(f"pad {name} ({master}) has no port on its pad pin")
        _, _, box = centre(part, sizes)
        side = side_of(box, die)
        if bonds:
            bond = bonds.get(BOND_PREFIX + name)
            if bond is None:
                fail(f"pad {name} has no bond pad {BOND_PREFIX}{name}")
            x, y, _ = centre(bond, sizes)
        else:
            x, y, _ = centre(part, sizes)
        along = box[1] if side in ("west", "east") else box[0]
        domain = "core" if label in ("VDD", "VSS") else "I/O"
        found[side].append((along, label, master, x, y, domain))

    # order along each side against the floorplan settings
    rows = []
    for side in SIDES:
        placed = sorted(found[side])
        labels = [entry[1] for entry in placed]
        if labels != order[side]:
            missing = [name for name in order[side] if name not in labels]
            extra = [name for name in labels if name not in order[side]]
            detail = f"missing {' '.join(missing) or 'none'}, unplanned {' '.join(extra) or 'none'}"
            if not missing and not extra:
                detail = "same pads in another order"
            fail(f"{side} side differs from the floorplan settings: {detail}")
        for position, (_, label, master, x, y, domain) in enumerate(placed, 1):
            rows.append((side.capitalize(), str(position), label, master, f"{x:.2f}", f"{y:.2f}", domain))

    if bonds:
        basis = f"Centres are those of the {BOND_MASTER} bond pads"
    else:
        basis = "That layout has no bond pads, so the centres are those of the pad cells"
    header = ("Side", "Order", "Pad", "Cell", "x (um)", "y (um)", "Domain")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    text = [
        ".. Generated by flow/pad_table.py (make pad-table) from the final DEF of",
        f"   layout run {args.run}. Do not edit; the pad order comes from flow/settings.tcl.",
        "",
        textwrap.fill(f"Pad positions are taken from the final DEF of layout run {args.run}. {basis}.", 78),
        "",
        rule,
        line(header),
        rule,
    ]
    text += [line(row) for row in rows]
    text += [rule, ""]
    with open(args.output, "w") as output:
        output.write("\n".join(text))
    print(f"pad table: {len(rows)} pads, {'bond pad' if bonds else 'pad cell'} centres, wrote {args.output}")


if __name__ == "__main__":
    main()

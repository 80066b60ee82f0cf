import sys

# Adds a grounded capacitance to the driver node of each listed net of a
# SPEF file. The list gives the net and the added capacitance in fF.


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_add_cap.py IN.spef NETS.txt OUT.spef")
    source, nets_file, target = sys.argv[1:]
    extra = {}
    with open(nets_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 2:
                sys.exit("spef_add_cap: unparsed line in %s: %s" % (nets_file, line.strip()))
            extra[fields[0].replace("\\", "")] = float(fields[1])
    names = {}
    unit = None
    added = 0
    lines = open(source).read().split("\n")
    out = []
    index = 0
    section = None
    while index < len(lines):
        line = lines[index]
        if line.startswith("*C_UNIT"):
            value, scale = line.split()[1:3]
            unit = float(value) * {"PF": 1e3, "FF": 1.0, "NF": 1e6}[scale.upper()]
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif section == "map" and line.startswith("*") and len(line.split()) == 2:
            key, name = line.split()
            names[key] = name.replace("\\", "")
        elif line.startswith("*D_NET"):
            section = "net"
            if unit is None:
                sys.exit("spef_add_cap: no *C_UNIT before the first net")
            key, total = line.split()[1:3]
            name = names.get(key, key).replace("\\", "")
            block = [line]
            index += 1
            while index < len(lines) and not lines[index].startswith("*END"):
                block.append(lines[index])
                index += 1
            block.append(lines[index] if index < len(lines) else "*END")
            if name in extra:
                driver = None
                for entry in block:
                    parts = entry.split()
                    if len(parts) >= 3 and parts[0] in ("*I", "*P") and parts[2] in ("O", "B"):
                        driver = parts[1]
                        break
                if driver is None:
                    for entry in block:
                        parts = entry.split()
                        if len(parts) >= 2 and parts[0] in ("*I", "*P"):
                            driver = parts[1]
                            break
                cap_at = block.index("*CAP") if "*CAP" in block else None
                if driver is None or cap_at is None:
                    sys.exit("spef_add_cap: net %s has no driver or no *CAP section" % name)
                count = 0
                for entry in block[cap_at + 1:]:
                    if entry.startswith("*"):
                        break
                    count += 1
                value = extra[name] / unit
                block.insert(cap_at + 1 + count, "%d %s %g" % (count + 1, driver, value))
                block[0] = "*D_NET %s %g" % (key, float(total) + value)
                added += 1
            out.extend(block)
            index += 1
            continue
        out.append(line)
        index += 1
    if added == 0:
        sys.exit("spef_add_cap: no listed net found in %s" % source)
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    print("spef_add_cap: %d of %d listed nets annotated in %s" % (added, len(extra), target))


if __name__ == "__main__":
    main()

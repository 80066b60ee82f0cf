import re
import sys

# In the functional and BIST modes scan_en is held at 0, so every scan flop
# takes D and its SCD pin cannot reach Q. The constraints therefore drop the
# hold check and bound the setup path to SCD in those modes. This holds only
# if every SCE pin is driven from the scan_en port through its input pad,
# buffers and an even number of inverters, which this check traces in the
# netlist.

FLOP = re.compile(r"^sg13g2_sdf\w+$")

def parse(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin in ("X", "Y", "Q", "p2c", "L_LO", "L_HI"):
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = name
    assigns = dict((left.strip(), right.strip()) for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
    return cells, drivers, assigns


def trace(net, cells, drivers, assigns, port):
    inversions = 0
    path = []
    for _ in range(200):
        if net == port:
            return inversions, path
        if net in assigns:
            net = assigns[net]
            continue
        name = drivers.get(net)
        if name is None:
            return None, path + [net]
        master, pins = cells[name]
        path.append(name)
        if master == "sg13g2_tielo":
            return "low", path
        if re.match(r"^sg13g2_buf_\d+$", master):
            net = pins["A"]
        elif re.match(r"^sg13g2_inv_\d+$", master):
            inversions += 1
            net = pins["A"]
        elif master == "sg13g2_IOPadIn":
            net = pins["pad"]
        else:
            return None, path
    return None, path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_scan_enable.py NETLIST")
    cells, drivers, assigns = parse(sys.argv[1])
    flops = [name for name, (master, pins) in cells.items() if FLOP.match(master)]
    if not flops:
        sys.exit("scan enable: FAIL: no scan flop in %s" % sys.argv[1])
    bad = []
    tied = 0
    for name in flops:
        master, pins = cells[name]
        net = pins.get("SCE")
        if not net:
            bad.append((name, "SCE unconnected"))
            continue
        inversions, path = trace(net, cells, drivers, assigns, "scan_en")
        if inversions == "low":
            # a spare flop's SCE is tied low, which holds SCD off in every mode
            tied += 1
        elif inversions is None:
            bad.append((name, "SCE reaches %s, not scan_en" % (path[-1] if path else net)))
        elif inversions % 2:
            bad.append((name, "SCE is scan_en inverted"))
    for name, reason in bad[:10]:
        print("scan enable: %s: %s" % (name, reason))
    if bad:
        sys.exit("scan enable: FAIL: %d of %d scan flops have an SCE that scan_en does not hold at 0" % (len(bad), len(flops)))
    print("scan enable: PASS: the SCE pins of %d scan flops follow scan_en through buffers, %d are tied low"
          % (len(flops) - tied, tied))


if __name__ == "__main__":
    main()

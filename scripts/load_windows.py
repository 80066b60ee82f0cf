#!/usr/bin/env python3
import glob
import sys
from pathlib import Path


def load(path):
    singles, held, bounds, units = [], [], [], []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "S":
            singles.append(float(fields[1]))
        elif kind == "H":
            held.append((float(fields[1]), int(fields[2])))
        elif kind == "B":
            bounds.append(float(fields[1]))
        elif kind == "U":
            units.append([float(fields[1])] + [int(x) for x in fields[2:]])
        else:
            sys.exit(f"load windows: FAIL: {path}:{number}: unparsed line")
    return singles, held, bounds, units


def held_at(held, time):
    state = 1
    for when, value in held:
        if when > time:
            break
        state = value
    return state


# A microsecond is idle when no single arrives and nothing is held, every lane
# sends markers, items are merged, every lane is enabled and merged time
# advances at least half as fast as real time.
def idle_intervals(singles, held, bounds, units):
    steps = []
    for previous, current in zip(units, units[1:]):
        start, end = previous[0], current[0]
        delta = [current[k] - previous[k] for k in range(1, 8)]
        ts_step = (current[8] - previous[8]) % (1 << 40)
        no_single = not any(start < t <= end for t in singles)
        hold_free = held_at(held, start) == 0 and not any(start < h <= end for h, _ in held)
        idle = no_single and hold_free and all(x > 0 for x in delta[:5]) and delta[6] == 0 and 32000 <= ts_step <= 128000
        steps.append((start, end, idle, delta[5]))
    intervals = []
    first = None
    for start, end, idle, busy in steps + [(0, 0, False, 0)]:
        if idle and first is None:
            first = start
            busy_cycles = 0
        if idle:
            last = end
            busy_cycles += busy
        if not idle and first is not None:
            intervals.append((last - first, first, last, busy_cycles, len([b for b in bounds if first <= b <= last])))
            first = None
    return sorted(intervals, reverse=True)


folder = Path(sys.argv[1])
logs = sorted(glob.glob(str(folder / "*.txt")))
if not logs:
    sys.exit(f"load windows: FAIL: no probe output in {folder}")
for path in logs:
    singles, held, bounds, units = load(path)
    if len(units) < 2:
        sys.exit(f"load windows: FAIL: {path} holds no microsecond records")
    print(f"{Path(path).stem}: {len(singles)} singles, first at {min(singles, default=0):.1f} ns, last at {max(singles, default=0):.1f} ns")
    for length, first, last, busy, boundaries in idle_intervals(singles, held, bounds, units)[:4]:
        print(f"  idle {length:.0f} ns from {first:.0f} to {last:.0f}, pass busy {100.0 * busy / (length / 10):.1f}%, "
              f"{boundaries} frame boundaries")

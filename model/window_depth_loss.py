#!/usr/bin/env python3
import argparse
import random
import sys
from collections import Counter
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.ascolite_model import (  # noqa: E402
    DELAYED, LANES, PROMPT, TS_MASK, Config, Single, encode_item, merge, run,
)

SLOT = 5120
DEPTHS = (16, 24)

# slot-bound lanes put at most 19 earlier singles within the widest D + W (16,895 LSB), and Poisson
# arrivals at 50 M/s come nowhere near 64; each stream's count is checked, so 64 entries stand for an
# unlimited window
UNLIMITED = 64

SETTINGS = (
    ("widest", Config(coinc_width=4095, delay_offset=12800)),
    ("reset values", Config()),
)


# each lane's k-th single lies anywhere in slot k, so the lane never falls behind its own time
def slot_times(generator, count):
    return [slot * SLOT + generator.randrange(SLOT) for slot in range(count)]


# a Poisson process at the lane rate; the lane sends such bursts late, within its skew budget
def poisson_times(generator, count):
    times = []
    ts = 0.0
    for _ in range(count):
        ts += generator.expovariate(1.0 / SLOT)
        times.append(int(ts))
    return times


ARRIVALS = (
    ("slot-bound", slot_times),
    ("Poisson", poisson_times),
)


def full_lanes(times_of, slots, seed):
    generator = random.Random(seed)
    lanes = []
    for _ in range(LANES):
        items = []
        for ts in times_of(generator, slots):
            items.append(encode_item(Single(generator.randrange(1024), generator.randrange(1024), ts & TS_MASK)))
        lanes.append(items)
    return lanes


def most_in_reach(lanes, reach):
    times = [word & TS_MASK for _, word in merge(lanes)]
    if any(later < earlier for earlier, later in zip(times, times[1:])):
        raise SystemExit("the lanes drifted beyond the merge's compare range")
    most = 0
    oldest = 0
    for newest, ts in enumerate(times):
        while ts - times[oldest] >= reach:
            oldest += 1
        most = max(most, newest - oldest)
    return most


def pair_kinds(result):
    return Counter(word >> 62 for word in result.pairs)


def main():
    parser = argparse.ArgumentParser(description="pairs that a window of limited depth misses at 50 M singles/s")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slots", type=int, default=25000, help="slots per lane (80 ns each)")
    arguments = parser.parse_args()

    print(f"seed {arguments.seed}, {arguments.slots} singles per lane, {LANES * arguments.slots} in all at 50 M/s")
    print()
    print(f"{'arrivals':<12}{'setting':<14}{'depth':>6}{'prompt':>9}{'missed':>8}{'share':>9}"
          f"{'delayed':>9}{'missed':>8}{'share':>9}{'most':>6}")
    for arrivals, times_of in ARRIVALS:
        lanes = full_lanes(times_of, arguments.slots, arguments.seed)
        for name, cfg in SETTINGS:
            most = most_in_reach(lanes, cfg.offset() + cfg.width())
            if most >= UNLIMITED:
                raise SystemExit(f"{arrivals}, {name}: {most} singles within D + W, the reference depth is {UNLIMITED}")
            reference = pair_kinds(run(replace(cfg, window_depth=UNLIMITED), lanes))
            for depth in DEPTHS:
                found = pair_kinds(run(replace(cfg, window_depth=depth), lanes))
                cells = []
                for kind in (PROMPT, DELAYED):
                    missed = reference[kind] - found[kind]
                    if missed < 0:
                        raise SystemExit(f"{arrivals}, {name}, depth {depth}: more pairs than the unlimited window")
                    cells.append(f"{reference[kind]:>9}{missed:>8}{100.0 * missed / max(reference[kind], 1):>8.3f}%")
                print(f"{arrivals:<12}{name:<14}{depth:>6}{''.join(cells)}{most:>6}")
    print()
    print("most: the largest number of earlier singles within D + W of one arrival")


if __name__ == "__main__":
    main()

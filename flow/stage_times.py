import pathlib
import sys
import time


def fail(message):
    sys.exit(f"stage times: FAIL: {message}")


def read_log(path):
    # only the lines after the last run marker belong to this run
    if not path.exists():
        fail(f"no {path}")
    events = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3 or words[1] not in ("start", "end", "failed") or not words[2].isdigit():
            fail(f"{path}:{number} does not parse: {line.strip()[:80]}")
        if words[0] == "run":
            events = []
        events.append((words[0], words[1], int(words[2])))
    return events


def stage_rows(events, order):
    started = {}
    minutes = {}
    failed = set()
    for stage, kind, stamp in events:
        if stage == "run":
            continue
        if kind == "start":
            started[stage] = stamp
        elif kind == "failed":
            failed.add(stage)
        elif stage not in started:
            fail(f"stage {stage} ends without a start")
        else:
            minutes[stage] = minutes.get(stage, 0.0) + (stamp - started.pop(stage)) / 60

    now = int(time.time())
    names = list(order) + [stage for stage, _, _ in events if stage != "run" and stage not in order]
    rows = []
    stopped = False
    for stage in dict.fromkeys(names):
        if stage in started:
            rows.append((stage, f"did not finish ({(now - started[stage]) / 60:.1f} so far)"))
            stopped = True
        elif stage in minutes:
            rows.append((stage, f"{minutes[stage]:.1f}" + (" failed" if stage in failed else "")))
        else:
            rows.append((stage, "not reached" if stopped else "up to date"))
    return rows, stopped


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stage_times.py LOG TABLE [STAGE ...]")
    log = pathlib.Path(sys.argv[1])
    table = pathlib.Path(sys.argv[2])
    events = read_log(log)
    rows, unfinished = stage_rows(events, sys.argv[3:])

    # a run that stopped has no last event, so it is timed to now
    stamps = [stamp for _, _, stamp in events]
    if events and events[0][0] == "run":
        last = int(time.time()) if unfinished else max(stamps)
        rows.append(("whole run, wall clock", f"{(last - stamps[0]) / 60:.1f}"))
    width = max(len(stage) for stage, _ in rows + [("Stage", "")])
    lines = [f"{'Stage':<{width}}  Minutes"] + [f"{stage:<{width}}  {value}" for stage, value in rows]
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import collections
import csv
import sys

SETUP_SESSION = "func_aged_SS"
HOLD_SESSIONS = ("func_aged_FF", "func_aged_SS", "shift_aged_FF", "shift_aged_SS")
HOLD_MARGIN_PS = 5.0
SETUP_BINS = (0, 20, 50, 100, 200, 400, float("inf"))
HOLD_BINS = (10, 20, 30, 50, 100, float("inf"))


def load(folder, session):
    with open(f"{folder}/{session}.cells.tsv") as handle:
        return {row["name"]: row for row in csv.DictReader(handle, delimiter="\t")}


def number(text):
    return None if text in ("NA", "") else float(text)


def histogram(values, bins):
    counts = collections.Counter()
    for value in values:
        for bound in bins:
            if value < bound:
                counts[bound] += 1
                break
    low = None
    cells = []
    for bound in bins:
        label = f"<{bound:g}" if low is None else (f">={low:g}" if bound == float("inf") else f"{low:g}-{bound:g}")
        cells.append(f"{label}: {counts[bound]}")
        low = bound
    return ", ".join(cells)


def chains(cells, origins):
    """Maximal runs of cells of the given origins, each driving the next."""
    members = {name for name, row in cells.items() if row["origin"] in origins}
    drives = collections.defaultdict(list)
    for name in members:
        driver = cells[name]["driver"]
        if driver in members:
            drives[driver].append(name)
    heads = [name for name in members if cells[name]["driver"] not in members]
    runs = []
    for head in heads:
        run = [head]
        while len(drives[run[-1]]) == 1:
            run.append(drives[run[-1]][0])
        runs.append(run)
    return runs


def main(folder):
    setup = load(folder, SETUP_SESSION)
    hold = {session: load(folder, session) for session in HOLD_SESSIONS}

    # SETUP REPAIR CELLS
    print(f"setup slack through the cell ({SETUP_SESSION}, ps)")
    for origin in ("setup repair, buffers", "setup repair, rebuilt logic", "placement repair, in global placement",
                   "placement repair, buffers"):
        rows = [row for row in setup.values() if row["origin"] == origin]
        slacks = [number(row["slack_max"]) for row in rows]
        timed = [value for value in slacks if value is not None]
        spare = sum(1 for row in rows if number(row["slack_max"]) is not None and number(row["delay_max"]) is not None
                    and number(row["slack_max"]) - number(row["delay_max"]) >= 100)
        print(f"  {origin}: {len(rows)} one-input cells, {len(rows) - len(timed)} untimed; {histogram(timed, SETUP_BINS)}")
        print(f"    slack less the cell's own delay at least 100 ps: {spare}")

    runs = [run for run in chains(setup, {"setup repair, buffers"}) if len(run) >= 2]
    in_runs = sum(len(run) for run in runs)
    slack_of = lambda run: number(setup[run[-1]]["slack_max"])
    loose = [run for run in runs if slack_of(run) is not None and slack_of(run) >= 100]
    delay_of = lambda run: sum(number(setup[name]["delay_max"]) or 0.0 for name in run)
    loose_spare = [run for run in loose if slack_of(run) - delay_of(run) >= 100]
    print(f"  setup repair chains of two or more buffers: {len(runs)} chains, {in_runs} buffers")
    print(f"    ending at 100 ps of slack or more: {len(loose)} chains, {sum(len(run) for run in loose)} buffers;"
          f" of them {len(loose_spare)} chains ({sum(len(run) for run in loose_spare)} buffers) keep 100 ps"
          " with the chain's whole delay taken off")

    # HOLD REPAIR CELLS
    # The binding hold slack of a cell is the least over the sessions.
    print(f"hold slack through the cell, least of {', '.join(HOLD_SESSIONS)} (ps)")
    binding = {}
    for name, row in hold["func_aged_FF"].items():
        if not row["origin"].startswith("hold repair"):
            continue
        values = [number(hold[session][name]["slack_min"]) for session in HOLD_SESSIONS if name in hold[session]]
        values = [value for value in values if value is not None]
        binding[name] = min(values) if values else None
    cells = hold["func_aged_FF"]
    for origin in sorted({cells[name]["origin"] for name in binding}):
        names = [name for name in binding if cells[name]["origin"] == origin]
        timed = [binding[name] for name in names if binding[name] is not None]
        print(f"  {origin}: {len(names)} cells, {len(names) - len(timed)} untimed; {histogram(timed, HOLD_BINS)}")

    # Each chain of hold buffers could lose its smallest delays while every
    # session keeps its slack above the margin. This is an estimate from the
    # buffers' own delays, since a removed buffer changes its neighbours'
    # loads and slews.
    removable = collections.Counter()
    total = collections.Counter()
    hold_origins = {row["origin"] for row in cells.values() if row["origin"].startswith("hold repair")}
    for run in chains(cells, hold_origins):
        origin = cells[run[-1]]["origin"]
        total[origin] += len(run)
        excess = {}
        for session in HOLD_SESSIONS:
            slack = number(hold[session][run[-1]]["slack_min"])
            if slack is not None:
                excess[session] = slack - HOLD_MARGIN_PS
        if not excess:
            continue
        taken = dict.fromkeys(excess, 0.0)
        for name in sorted(run, key=lambda name: number(cells[name]["delay_min"]) or 0.0):
            delays = {session: max(number(hold[session][name]["delay_min"]) or 0.0, 0.0) for session in excess}
            if any(taken[session] + delays[session] > excess[session] for session in excess):
                break
            for session in excess:
                taken[session] += delays[session]
            removable[origin] += 1
    print(f"  hold buffers whose removal keeps the {HOLD_MARGIN_PS:g} ps margin in every session (estimate, own delays):")
    for origin in sorted(total):
        print(f"    {origin}: {removable[origin]} of {total[origin]}")


if __name__ == "__main__":
    main(sys.argv[1])

#!/usr/bin/env python3
"""Compare the port slacks of the timing models with flat timing of the block.

Usage: views_compare.py REASONS TABLE MODEL_RESULT FLAT_RESULT [MODEL_RESULT FLAT_RESULT ...]

Each result is written by scripts/views_check.tcl for one corner and mode.
Every functional data port is compared on the late and the early side. A
difference of more than 2 ps fails unless a line of REASONS covers it. TABLE
gets the worst-slack port of each kind and clock, and the largest difference
of each kind over all ports, as reStructuredText.
"""

import fnmatch
import sys

LIMIT_PS = 2.0
PORTS = ("ev_*", "res_*", "rp_*")
KINDS = {("input", "max"): "input setup", ("input", "min"): "input hold",
         ("output", "max"): "clock to output, late", ("output", "min"): "clock to output, early"}


def read_result(path):
    header = None
    rows = {}
    for line in open(path):
        fields = line.split()
        if line.startswith("# view"):
            header = dict(zip(fields[1::2], fields[2::2]))
            continue
        if line.startswith("#") or not fields:
            continue
        if len(fields) != 5:
            raise SystemExit(f"views_compare: unreadable line in {path}: {line.rstrip()}")
        pin, direction, clock, side, slack = fields
        rows[(pin, side)] = (direction, clock, None if slack == "none" else float(slack))
    if header is None or not rows:
        raise SystemExit(f"views_compare: {path} has no header or no rows")
    return header, rows


def read_reasons(path):
    reasons = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split(None, 7)
        if len(fields) != 8:
            raise SystemExit(f"views_compare: unreadable reason: {line.rstrip()}")
        corner, mode, kind, clock, port, low, high, text = fields
        reasons.append((corner, mode, kind, clock, port, float(low), float(high), text.strip()))
    return reasons


def reason_for(reasons, corner, mode, kind, clock, port, difference):
    for pattern in reasons:
        if (fnmatch.fnmatch(corner, pattern[0]) and fnmatch.fnmatch(mode, pattern[1])
                and pattern[2] == kind.replace(" ", "_").replace(",", "") and fnmatch.fnmatch(clock, pattern[3])
                and fnmatch.fnmatch(port, pattern[4]) and pattern[5] <= difference <= pattern[6]):
            return pattern[7]
    return None


def main():
    if len(sys.argv) < 5 or len(sys.argv) % 2 == 0:
        raise SystemExit("usage: views_compare.py REASONS TABLE MODEL_RESULT FLAT_RESULT [...]")
    reasons = read_reasons(sys.argv[1])
    table = []
    spread = []
    failures = []
    for model_path, flat_path in zip(sys.argv[3::2], sys.argv[4::2]):
        model_head, model = read_result(model_path)
        flat_head, flat = read_result(flat_path)
        if model_head.get("view") != "model" or flat_head.get("view") != "flat":
            raise SystemExit(f"views_compare: {model_path} and {flat_path} are not a model and a flat result")
        corner, mode = model_head["corner"], model_head["mode"]
        if (flat_head["corner"], flat_head["mode"]) != (corner, mode):
            raise SystemExit(f"views_compare: {model_path} and {flat_path} differ in corner or mode")
        worst = {}
        largest = {}
        for (pin, side), (direction, clock, flat_slack) in sorted(flat.items()):
            port = pin.split("/")[-1]
            if not any(fnmatch.fnmatch(port, pattern) for pattern in PORTS):
                continue
            if (pin, side) not in model:
                failures.append(f"{corner} {mode} {pin} {side}: not in the model result")
                continue
            model_slack = model[(pin, side)][2]
            if flat_slack is None and model_slack is None:
                continue
            kind = KINDS[(direction, side)]
            if flat_slack is None or model_slack is None:
                failures.append(f"{corner} {mode} {kind} {pin}: timed in one view only")
                continue
            difference = model_slack - flat_slack
            reason = None
            if abs(difference) > LIMIT_PS:
                reason = reason_for(reasons, corner, mode, kind, clock, port, difference)
                if reason is None:
                    failures.append(f"{corner} {mode} {kind} {pin}: model {model_slack:+.2f} ps, "
                                    f"flat {flat_slack:+.2f} ps, {difference:+.2f} ps without a listed reason")
            key = (kind, clock)
            if key not in worst or flat_slack < worst[key][1]:
                worst[key] = (port, flat_slack, model_slack, difference, reason)
            if kind not in largest or abs(difference) > abs(largest[kind][1]):
                largest[kind] = (port, difference, reason)
        for (kind, clock), (port, flat_slack, model_slack, difference, reason) in sorted(worst.items()):
            table.append([f"{corner} {mode.split('_')[1]}", kind, clock, port, f"{model_slack:+.2f}",
                          f"{flat_slack:+.2f}", f"{difference:+.2f}", reason or ""])
        for kind, (port, difference, reason) in sorted(largest.items()):
            spread.append([f"{corner} {mode.split('_')[1]}", kind, port, f"{difference:+.2f}", reason or ""])

    with open(sys.argv[2], "w") as file:
        file.write("Generated by scripts/views_compare.py (make views-check), in ps. The difference is the\n"
                   "model's slack less the flat slack.\n\n")
        file.write(".. list-table::\n   :header-rows: 1\n\n")
        header = ["Model", "Arc", "Clock", "Port", "Model", "Flat", "Difference", "Reason"]
        for row in [header] + table:
            file.write("   * - " + "\n     - ".join(row) + "\n")
        file.write("\nLargest difference of each kind over every functional data port:\n\n")
        file.write(".. list-table::\n   :header-rows: 1\n\n")
        for row in [["Model", "Arc", "Port", "Difference", "Reason"]] + spread:
            file.write("   * - " + "\n     - ".join(row) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"VIEWS CHECK FAIL: {len(failures)} arcs")
        sys.exit(1)
    print(f"VIEWS CHECK PASS: {len(table)} arcs in the table, every functional data port within "
          f"{LIMIT_PS:g} ps or a listed reason")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write the block's constraints for each mode with the port budgets as figures.

Usage: write_sdc.py FLOW_SDC ARRIVALS_DIR OUT_DIR RUN

FLOW_SDC is flow/grazer.sdc. ARRIVALS_DIR holds one result of
scripts/sdc_timing.tcl for each mode and corner (flow_MODE_CORNER.txt), with
the early and late arrival of each clock at the register that the port budgets
count from. The written files grazer_func.sdc and grazer_shift.sdc read
without the sign-off command, since each port delay is the budget plus or
minus that arrival.
"""

import os
import re
import sys

MODES = {"func": ("func_aged", "func_fresh"), "shift": ("shift_aged", "shift_fresh")}
CORNERS = ("SS", "TT", "FF")
CLOCKS = {"core": "core_clk", "reg": "reg_clk"}

# Against a reference register the timer takes that register's late arrival
# on the max side and its early arrival on the min side, for input and output
# delays alike: the setup check of an output counts from the late arrival and
# its hold check from the early one (sdc-check on layout 13, where an output
# path was the worst port path for the first time).
ARRIVAL = {("input", "max"): ("+", "late"), ("input", "min"): ("+", "early"),
           ("output", "max"): ("-", "late"), ("output", "min"): ("-", "early")}


def read_arrivals(directory, mode, corner):
    path = os.path.join(directory, f"flow_{mode}_{corner}.txt")
    found = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "arrival":
            found[fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
    if set(found) != set(CLOCKS.values()):
        raise SystemExit(f"write_sdc: {path} lacks the arrival of a clock")
    return found


def body(flow_lines):
    """The flow's constraints after the mode section, with the budgets resolved."""
    start = next(index for index, line in enumerate(flow_lines) if line.startswith("set shift "))
    out = []
    rewritten = 0
    for line in flow_lines[start:]:
        if line.startswith("source /opt/signoff/sdc.tcl") or re.match(r"set (core|reg)_ref \[at_mean_arrival", line):
            continue
        found = re.match(r"(\s*)set_(input|output)_delay \{\*\}\$(core|reg)_ref -(max|min) (\S+) (.*)$", line)
        if found:
            indent, direction, clock, side, budget, ports = found.groups()
            sign, edge = ARRIVAL[(direction, side)]
            line = (f"{indent}set_{direction}_delay -clock {CLOCKS[clock]} -{side} "
                    f"[expr {{{budget} {sign} ${clock}_{edge}}}] {ports}")
            rewritten += 1
        if "at_mean_arrival" in line or "mean_clock_arrival" in line or "/opt/signoff" in line or "_ref" in line:
            raise SystemExit(f"write_sdc: line left unresolved: {line}")
        out.append(line)
    if rewritten == 0:
        raise SystemExit("write_sdc: no port delay found in the flow's constraints")
    return out, rewritten


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: write_sdc.py FLOW_SDC ARRIVALS_DIR OUT_DIR RUN")
    flow_sdc, directory, out_dir, run = sys.argv[1:]
    flow_lines = open(flow_sdc).read().split("\n")
    lines, rewritten = body(flow_lines)
    for name, modes in MODES.items():
        table = []
        pins = set()
        for mode in modes:
            table.append(f"  {mode} {{")
            for corner in CORNERS:
                arrivals = read_arrivals(directory, mode, corner)
                figures = " ".join(f"{clock} {{{early:.2f} {late:.2f}}}"
                                   for clock, (early, late, pin) in sorted(arrivals.items()))
                pins.update(f"{clock} at {pin}" for clock, (early, late, pin) in arrivals.items())
                table.append(f"    {corner} {{{figures}}}")
            table.append("  }")
        head = [
            f"# Written by scripts/write_sdc.py (make views) from {flow_sdc} and the clock",
            f"# arrivals of {run}, for the {dict(func='functional', shift='shift')[name]} modes.",
            "",
            "# AGE AND CORNER",
            "# grazer_age (aged or fresh) and grazer_corner (SS, TT or FF) are read as Tcl",
            "# variables, or else from the environment as GRAZER_AGE and GRAZER_CORNER.",
            "foreach name {grazer_age grazer_corner} {",
            "  if {![info exists ::$name]} {",
            "    set ::$name $::env([string toupper $name])",
            "  }",
            "}",
            f"set mode {name}_$::grazer_age",
            f"if {{$mode ni {{{' '.join(modes)}}} || $::grazer_corner ni {{{' '.join(CORNERS)}}}}} {{",
            f"  error \"grazer_{name}.sdc: unknown age '$::grazer_age' or corner '$::grazer_corner'\"",
            "}",
            "",
            "# CLOCK ARRIVALS",
            "# Early and late arrival of each clock's rising edge in ps, with the tree",
            "# propagated, at the register whose arrival lies nearest the clock's mean",
            "# at the corner. The port budgets count from these arrivals.",
            "set arrivals [dict get {",
        ] + table + [
            "} $mode $::grazer_corner]",
            "lassign [dict get $arrivals core_clk] core_early core_late",
            "lassign [dict get $arrivals reg_clk] reg_early reg_late",
            "",
        ]
        path = os.path.join(out_dir, f"grazer_{name}.sdc")
        with open(path, "w") as file:
            file.write("\n".join(head + lines))
        print(f"write_sdc: {path} with {rewritten} port delays resolved, references {', '.join(sorted(pins))}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copy a timing model with the setup tables of one pin moved by a number of ps.

Usage: shift_model_arc.py MODEL OUT PIN PS
"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: shift_model_arc.py MODEL OUT PIN PS")
    model, out, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    lines = open(model).read().split("\n")
    inside = setup = False
    moved = 0
    for index, line in enumerate(lines):
        found = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if found:
            inside = found.group(1) == pin
        if inside and "timing_type" in line:
            setup = "setup_rising" in line
        if inside and setup and re.search(r'"[-0-9.,]+"', line):
            lines[index] = re.sub(r'"([-0-9.,]+)"', lambda match: '"' + ",".join(
                f"{float(value) + shift:g}" for value in match.group(1).split(",")) + '"', line)
            moved += 1
    if moved == 0:
        raise SystemExit(f"shift_model_arc: no setup table of {pin} in {model}")
    open(out, "w").write("\n".join(lines))
    print(f"shift_model_arc: {moved} rows of {pin} moved by {shift:g} ps")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copy a written SDC with the core_clk arrivals of its first SS row moved.

Usage: move_arrival.py SDC OUT PS

The early arrival moves later and the late one earlier, by PS each. On
layout 13 that made the input paths of that row look 5 ps better than they
are and the output paths 5 ps worse, in setup and hold.
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: move_arrival.py SDC OUT PS")
    text = open(sys.argv[1]).read()
    shift = float(sys.argv[3])
    pattern = r"(    SS \{core_clk \{)([-0-9.]+) ([-0-9.]+)\}"
    if not re.search(pattern, text):
        raise SystemExit(f"move_arrival: no SS row in {sys.argv[1]}")
    text = re.sub(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) + shift:.2f} "
                  f"{float(match.group(3)) - shift:.2f}}}", text, count=1)
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copy a written SDC with the late core_clk arrival of its first SS row moved.

Usage: move_arrival.py SDC OUT PS
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: move_arrival.py SDC OUT PS")
    text = open(sys.argv[1]).read()
    pattern = r"(    SS \{core_clk \{[-0-9.]+ )([-0-9.]+)\}"
    if not re.search(pattern, text):
        raise SystemExit(f"move_arrival: no SS row in {sys.argv[1]}")
    text = re.sub(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) + float(sys.argv[3]):.1f}}}",
                  text, count=1)
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()

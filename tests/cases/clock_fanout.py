#!/usr/bin/env python3
"""Write a small placed DEF whose clock port drives 240 scan flops through one
BUFx2, a clock tree that breaks the 60 ps clock slew limit, for the failing
case of scripts/report_clocks.tcl. Usage: clock_fanout.py OUT.def"""

import sys

FLOPS = 240
ROW_HEIGHT = 270
SITE = 54
FLOP_SITES = 22


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    rows = 24
    per_row = (FLOPS + rows - 1) // rows
    width = (per_row * FLOP_SITES + 40) * SITE
    height = (rows + 2) * ROW_HEIGHT
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN clock_fanout ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
        f"COMPONENTS {FLOPS + 1} ;",
        f"    - u_root BUFx2_ASAP7_75t_L + PLACED ( {SITE * 4} {ROW_HEIGHT} ) N ;",
    ]
    for index in range(FLOPS):
        row = 1 + index // per_row
        x = (30 + (index % per_row) * FLOP_SITES) * SITE
        orient = "N" if row % 2 else "FS"
        lines.append(f"    - u_flop_{index} SDFHx1_ASAP7_75t_L + PLACED ( {x} {row * ROW_HEIGHT} ) {orient} ;")
    lines += [
        "END COMPONENTS",
        "PINS 1 ;",
        "    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK",
        "      + PORT",
        "        + LAYER M4 ( -12 -12 ) ( 12 12 )",
        f"        + PLACED ( 12 {ROW_HEIGHT + 135} ) N ;",
        "END PINS",
        "NETS 2 ;",
        "    - core_clk ( PIN core_clk ) ( u_root A ) + USE CLOCK ;",
        "    - clk_leaf ( u_root Y ) "
        + " ".join(f"( u_flop_{index} CLK )" for index in range(FLOPS))
        + " + USE CLOCK ;",
        "END NETS",
        "END DESIGN",
    ]
    with open(sys.argv[1], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

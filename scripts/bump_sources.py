#!/usr/bin/env python3
"""Print the [power] feed points of signoff/grazer.toml from the bump array.

Each rail has a bump every 50 um, VDD from (12.5, 12.5) and VSS from (37.5, 37.5)
um, each on a 16 um pad. A pad feeds every M9 strap of its own net that lies
under it, at three points along the strap 6 um apart. Bumps over the notch feed
nothing. The strap places follow flow/pdn.tcl.
"""

DIE = (313.632, 250.560)
NOTCH = (188.190, 137.700)
BUMP_PITCH = 50.0
PAD = 16.0
STRAP_WIDTH = 1.6
STRAP_PITCH = 10.8
STRAP_TOP_EAST = 136.835                      # straps east of the notch's west edge stop here
RAILS = {"VDD": (12.5, 8.1), "VSS": (37.5, 2.7)}   # first bump, first M9 strap centre


def strap_top(x):
    return STRAP_TOP_EAST if x + STRAP_WIDTH / 2 > NOTCH[0] else DIE[1]


def points(net):
    bump_origin, first_strap = RAILS[net]
    reach = PAD / 2 - STRAP_WIDTH / 2
    result = []
    y = bump_origin
    while y < DIE[1]:
        x = bump_origin
        while x < DIE[0]:
            if not (x >= NOTCH[0] and y >= NOTCH[1]):
                strap = first_strap
                while strap < DIE[0]:
                    if abs(strap - x) <= reach:
                        for dy in (-6.0, 0.0, 6.0):
                            if 0.5 <= y + dy <= strap_top(strap) - 0.5:
                                result.append((round(strap, 3), round(y + dy, 3)))
                    strap += STRAP_PITCH
            x += BUMP_PITCH
        y += BUMP_PITCH
    return result


def main():
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x}, {y}]' for x, y in points(net))
        print(f"sources.{net} = [{entries}]")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes the cells and ports of a flat gate netlist as Tcl lists.

netlist_cells.py NETLIST OUTPUT.tcl

OUTPUT sets patch_ports to {name direction width} entries and patch_cells to
{instance master {pin net ...}} entries, with escaped names unescaped. The ECO
stage sources it to add the patch's cells to a routed database.
"""
import re
import sys


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def tcl_word(text):
    return "{" + text + "}"


def main():
    source, output = sys.argv[1], sys.argv[2]
    text = re.sub(r"/\*.*?\*/", "", open(source).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;", text, re.M):
        width = 1 if match.group(2) is None else abs(int(match.group(3)) - int(match.group(4))) + 1
        ports.append((unescape(match.group(5)), match.group(1), width))
    if not ports:
        sys.exit(f"netlist_cells: no ports in {source}")

    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"netlist_cells: {source} has assign statements, which the ECO cannot place")

    cells = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, instance, body = match.group(1), unescape(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)
        if not pins:
            sys.exit(f"netlist_cells: cell {instance} has no pins")
        cells.append((instance, master, [(pin, unescape(net)) for pin, net in pins]))
    if not cells:
        sys.exit(f"netlist_cells: no cells in {source}")

    with open(output, "w") as out:
        out.write(f"# Written by scripts/netlist_cells.py from {source}.\n")
        out.write("set patch_ports {\n")
        for name, direction, width in ports:
            out.write(f"  {{{name} {direction} {width}}}\n")
        out.write("}\nset patch_cells {\n")
        for instance, master, pins in cells:
            pairs = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins)
            out.write(f"  {{{tcl_word(instance)} {master} {{{pairs}}}}}\n")
        out.write("}\n")
    print(f"netlist_cells: {len(cells)} cells, {len(ports)} ports")


if __name__ == "__main__":
    main()

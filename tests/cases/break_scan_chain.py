#!/usr/bin/env python3
import re
import sys

netlist, output, fault = sys.argv[1], sys.argv[2], sys.argv[3]
with open(netlist) as file:
    text = file.read()

# The scan flop halfway down the file, which sits inside some chain
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S))
if not flops:
    sys.exit("break_scan_chain: no scan flop in the netlist")
flop = flops[len(flops) // 2]
pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", flop.group(2)))

# FAULTS
# si: the scan input is wired to the flop's own D net, as a stitch onto the
# wrong pin would leave it. se: the scan enable is tied low, so the flop
# captures D in shift while every chain connection still looks right.
if fault == "si":
    body = flop.group(2).replace(f".SI({pins['SI']})", f".SI({pins['D']})")
elif fault == "se":
    body = flop.group(2).replace(f".SE({pins['SE']})", ".SE(1'b0)")
else:
    sys.exit(f"break_scan_chain: unknown fault {fault}")
if body == flop.group(2):
    sys.exit(f"break_scan_chain: {fault} of {flop.group(1)} not found")

with open(output, "w") as file:
    file.write(text[:flop.start(2)] + body + text[flop.end(2):])
print(f"break_scan_chain: {fault} fault on {flop.group(1)}")

#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

CHAINS = 16
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Instances of the flat top module as (cell, name, {pin: net})."""
    with open(path) as file:
        stream = tokens(file.read())
    instances = []
    aliases = []
    for token in stream:
        if token in ("module", "input", "output", "inout", "wire"):
            for token in stream:
                if token == ";":
                    break
        elif token == "endmodule":
            break
        elif token == "assign":
            statement = []
            for token in stream:
                if token == ";":
                    break
                statement.append(token)
            if len(statement) != 3 or statement[1] != "=":
                sys.exit(f"scan_chains: cannot read assign {' '.join(statement)}")
            aliases.append((statement[0], statement[2]))
        else:
            cell = token
            name = next(stream)
            if next(stream) != "(":
                sys.exit(f"scan_chains: cannot read the statement at {cell} {name}")
            pins = {}
            depth = 1
            pin = None
            value = []
            for token in stream:
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 1 and pin is not None:
                        pins[pin] = value[0] if len(value) == 1 else tuple(value)
                        pin = None
                    if depth == 0:
                        break
                elif token == "." and depth == 1:
                    pin = next(stream)
                    value = []
                elif depth == 2 and token not in "{},":
                    value.append(token)
            if next(stream) != ";":
                sys.exit(f"scan_chains: no semicolon after instance {name}")
            instances.append((cell, name, pins))
    return instances, aliases


netlist, out_dir = sys.argv[1], sys.argv[2]
instances, aliases = read_netlist(netlist)

# NET LOADS
# Only the loads that a chain can pass through are kept: SI of scan flops and
# A of buffers, inverters and delay cells. Timing repair can also put a clock
# inverter (CKINVDC) on a scan path. An assign joins two nets.
loads = defaultdict(list)
for cell, name, pins in instances:
    if cell.startswith("SDFH") and "SI" in pins:
        loads[pins["SI"]].append(("flop", name, pins.get("QN")))
    elif re.match(r"(BUF|HB|INV|CKINV)", cell) and "A" in pins:
        kind = "inverter" if "INV" in cell else "buffer"
        loads[pins["A"]].append((kind, name, pins.get("Y")))
for left, right in aliases:
    loads[right].append(("buffer", f"assign {left}", left))

# CHAINS
# From each net the search runs through buffers and inverters to the scan
# inputs and scan outputs that it reaches, and a chain goes on only where it
# reaches exactly one. Functional fanout of QN through an inverter is passed by.
def next_stops(net):
    stops = []
    queue = [(net, 0)]
    visited = set()
    while queue:
        net, parity = queue.pop()
        if net in visited:
            continue
        visited.add(net)
        if net.startswith("scan_out["):
            stops.append(("port", net, None, parity))
        for kind, name, output in loads.get(net, []):
            if kind == "flop":
                stops.append((kind, name, output, parity))
            elif output is not None:
                queue.append((output, parity ^ (kind == "inverter")))
    return stops


scan_flops = sum(1 for cell, _, _ in instances if cell.startswith("SDFH"))
plusargs = [f"+scan_flops={scan_flops}"]
chained = 0
for chain in range(CHAINS):
    net = f"scan_in[{chain}]"
    flops = 0
    inversions = 0
    status = None
    while status is None:
        stops = next_stops(net)
        if len(stops) != 1:
            names = [stop[1] for stop in stops[:3]]
            status = f"reaches {len(stops)} scan inputs or outputs from {net} {names}"
            break
        kind, name, output, parity = stops[0]
        inversions += parity
        if kind == "port":
            status = "complete" if name == f"scan_out[{chain}]" else f"ends at {name}"
            break
        flops += 1
        inversions += 1
        if output is None or flops > scan_flops:
            status = f"stops at {name}"
            break
        net = output
    if status != "complete":
        print(f"chain {chain}: {status} after {flops} flops")
        plusargs.append(f"+length_{chain}=-1")
        continue
    print(f"chain {chain}: {flops} flops, {'inverting' if inversions % 2 else 'non-inverting'}")
    chained += flops
    plusargs.append(f"+length_{chain}={flops} +inverting_{chain}={inversions % 2}")
print(f"{chained} of {scan_flops} scan flops on the traced chains")

# The simulator needs an empty module for each physical-only cell (taps,
# fillers, decaps), which has no function in Liberty.
physical = {cell for cell, _, pins in instances if not pins}
physical -= {cell for cell, _, pins in instances if pins}

with open(f"{out_dir}/chains.f", "w") as file:
    file.write("\n".join(plusargs) + "\n")
with open(f"{out_dir}/physical.list", "w") as file:
    file.write("".join(f"{cell}\n" for cell in sorted(physical)))

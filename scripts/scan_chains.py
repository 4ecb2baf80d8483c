#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = []
    for match in re.finditer(r"(\S+)\s+(\\\S+|\S+)\s*\((\s*\..*?)\);", body, re.S):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            connections[pin] = net.strip()
        instances.append((cell, name, connections))
    return instances


def main():
    netlist, listing, include = sys.argv[1:4]
    order_file = sys.argv[4] if len(sys.argv) > 4 else None
    instances = read_netlist(netlist)
    sinks = defaultdict(list)
    for cell, name, pins in instances:
        if SCAN_FLOP.match(cell):
            sinks[pins.get("SI", "")].append(("flop", name.lstrip("\\"), pins.get("QN", "")))
        elif PASS_THROUGH.match(cell) and "A" in pins and "Y" in pins:
            sinks[pins["A"]].append(("invert" if INVERTING.match(cell) else "buffer", name, pins["Y"]))

    lengths = []
    inversions = []
    orders = []
    faults = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        flops = 0
        inverted = 0
        seen = set()
        order = []
        while net != end:
            # follow buffers and inverters to the next flop or to the chain output
            frontier = [(net, 0)]
            found = []
            while frontier:
                current, parity = frontier.pop()
                if current == end:
                    found.append(("end", current, parity, None))
                    continue
                for kind, name, output in sinks.get(current, []):
                    if kind == "flop":
                        found.append(("flop", output, parity, name))
                    elif output not in seen:
                        seen.add(output)
                        frontier.append((output, parity ^ (kind == "invert")))
            if len(found) != 1:
                faults.append(f"chain {chain}: {len(found)} successors after {flops} flops (net {net})")
                break
            kind, net, parity, name = found[0]
            inverted ^= parity
            if kind == "flop":
                order.append((name, inverted))
                flops += 1
                inverted ^= 1
                if net in seen:
                    faults.append(f"chain {chain}: loop after {flops} flops")
                    break
                seen.add(net)
        lengths.append(flops)
        inversions.append(inverted)
        orders.append(order)

    with open(listing, "w") as out:
        for chain in range(CHAINS):
            out.write(f"chain {chain} length {lengths[chain]} inverted {inversions[chain]}\n")
    with open(include, "w") as out:
        out.write("localparam int CHAIN_LENGTH [16] = '{%s};\n" % ", ".join(map(str, lengths)))
        out.write("localparam bit CHAIN_INVERTED [16] = '{%s};\n" % ", ".join(map(str, inversions)))
    if order_file:
        # shift order from scan_in, and whether the bit shifted in reaches the register's scan input inverted
        with open(order_file, "w") as out:
            out.write("chain,scan_in,scan_out,length,position,register,inverted\n")
            for chain in range(CHAINS):
                for position, (name, inverted) in enumerate(orders[chain], 1):
                    out.write(f"{chain},scan_in[{chain}],scan_out[{chain}],{lengths[chain]},{position},{name},{inverted}\n")
    for fault in faults:
        print(fault)
    total = sum(1 for cell, name, pins in instances if SCAN_FLOP.match(cell))
    print(f"{total} scan flops, {sum(lengths)} on the chains")
    if faults or total != sum(lengths):
        sys.exit(1)


if __name__ == "__main__":
    main()

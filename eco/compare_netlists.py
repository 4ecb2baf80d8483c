"""Functional ECO plan from two synthesized netlists and the routed netlist.

Every net of the three netlists gets a signature: its value under the same random patterns on the
registers, macro outputs and input ports, which are matched by name. A register, clock gate, macro or
output port whose input differs between the new netlist and the routed one is a changed sink. Its fan-in
cone in the new netlist is copied gate by gate, down to the nets whose signature the routed netlist
already carries, and the plan names the routed nets to reuse.
"""
import argparse
import fnmatch
import gzip
import random
import re
import sys

BLOCK_BITS = 1024
# ones in each block of patterns: counters and compares are only hit near all ones or all zeros
BLOCK_DENSITIES = (1, 1, 3, -3, 5, -5, 7, -7)
PATTERN_BITS = BLOCK_BITS * len(BLOCK_DENSITIES)
MASK = (1 << PATTERN_BITS) - 1


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            parse_liberty(re.sub(r"/\*.*?\*/", " ", text.read(), flags=re.S), cells)
    return cells


def parse_liberty(text, cells):
    stack = []
    cell = None
    pin = None
    for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*);?', text):
        if match.group(1):
            group, name = match.group(1), match.group(2).strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"pins": {}, "sequential": False})
            elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = cell["pins"].setdefault(name, {"direction": None, "function": None, "clock": False})
            elif group in ("ff", "latch", "statetable", "clock_gating_integrated_cell") and cell is not None:
                cell["sequential"] = True
        elif match.group(0) == "}":
            group = stack.pop() if stack else None
            if group == "cell" and len(stack) == 1:
                cell = None
            elif group in ("pin", "bus") and len(stack) == 2:
                pin = None
        else:
            key, value = match.group(3), match.group(4).strip().strip('"')
            if cell is not None and key == "clock_gating_integrated_cell":
                cell["sequential"] = True
            if pin is not None and len(stack) == 3:
                if key == "direction":
                    pin["direction"] = value
                elif key == "function":
                    pin["function"] = value
                elif key == "clock" and value == "true":
                    pin["clock"] = True


def compile_function(expression, inputs):
    """Liberty boolean function as a Python function of its input pins, on bit-parallel integers."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()']|\S", expression)
    text = []
    for token in tokens:
        if token == "!":
            text.append("~")
        elif token in ("*", "&"):
            text.append("&")
        elif token in ("+", "|"):
            text.append("|")
        elif token == "^":
            text.append("^")
        elif token == "1":
            text.append("MASK")
        elif token == "0":
            text.append("0")
        elif token in ("(", ")"):
            text.append(token)
        elif token in inputs:
            text.append(f"_{token}")
        else:
            raise ValueError(f"function {expression!r}: token {token!r}")
    arguments = ", ".join(f"_{name}" for name in inputs)
    return eval(f"lambda {arguments}: ({' '.join(text)}) & MASK", {"MASK": MASK})


# verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[(){}\[\],.;:=]|/\*.*?\*/|//[^\n]*", re.S)


def read_netlist(path):
    with open(path) as text:
        tokens = [token for token in TOKEN.findall(text.read()) if not token.startswith(("/*", "//"))]
    ports = {}
    instances = []
    assigns = []
    position = 0

    def net_list(start):
        """One connection: a net, a bit of a bus, a constant or a concatenation; returns bits MSB first."""
        index = start
        if tokens[index] == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                more, index = net_list(index)
                bits.extend(more)
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        token = tokens[index]
        if "'" in token:
            width, value = token.split("'")
            number = int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], index + 1
        name = token
        index += 1
        if tokens[index] == "[":
            name = f"{name}[{tokens[index + 1]}]"
            index += 3
        elif name in ports and ports[name][1] > 1:
            direction, width = ports[name]
            return [f"{name}[{bit}]" for bit in reversed(range(width))], index
        return [name], index

    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout", "wire"):
            kind = token
            position += 1
            width = 1
            if tokens[position] == "[":
                width = int(tokens[position + 1]) - int(tokens[position + 3]) + 1
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if kind != "wire":
                        ports[name] = (kind, width)
                position += 1
            position += 1
        elif token == "assign":
            left, position = net_list(position + 1)
            right, position = net_list(position + 1)
            assigns.extend(zip(left, right))
            position += 1
        elif token in ("module", "endmodule"):
            if token == "module":
                while tokens[position] != ";":
                    position += 1
            position += 1
        else:
            cell = token
            name = tokens[position + 1]
            position += 3
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    bits = []
                else:
                    bits, position = net_list(position)
                connections[pin] = bits
                position += 1
            position += 2
            instances.append((cell, name, connections))
    return ports, instances, assigns


# signatures

class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.ports, self.instances, assigns = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        self.cell_of = {}
        for port, (direction, width) in self.ports.items():
            bits = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                elif direction == "output":
                    self.loads.setdefault(bit, []).append(("port", bit))
        for left, right in assigns:
            self.driver[left] = ("assign", right)
        for cell, name, connections in self.instances:
            if not connections:
                continue
            self.cell_of[name] = (cell, connections)
            pins = library.get(cell, {}).get("pins", {})
            for pin, bits in connections.items():
                direction = pins.get(pin, {}).get("direction")
                if direction is None:
                    raise SystemExit(f"{path}: {cell} has no pin {pin} in the libraries")
                for index, bit in enumerate(bits):
                    if direction == "output":
                        if bit in self.driver:
                            raise SystemExit(f"{path}: {bit} has two drivers")
                        self.driver[bit] = ("cell", name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin, index))

    def is_leaf_cell(self, cell):
        entry = self.library[cell]
        return entry["sequential"] or any(
            pin["direction"] == "output" and pin["function"] is None for pin in entry["pins"].values())

    def signatures(self, leaf_value):
        values = {}
        compiled = {}
        for net in self.driver:
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current.startswith("1'b"):
                    values[current] = MASK if current == "1'b1" else 0
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None:
                    values[current] = 0
                    stack.pop()
                    continue
                if driver[0] == "port":
                    values[current] = leaf_value(("port", current))
                    stack.pop()
                    continue
                if driver[0] == "assign":
                    source = driver[1]
                    if source in values:
                        values[current] = values[source]
                        stack.pop()
                    else:
                        stack.append(source)
                    continue
                _, name, pin, index = driver
                cell, connections = self.cell_of[name]
                if self.is_leaf_cell(cell):
                    values[current] = leaf_value(("leaf", name, pin, index))
                    stack.pop()
                    continue
                inputs = [input_pin for input_pin, entry in self.library[cell]["pins"].items()
                          if entry["direction"] == "input" and input_pin in connections]
                missing = [connections[input_pin][0] for input_pin in inputs
                           if connections[input_pin][0] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = compile_function(self.library[cell]["pins"][pin]["function"], inputs)
                values[current] = compiled[key](*[values[connections[input_pin][0]] for input_pin in inputs])
                stack.pop()
        return values

    def sinks(self):
        """Inputs of registers, clock gates and macros, and output ports, each with its net."""
        result = {}
        for cell, name, connections in self.instances:
            if not connections or not self.is_leaf_cell(cell):
                continue
            for pin, bits in connections.items():
                if self.library[cell]["pins"][pin]["direction"] == "input":
                    for index, bit in enumerate(bits):
                        result[(name, pin, index)] = bit
        for port, (direction, width) in self.ports.items():
            if direction == "output":
                for bit in ([port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]):
                    result[("port", bit, 0)] = bit
        return result


def leaf_values(seed):
    cache = {}

    def value(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            total = 0
            for block, density in enumerate(BLOCK_DENSITIES):
                bits = generator.getrandbits(BLOCK_BITS)
                for _ in range(abs(density) - 1):
                    more = generator.getrandbits(BLOCK_BITS)
                    bits = bits & more if density > 0 else bits | more
                total |= bits << (block * BLOCK_BITS)
            cache[key] = total
        return cache[key]
    return value


def odb_name(name):
    """Name of an instance or net in the database: an escaped netlist name keeps its brackets escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def read_placement(path):
    places = {}
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout's RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--routed-def", required=True, help="DEF of the routed database, for distances")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that the layout rewired (scan outputs), left out of the comparison")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    routed = Netlist(arguments.routed, library)
    report = open(arguments.report, "w")

    value = leaf_values("ebro_xpe")
    old_values = old.signatures(value)
    new_values = new.signatures(value)
    routed_values = routed.signatures(value)

    # changed sinks, and the routed netlist against the old one
    old_sinks, new_sinks, routed_sinks = old.sinks(), new.sinks(), routed.sinks()
    if set(old_sinks) != set(new_sinks):
        raise SystemExit("the two syntheses differ in registers, clock gates, macros or ports: "
                         f"{sorted(set(old_sinks) ^ set(new_sinks))[:10]}")
    mismatched = [key for key in old_sinks
                  if key in routed_sinks and not (key[0] == "port" and any(
                      fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.inserted))
                  and old_values[old_sinks[key]] != routed_values[routed_sinks[key]]]
    if mismatched:
        raise SystemExit(f"the routed netlist differs from its synthesis at {len(mismatched)} sinks, "
                         f"first {mismatched[:5]}")
    missing = [key for key in old_sinks if key not in routed_sinks]
    if missing:
        raise SystemExit(f"{len(missing)} sinks of the synthesis are not in the routed netlist, first {missing[:5]}")
    changed = sorted(key for key in new_sinks if new_values[new_sinks[key]] != old_values[old_sinks[key]])
    print(f"compare_netlists: {len(changed)} of {len(new_sinks)} sinks changed", file=report)
    for key in changed:
        print(f"  changed {key[0]}/{key[1]}{'' if key[2] == 0 else '[' + str(key[2]) + ']'}", file=report)

    # routed nets by signature, the nearest driver first
    places = read_placement(arguments.routed_def)
    by_signature = {}
    for net, signature in routed_values.items():
        if net.startswith("1'b") or net.startswith("clknet") or net not in routed.driver:
            continue
        by_signature.setdefault(signature, []).append(net)

    def driver_place(netlist, net):
        driver = netlist.driver.get(net)
        if driver and driver[0] == "cell":
            return places.get(odb_name(driver[1]))
        return None

    # copy each changed cone down to nets that the routed netlist already has
    created = {}
    cells = []
    connections = []
    reused = {}
    counter = [0]

    def build(net, near):
        signature = new_values[net]
        candidates = by_signature.get(signature)
        if candidates:
            if near is not None:
                candidates = sorted(candidates, key=lambda name: (
                    abs(driver_place(routed, name)[0] - near[0]) + abs(driver_place(routed, name)[1] - near[1])
                    if driver_place(routed, name) else 1 << 60, name))
            reused[net] = candidates[0]
            return ("routed", candidates[0])
        if net in created:
            return ("new", created[net])
        driver = new.driver.get(net)
        if driver is None or driver[0] != "cell":
            raise SystemExit(f"net {net} of the new netlist has no match and no gate to copy")
        _, name, pin, _ = driver
        cell, pins = new.cell_of[name]
        if new.is_leaf_cell(cell):
            raise SystemExit(f"register or macro output {name}/{pin} has no match in the routed netlist")
        counter[0] += 1
        instance = f"{arguments.prefix}{counter[0]}"
        new_net = f"{arguments.prefix}net_{counter[0]}"
        created[net] = new_net
        cells.append((instance, cell, name))
        for other_pin, bits in pins.items():
            direction = library[cell]["pins"][other_pin]["direction"]
            if direction == "output":
                if other_pin == pin:
                    connections.append((instance, other_pin, "new", new_net))
                continue
            kind, target = build(bits[0], near)
            connections.append((instance, other_pin, kind, target))
        return ("new", new_net)

    rewires = []
    for key in changed:
        name, pin, index = key
        if name == "port":
            raise SystemExit(f"output port {pin} changed, which the ECO does not handle")
        near = places.get(odb_name(name))
        kind, target = build(new_sinks[key], near)
        old_net = routed_sinks[key]
        rewires.append((name, pin, index, kind, target, old_net))

    with open(arguments.plan, "w") as plan:
        for instance, cell, source in cells:
            print(f"cell {instance} {cell} {odb_name(source)}", file=plan)
        for instance, pin, kind, target in connections:
            print(f"connect {instance} {pin} {kind} {target if kind == 'new' else odb_name(target)}", file=plan)
        for name, pin, index, kind, target, old_net in rewires:
            if index:
                raise SystemExit(f"bus pin {name}/{pin}[{index}] changed, which the ECO does not handle")
            print(f"sink {odb_name(name)} {pin} {kind} {target if kind == 'new' else odb_name(target)} "
                  f"{odb_name(old_net)}", file=plan)

    # gates of the routed netlist that nothing reads once the sinks are rewired, and the nets whose pins change
    loads = {net: set(entries) for net, entries in routed.loads.items()}
    for name, pin, index, kind, target, old_net in rewires:
        loads[old_net].discard(("cell", name, pin, index))
    kept = set(reused.values())
    swept = []
    touched = set(created.values()) | kept | {old_net for *_, old_net in rewires}
    queue = [old_net for *_, old_net in rewires]
    while queue:
        net = queue.pop()
        driver = routed.driver.get(net)
        if net in kept or loads.get(net) or not driver or driver[0] != "cell":
            continue
        name = driver[1]
        cell, pins = routed.cell_of[name]
        if routed.is_leaf_cell(cell) or cell.startswith("TIE") or name in swept:
            continue
        outputs = [bits[0] for pin, bits in pins.items() if library[cell]["pins"][pin]["direction"] == "output"]
        if any(loads.get(output) or output in kept for output in outputs):
            continue
        swept.append(name)
        for pin, bits in pins.items():
            touched.add(bits[0])
            if library[cell]["pins"][pin]["direction"] != "output":
                loads[bits[0]].discard(("cell", name, pin, 0))
                queue.append(bits[0])
    touched = {net for net in touched if not net.startswith("1'b")}

    print(f"compare_netlists: {len(cells)} cells to copy, {len(set(reused.values()))} routed nets reused", file=report)
    print(f"compare_netlists: {len(swept)} cells to sweep, {len(touched)} nets whose pins change", file=report)
    for name in swept:
        print(f"  sweep {name} ({routed.cell_of[name][0]})", file=report)
    for instance, cell, source in cells:
        print(f"  copy {source} as {instance} ({cell})", file=report)
    for net, target in sorted(reused.items()):
        print(f"  reuse {target} for {net}", file=report)
    report.close()
    with open(arguments.report) as text:
        head = text.readline().strip()
    print(head)
    print(f"compare_netlists: {len(cells)} cells to copy, {len(set(reused.values()))} routed nets reused")
    print(f"compare_netlists: {len(swept)} cells to sweep, {len(touched)} nets whose pins change")


if __name__ == "__main__":
    main()

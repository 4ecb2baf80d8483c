#!/usr/bin/env python3
import glob
import os
import re
import sys
from array import array
from collections import defaultdict, deque

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
REGISTER = re.compile(r"^(SDF|DFF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_ROOT = "u_core_clock_mux.clk_out"
BANK = "fakeram_256x128"
AREA_LIMIT = 3.0
CELL_LIMIT = 2.0
REACH_LIMIT = 30.0
GRID = 0.25

failures = 0


def judge(rule, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL':<5} {rule:<22} {detail}")
    if not passed:
        failures += 1


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                master["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def sections(path):
    """DEF sections as token lists, one list of statements a section"""
    found = {}
    units = None
    die = None
    name = None
    statement = []
    statements = []
    declared = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                name = words[0]
                declared[name] = int(words[1])
                statements = []
            continue
        if words[0] == "END" and words[1] == name:
            found[name] = statements
            name = None
            continue
        for word in words:
            if word == "-" and not statement:
                continue
            if word == ";":
                statements.append(statement)
                statement = []
            else:
                statement.append(word)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in found:
            raise SystemExit(f"check_spares: no {name} section in {path}")
        if len(found[name]) != declared[name]:
            raise SystemExit(f"check_spares: {len(found[name])} of {declared[name]} {name} read from {path}")
    if units is None or die is None:
        raise SystemExit(f"check_spares: no UNITS or DIEAREA in {path}")
    return units, die, found


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_spares.py DEF")
    def_path = sys.argv[1]
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    lef_paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_paths += [os.path.join(lef_dir, name) for name in ("fakeram_256x128.lef", "fakeregfile_64x64.lef")]
    for path in lef_paths:
        if not os.path.isfile(path):
            raise SystemExit(f"check_spares: no LEF {path}")
    masters = read_lef(lef_paths)
    units, die, found = sections(def_path)

    # placed cells
    cells = {}
    for words in found["COMPONENTS"]:
        name, master = words[0], words[1]
        if master not in masters:
            raise SystemExit(f"check_spares: no LEF view of {master} ({name})")
        where = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if not where:
            raise SystemExit(f"check_spares: {name} is not placed")
        at = where[0]
        x, y, orient = int(words[at + 2]) / units, int(words[at + 3]) / units, words[at + 5]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = {"master": master, "box": (x, y, x + width, y + height)}

    ports = {}
    for words in found["PINS"]:
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        ports[words[0]] = direction

    pins_of = defaultdict(dict)
    members = {}
    for words in found["NETS"]:
        net = words[0]
        connected = []
        index = 1
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            connected.append(tuple(words[index + 1:close]))
            index = close + 1
        members[net] = connected
        for instance, pin in connected:
            if instance != "PIN":
                pins_of[instance][pin] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "OUTPUT" if ports.get(pin) == "INPUT" else "INPUT"
        return masters[cells[instance]["master"]]["pins"].get(pin, {}).get("direction", "")

    def driver(net):
        drivers = [(instance, pin) for instance, pin in members.get(net, []) if direction(instance, pin) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def trace_back(net):
        """the driver behind buffers and inverter pairs, or None"""
        inverted = 0
        for step in range(64):
            if net == CLOCK_ROOT:
                return ("NET", net) if not inverted else None
            source = driver(net)
            if source is None:
                return None
            instance, pin = source
            master = cells[instance]["master"] if instance != "PIN" else ""
            if BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = pins_of[instance].get("A")
                continue
            return source if not inverted else None
        return None

    def trace_forward(net):
        """scan inputs and output ports reached behind buffers and inverter pairs"""
        reached = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in members.get(net, []):
                if instance == "PIN":
                    if ports.get(pin) == "OUTPUT":
                        reached.append(("PIN", pin, inverted))
                    continue
                master = cells[instance]["master"]
                if direction(instance, pin) != "INPUT":
                    continue
                if pin == "SI":
                    reached.append((instance, pin, inverted))
                elif BUFFER.match(master) or INVERTER.match(master):
                    frontier.append((pins_of[instance].get("Y"), inverted ^ bool(INVERTER.match(master))))
                else:
                    reached.append((instance, pin, inverted))
        return reached

    def area(name):
        x0, y0, x1, y1 = cells[name]["box"]
        return (x1 - x0) * (y1 - y0)

    # count and area
    standard = [name for name, cell in cells.items()
                if masters[cell["master"]]["class"] != "BLOCK" and not PHYSICAL.match(cell["master"])]
    spares = {name: SPARE.match(name) for name in cells if name.startswith("spare_")}
    unnamed = [name for name, match in spares.items() if not match]
    spares = {name: (int(match.group(1)), match.group(2)) for name, match in spares.items() if match}
    by_kind = defaultdict(list)
    for name in spares:
        by_kind[cells[name]["master"]].append(name)
    for master in sorted(by_kind):
        names = by_kind[master]
        print(f"{'':<5} {'spares':<22} {master:<22} {len(names):4d} cells {sum(map(area, names)):7.2f} um2")
    spare_area = sum(area(name) for name in spares)
    cell_area = sum(area(name) for name in standard)
    area_share = 100 * spare_area / cell_area if cell_area else 100.0
    cell_share = 100 * len(spares) / len(standard) if standard else 100.0
    clusters = defaultdict(list)
    for name, (cluster, kind) in spares.items():
        clusters[cluster].append(name)
    judge("spare_area", bool(spares) and not unnamed and area_share <= AREA_LIMIT,
          f"{len(clusters)} clusters, {spare_area:.1f} of {cell_area:.1f} um2, {area_share:.2f}% of the standard-cell area "
          f"(limit {AREA_LIMIT:.0f}%)" + (f", {len(unnamed)} misnamed such as {unnamed[0]}" if unnamed else ""))
    judge("spare_cells", bool(spares) and cell_share <= CELL_LIMIT,
          f"{len(spares)} of {len(standard)} standard cells, {cell_share:.2f}% (planned about 1.5%, limit {CELL_LIMIT:.0f}%)")

    # ties and open outputs
    tie_faults = []
    for name, (cluster, kind) in sorted(spares.items()):
        pins = masters[cells[name]["master"]]["pins"]
        for pin, view in pins.items():
            if view["use"] in ("POWER", "GROUND"):
                continue
            net = pins_of[name].get(pin)
            if kind == "flop" and pin in ("CLK", "SE", "SI", "QN"):
                continue
            if view["direction"] == "INPUT":
                if net not in (f"spare_{cluster}_tie_hi", f"spare_{cluster}_tie_lo"):
                    tie_faults.append(f"{name}/{pin} on {net}")
            elif kind in ("tiehi", "tielo"):
                if net != f"spare_{cluster}_tie_{kind[3:]}":
                    tie_faults.append(f"{name}/{pin} drives {net}")
            elif net is not None and len(members[net]) > 1:
                tie_faults.append(f"{name}/{pin} drives {net}")
        if kind == "flop" and pins_of[name].get("D") != f"spare_{cluster}_tie_lo":
            tie_faults.append(f"{name}/D on {pins_of[name].get('D')}")
    judge("spare_ties", bool(spares) and not tie_faults,
          f"{len(tie_faults)} faults, such as {tie_faults[0]}" if tie_faults
          else "every input on a tie net of its own cluster, every logic output open" if spares else "no spare cells")

    # spare flops: bands, chains and clock
    flops = sorted(name for name, (cluster, kind) in spares.items() if kind == "flop")
    macros = [cell["box"] for cell in cells.values() if masters[cell["master"]]["class"] == "BLOCK"]
    banks = [cell["box"] for cell in cells.values() if cell["master"] == BANK]
    in_channels = []
    for name in flops:
        x0, y0, x1, y1 = cells[name]["box"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        level = [box for box in banks if box[1] <= y <= box[3]]
        if any(box[2] <= x for box in level) and any(box[0] >= x for box in level):
            in_channels.append(name)
    judge("spare_flop_bands", bool(flops) and not in_channels,
          f"{len(in_channels)} of {len(flops)} spare flops in bank channels, such as {in_channels[0]}" if in_channels
          else f"{len(flops)} spare flops, none in a bank channel" if flops else "no spare flops")

    chain_faults = []
    for name in flops:
        source = trace_back(pins_of[name].get("SI"))
        if source is None or not ((source[0] == "PIN" and source[1].startswith("scan_in"))
                                  or (source[0] in cells and REGISTER.match(cells[source[0]]["master"]) and source[1] == "QN")):
            chain_faults.append(f"{name}/SI from {source}")
        successors = trace_forward(pins_of[name].get("QN"))
        if len(successors) != 1 or successors[0][2] or not (successors[0][1] == "SI" or successors[0][1].startswith("scan_out")):
            chain_faults.append(f"{name}/QN to {successors}")
    judge("spare_flop_chains", bool(flops) and not chain_faults,
          f"{len(chain_faults)} faults, such as {chain_faults[0]}" if chain_faults
          else f"{len(flops)} spare flops, each between a flop or scan_in and a flop or scan_out" if flops
          else "no spare flops")

    clock_faults = [name for name in flops if trace_back(pins_of[name].get("CLK")) != ("NET", CLOCK_ROOT)]
    judge("spare_flop_clock", bool(flops) and not clock_faults,
          f"{len(clock_faults)} spare flops off the core_clk tree, such as {clock_faults[0]}" if clock_faults
          else f"{len(flops)} spare flops clocked from {CLOCK_ROOT} or its tree" if flops else "no spare flops")

    # route distance from each register to its two nearest clusters
    # a maze on a grid, with every macro blocking M2 to M4
    columns = int(die[2] / units / GRID) + 1
    rows = int(die[3] / units / GRID) + 1
    blocked = bytearray(columns * rows)
    for x0, y0, x1, y1 in macros:
        for row in range(int(y0 / GRID) + 1, min(rows, int(y1 / GRID) + 1)):
            if row * GRID >= y1:
                continue
            start = row * columns
            for column in range(int(x0 / GRID) + 1, min(columns, int(x1 / GRID) + 1)):
                if column * GRID < x1:
                    blocked[start + column] = 1

    def node(x, y):
        column = min(columns - 1, max(0, round(x / GRID)))
        row = min(rows - 1, max(0, round(y / GRID)))
        return row * columns + column

    first = array("i", [-1]) * (columns * rows)
    second = array("i", [-1]) * (columns * rows)
    second_distance = array("i", [0]) * (columns * rows)
    queue = deque()
    centres = {}
    for cluster, names in clusters.items():
        boxes = [cells[name]["box"] for name in names]
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        centres[cluster] = (x, y)
        queue.append((node(x, y), cluster, 0))
    while queue:
        here, cluster, steps = queue.popleft()
        if first[here] == -1:
            first[here] = cluster
        elif first[here] == cluster or second[here] != -1:
            continue
        else:
            second[here] = cluster
            second_distance[here] = steps
        column = here % columns
        for there in (here - 1 if column else -1, here + 1 if column < columns - 1 else -1, here - columns, here + columns):
            if 0 <= there < columns * rows and not blocked[there] and second[there] == -1 and first[there] != cluster:
                queue.append((there, cluster, steps + 1))

    registers = [name for name, cell in cells.items() if REGISTER.match(cell["master"]) and name not in spares]
    worst = (-1.0, None)
    over = 0
    for name in registers:
        x0, y0, x1, y1 = cells[name]["box"]
        here = node((x0 + x1) / 2, (y0 + y1) / 2)
        distance = second_distance[here] * GRID if second[here] != -1 else float("inf")
        if distance > REACH_LIMIT:
            over += 1
        if distance > worst[0]:
            worst = (distance, name, first[here], second[here])
    if worst[1] is None or len(clusters) < 2:
        judge("spare_reach", False, f"{len(registers)} registers, {len(clusters)} clusters")
    else:
        distance, name, nearest, next_nearest = worst
        judge("spare_reach", len(clusters) >= 2 and over == 0,
              f"{len(registers)} registers, {over} with a second cluster over {REACH_LIMIT:.0f} um of M2 to M4 route; "
              f"worst {distance:.2f} um from {name} to clusters {nearest} and {next_nearest}")

    if failures:
        print(f"check_spares: {failures} rules failed on {def_path}")
        sys.exit(1)
    print(f"check_spares: every rule passed on {def_path}")


if __name__ == "__main__":
    main()

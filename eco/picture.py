"""Picture of the ECO: the cells around the change, the copied cells, the swept cells and the wires of the
nets routed again, drawn as SVG from the DEF of 1.0 and of the ECO."""
import glob
import os
import re
import sys

before_def, after_def, changes_path, svg_path = sys.argv[1:5]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
MARGIN = 4.0
SCALE = 40.0

sizes = {}
for lef in glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")):
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))


def components(path):
    cells = {}
    units = 1000.0
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and not match.group(2).startswith(("FILLER", "TAPCELL")):
                    cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return cells, units


def wires(path, names, units):
    segments = []
    with open(path) as text:
        inside = False
        current = None
        for line in text:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1)
            if current in names:
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line)
                layer = re.search(r"(?:ROUTED|NEW)\s+(M\d)", line)
                last = None
                for x, y in points:
                    x = last[0] if x == "*" else int(x) / units
                    y = last[1] if y == "*" else int(y) / units
                    if last is not None and layer:
                        segments.append((layer.group(1), last, (x, y)))
                    last = (x, y)
    return segments


before, units = components(before_def)
after, _ = components(after_def)
added = [name for name in after if name not in before]
removed = [name for name in before if name not in after]
rerouted = set()
with open(changes_path) as text:
    for line in text:
        fields = line.split()
        if fields and fields[0] == "rerouted":
            rerouted.add(fields[1])

xs = [after[name][1] for name in added] + [before[name][1] for name in removed]
ys = [after[name][2] for name in added] + [before[name][2] for name in removed]
left, bottom = min(xs) - MARGIN, min(ys) - MARGIN
right, top = max(xs) + MARGIN + 1.0, max(ys) + MARGIN + 0.27


def box(x, y, master, style):
    width, height = sizes.get(master, (0.5, 0.27))
    return (f'<rect x="{(x - left) * SCALE:.1f}" y="{(top - y - height) * SCALE:.1f}" '
            f'width="{width * SCALE:.1f}" height="{height * SCALE:.1f}" {style}/>')


colours = {"M2": "#4fa3ff", "M3": "#ff9f1c", "M4": "#2ec4b6", "M5": "#e71d36", "M6": "#b5179e", "M7": "#ffd60a"}
shapes = []
for name, (master, x, y) in after.items():
    if left <= x <= right and bottom <= y <= top and name not in added:
        shapes.append(box(x, y, master, 'fill="#3a3a3a" stroke="#5a5a5a" stroke-width="1"'))
for name in removed:
    master, x, y = before[name]
    shapes.append(box(x, y, master, 'fill="none" stroke="#00e5ff" stroke-width="3"'))
for name in added:
    master, x, y = after[name]
    shapes.append(box(x, y, master, 'fill="#d7263d" stroke="#ffffff" stroke-width="1"'))
for layer, start, end in wires(after_def, rerouted, units):
    shapes.append(f'<line x1="{(start[0] - left) * SCALE:.1f}" y1="{(top - start[1]) * SCALE:.1f}" '
                  f'x2="{(end[0] - left) * SCALE:.1f}" y2="{(top - end[1]) * SCALE:.1f}" '
                  f'stroke="{colours.get(layer, "#ffffff")}" stroke-width="2" stroke-opacity="0.8"/>')
width, height = (right - left) * SCALE, (top - bottom) * SCALE
with open(svg_path, "w") as svg:
    print(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}" '
          f'viewBox="0 0 {width:.0f} {height:.0f}"><rect width="100%" height="100%" fill="black"/>', file=svg)
    print("\n".join(shapes), file=svg)
    print("</svg>", file=svg)
print(f"picture: {right - left:.1f} x {top - bottom:.1f} um from x {left:.1f} y {bottom:.1f}, {len(added)} copied cells, "
      f"{len(removed)} swept, {len(rerouted)} nets routed again")

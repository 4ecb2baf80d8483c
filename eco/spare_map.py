"""Spare map: every spare cell of a base layout with its master, cluster and place in um, and, given the
DEF and binding of a metal-only ECO on it, the patch label that the ECO bound to it, or free. Written as CSV,
with a summary line at the end.
usage: spare_map.py BASE_DEF [ECO_DEF BINDING]"""
import re
import sys

SPARE = re.compile(r"^\s*- (spare_(\d+)_\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\w+)", re.M)


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"spare_map: no {name} section")
    return text[start:end]


base = open(sys.argv[1]).read()
eco = open(sys.argv[2]).read() if len(sys.argv) > 2 else base
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", base).group(1))
binding = {}
for line in open(sys.argv[3]) if len(sys.argv) > 3 else []:
    words = line.split("#")[0].split()
    if len(words) == 2:
        binding[words[1]] = words[0]

spares = SPARE.findall(section(base, "COMPONENTS"))
if not spares:
    sys.exit("spare_map: the base holds no spare cell")
eco_spares = {name: (master, x, y) for name, _, master, x, y, _ in SPARE.findall(section(eco, "COMPONENTS"))}
unknown = set(binding) - {name for name, *_ in spares}
if unknown:
    sys.exit(f"spare_map: bound instances that are no spare of the base: {sorted(unknown)}")

print("instance,master,cluster,x_um,y_um,used_by")
used = 0
for name, cluster, master, x, y, _ in spares:
    if eco_spares.get(name) != (master, x, y):
        sys.exit(f"spare_map: {name} differs between the base and the ECO")
    label = binding.get(name, "free")
    used += label != "free"
    print(f"{name},{master},{cluster},{int(x) / units:.3f},{int(y) / units:.3f},{label}")
print(f"# {len(spares)} spares, {used} used by the ECO, {len(set(c for _, c, *_ in spares))} clusters")

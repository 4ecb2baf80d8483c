"""Compares the abstract of a layout with a reference abstract: the macro's size, and each pin's name,
direction and shapes (layer and rectangle). Exits 1 on any difference and names it."""
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
    if not macro:
        sys.exit(f"compare_lef: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        sys.exit(f"compare_lef: no SIZE in {path}")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(.*?)\s*;", line)
            if found:
                box = tuple(round(float(value), 4) for value in found.group(1).split())
                shapes.append((layer, box))
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
    return (macro.group(1), float(size.group(1)), float(size.group(2))), pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef.py REFERENCE.lef LAYOUT.lef")
    reference, layout = sys.argv[1], sys.argv[2]
    (ref_macro, ref_pins), (new_macro, new_pins) = read_abstract(reference), read_abstract(layout)
    faults = []
    if ref_macro != new_macro:
        faults.append(f"macro and size {new_macro}, reference {ref_macro}")
    for name in sorted(set(ref_pins) - set(new_pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(new_pins) - set(ref_pins)):
        faults.append(f"pin {name} not in the reference")
    signal_pins = 0
    for name in sorted(set(ref_pins) & set(new_pins)):
        if ref_pins[name] != new_pins[name]:
            faults.append(f"pin {name}: {new_pins[name]}, reference {ref_pins[name]}")
        if ref_pins[name][1] and name not in ("VDD", "VSS"):
            signal_pins += 1
    for fault in faults[:20]:
        print(f"compare_lef: {fault}")
    if faults:
        print(f"FAIL  abstract  {len(faults)} differences from {reference}")
        sys.exit(1)
    if not signal_pins:
        sys.exit("compare_lef: no pin shapes were read")
    print(f"PASS  abstract  {new_macro[0]} {new_macro[1]} x {new_macro[2]} um, {len(new_pins)} pins "
          f"with the same names, directions, layers and positions as the reference")


main()

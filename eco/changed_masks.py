"""Layers whose shapes differ between two DEFs of one layout: wires by metal, vias by their cut layer, in the
signal and special nets. Prints a line a layer with the number of shapes added and removed."""
import re
import sys
from collections import Counter

VIA_NAME = re.compile(r"^VIA(\d)(\d)")


def via_layers(text):
    layers = {}
    section = text[text.find("\nVIAS "):text.find("\nEND VIAS")]
    for name, cut in re.findall(r"^\s*- (\S+) .*?\+ LAYERS \S+ (\S+) \S+", section, re.M):
        layers[name] = cut
    return layers


def shapes(path):
    text = open(path).read()
    vias = via_layers(text)
    found = Counter()
    for section in ("SPECIALNETS", "NETS"):
        start = text.find(f"\n{section} ")
        end = text.find(f"\nEND {section}", start)
        if start < 0 or end < 0:
            sys.exit(f"changed_masks: {path} has no {section} section")
        for entry in text[start:end].split(";"):
            name = re.search(r"^\s*- (\S+)", entry, re.M)
            if not name:
                continue
            for statement in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", entry)[1:]:
                words = statement.split()
                if not words or "(" not in words:
                    continue
                layer = words[0]
                points = []
                for word in words[1:]:
                    if word.startswith("+"):
                        break
                    points.append(word)
                wire = " ".join(points)
                via = next((word for word in points if word in vias or VIA_NAME.match(word)), None)
                found[(layer, name.group(1), section, wire)] += 1
                if via:
                    match = VIA_NAME.match(via)
                    cut = vias.get(via) or f"V{match.group(1)}"
                    found[(cut, name.group(1), section, wire + " via")] += 1
    return found


base = shapes(sys.argv[1])
eco = shapes(sys.argv[2])
added = Counter()
removed = Counter()
for key, count in (eco - base).items():
    added[key[0]] += count
for key, count in (base - eco).items():
    removed[key[0]] += count
layers = sorted(set(added) | set(removed), key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0)))
for layer in layers:
    print(f"{layer:4} {added[layer]:6} shapes added {removed[layer]:6} removed")
print(f"changed_masks: {len(layers)} layers differ: {' '.join(layers) if layers else 'none'}")

#!/usr/bin/env python3
"""Routed length of nets by layer, from a DEF: python3 flow/lib/eco_wires.py FINAL.def NET..."""

import re
import sys

path, wanted = sys.argv[1], set(sys.argv[2:])
text = open(path).read()
nets = text[text.index("\nNETS "):text.index("END NETS")]
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
found = set()
for block in nets.split(";"):
    match = re.match(r"\s*-\s+(\S+)", block)
    if not match or match.group(1).replace("\\", "") not in wanted:
        continue
    name = match.group(1).replace("\\", "")
    found.add(name)
    lengths = {}
    pins = len(re.findall(r"\(\s*(?!\*)\S+\s+\S+\s*\)", block.split("+ ROUTED")[0]))
    for segment in re.split(r"\bNEW\b|\+ ROUTED", block)[1:]:
        words = segment.split()
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                lengths[layer] = lengths.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    total = sum(lengths.values()) / units
    layers = ", ".join(f"{layer} {length / units:.1f}" for layer, length in sorted(lengths.items()))
    print(f"net {name}: {total:.1f} um routed ({layers}), {pins} pins")
missing = wanted - found
if missing:
    sys.exit(f"FAIL wires: no net {' '.join(sorted(missing))} in {path}")

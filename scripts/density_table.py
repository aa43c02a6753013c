#!/usr/bin/env python3
"""Layer densities from a log of the kit's density deck, as a table; fails if a layer is missing."""
import re
import sys

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

rows = {}
with open(sys.argv[1], encoding="utf-8", errors="replace") as log:
    for line in log:
        found = re.search(r"(\w+)\s+Density % =\s*([\d.]+)%\s*\[(.*)\]", line)
        if found:
            rows[found.group(1)] = (float(found.group(2)), found.group(3).strip())

missing = [layer for layer in LAYERS if layer not in rows]
if missing:
    sys.exit(f"density table: no figure for {', '.join(missing)} in {sys.argv[1]}")

print(f"{'Layer':<10} {'Density':>8}  Limits        Met")
for layer in LAYERS:
    density, limits = rows[layer]
    low = re.search(r"Min = ([\d.]+)%", limits)
    high = re.search(r"Max = ([\d.]+)%", limits)
    met = (not low or density >= float(low.group(1))) and (not high or density <= float(high.group(1)))
    print(f"{layer:<10} {density:7.2f}%  {limits:<12}  {'yes' if met else 'no'}")

#!/usr/bin/env python3
"""Supply feed points of the block for the static IR check, from the routed DEF."""

import argparse
import re
import sys


def read_straps(def_path, layer, nets):
    """Upright segments of the given layer on the given special nets: {net: [(x, y_low, y_high)]}."""
    straps = {net: [] for net in nets}
    units = None
    in_specialnets = False
    current = None
    statement = []

    def finish(text):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        for start, word in enumerate(words):
            if word not in ("ROUTED", "NEW", "FIXED", "COVER") or start + 1 >= len(words):
                continue
            if words[start + 1] != layer:
                continue
            points = []
            position = start + 2
            while position < len(words) and words[position] not in ("NEW", ";"):
                if words[position] == "(":
                    x, y = words[position + 1], words[position + 2]
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    position = words.index(")", position) + 1
                else:
                    position += 1
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if x1 == x2 and y1 != y2:
                    straps[current].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units))

    with open(def_path) as source:
        for line in source:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            if line.startswith("SPECIALNETS"):
                in_specialnets = True
                continue
            if not in_specialnets:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1) if match.group(1) in straps else None
                statement = []
            if current is None:
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                finish(" ".join(statement))
                current = None
    if units is None:
        sys.exit(f"{def_path}: no UNITS DISTANCE line")
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", help="routed DEF of the block")
    parser.add_argument("output", help="TOML fragment with the [power] sources")
    parser.add_argument("--pitch", type=float, default=150.0, help="um between two straps of one net")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    arguments = parser.parse_args()

    # The chip's TopMetal2 straps run east and west over the block and feed it where they cross
    # the block's upright TopMetal1 straps of the same net. Those of VSS lie half a pitch from
    # those of VDD.
    straps = read_straps(arguments.def_path, arguments.layer, (arguments.power, arguments.ground))
    lines = ["[power]"]
    for net, offset in ((arguments.power, 0.0), (arguments.ground, arguments.pitch / 2.0)):
        if not straps[net]:
            sys.exit(f"{arguments.def_path}: no {arguments.layer} strap on {net}")
        points = []
        bottom = min(low for _, low, _ in straps[net])
        top = max(high for _, _, high in straps[net])
        y = bottom + offset + arguments.pitch / 2.0
        while y < top:
            for x, low, high in sorted(straps[net]):
                if low <= y <= high:
                    points.append(f'["{arguments.layer}", {x:.3f}, {y:.3f}]')
            y += arguments.pitch
        if not points:
            sys.exit(f"{net}: no crossing at a pitch of {arguments.pitch} um")
        lines.append(f"sources.{net} = [\n  " + ",\n  ".join(points) + ",\n]")
        print(f"{net}: {len(straps[net])} straps, {len(points)} feed points at {arguments.pitch} um")
    with open(arguments.output, "w") as target:
        target.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

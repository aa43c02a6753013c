#!/usr/bin/env python3
"""Net capacitance and resistance of two SPEF files of one layout, side by side."""

import argparse
import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}


class SpefError(Exception):
    pass


def read_spef(path):
    """Per net: total, ground and coupling capacitance in fF, summed resistance in ohms."""
    names = {}
    nets = {}
    c_scale = None
    r_scale = None
    section = None
    current = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key == "*C_UNIT":
                c_scale = float(words[1]) * UNITS[words[2].upper()] / 1e-15
            elif key == "*R_UNIT":
                r_scale = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                if c_scale is None or r_scale is None:
                    raise SpefError(f"{path}:{number}: net before *C_UNIT and *R_UNIT")
                name = names.get(words[1], words[1])
                current = nets[name] = [float(words[2]) * c_scale, 0.0, 0.0, 0.0]
                section = "net"
            elif key in ("*CONN", "*CAP", "*RES") and current is not None:
                section = key
            elif key == "*END":
                current = None
                section = None
            elif section == "names" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif section == "*CAP" and len(words) == 3:
                current[1] += float(words[2]) * c_scale
            elif section == "*CAP" and len(words) == 4:
                current[2] += float(words[3]) * c_scale
            elif section == "*RES" and len(words) == 4:
                current[3] += float(words[3]) * r_scale
            elif section in ("*CONN", "names"):
                continue
            elif section is None and key.startswith("*"):
                continue
            else:
                raise SpefError(f"{path}:{number}: line not understood: {line.strip()}")
    if not nets:
        raise SpefError(f"{path}: no nets")
    return nets


def clock_nets(def_path):
    """Names of the nets that the DEF marks USE CLOCK."""
    found = set()
    with open(def_path) as layout:
        inside = False
        net = None
        for line in layout:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif not inside:
                continue
            if line.startswith("    - "):
                net = line.split()[1].replace("\\", "")
            if net is not None and "+ USE CLOCK" in line:
                found.add(net)
    if not found:
        raise SpefError(f"{def_path}: no clock nets")
    return found


def totals(nets, selected):
    sums = [0.0, 0.0, 0.0, 0.0]
    for name in selected:
        for index, value in enumerate(nets[name]):
            sums[index] += value
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="SPEF taken as the reference (sign-off's)")
    parser.add_argument("other", help="SPEF compared against it (the flow's)")
    parser.add_argument("--def", dest="def_path", help="layout DEF, for the clock nets")
    parser.add_argument("--tolerance", type=float, help="largest relative difference in a total that passes")
    parser.add_argument("--common", action="store_true",
                        help="compare the nets that both files hold, as for an estimate that leaves some out")
    arguments = parser.parse_args()

    try:
        reference = read_spef(arguments.reference)
        other = read_spef(arguments.other)
        common = set(reference) & set(other)
        groups = {"all nets": common}
        if arguments.def_path:
            groups["clock nets"] = clock_nets(arguments.def_path) & common
    except (OSError, SpefError, ValueError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    missing = sorted(set(reference) ^ set(other))
    if missing and not arguments.common:
        print(f"error: {len(missing)} nets in one file only, such as {missing[0]}", file=sys.stderr)
        return 2
    if missing:
        print(f"{len(set(reference) - common)} nets of the reference and {len(set(other) - common)} of the other "
              f"file are left out, such as {missing[0]}")

    worst = 0.0
    print(f"{'nets':<12}{'count':>8}  {'quantity':<18}{'reference':>14}{'other':>14}{'ratio':>8}")
    for group, selected in groups.items():
        first = totals(reference, selected)
        second = totals(other, selected)
        for label, unit, index in (("total C", "pF", 0), ("ground C", "pF", 1), ("coupling C", "pF", 2),
                                   ("resistance", "kohm", 3)):
            scale = 1e-3
            ratio = second[index] / first[index] if first[index] else float("nan")
            if index in (0, 3) and first[index]:
                worst = max(worst, abs(ratio - 1.0))
            print(f"{group:<12}{len(selected):>8}  {label + ' ' + unit:<18}{first[index] * scale:>14.3f}"
                  f"{second[index] * scale:>14.3f}{ratio:>8.3f}")
    if arguments.tolerance is not None:
        verdict = "PASS" if worst <= arguments.tolerance else "FAIL"
        print(f"largest difference in total C or resistance: {worst:.3f} "
              f"(tolerance {arguments.tolerance}), {verdict}")
        return 0 if verdict == "PASS" else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Every net of a SPEF file joins all its pins through its resistors.

A net with two or more connections (*CONN) passes when its *RES section links every one of them into one
network. A net whose pins fall into two or more parts, or that has no resistor at all, fails; so does a file
with no net, or a line that the script does not read. The exit status is non-zero on any failure.
"""

import argparse
import re
import sys
from pathlib import Path

SECTION = re.compile(r"^\*(CONN|CAP|RES|INDUC)\s*$")
D_NET = re.compile(r"^\*D_NET\s+(\S+)\s+\S+")
CONN = re.compile(r"^\*([IP])\s+(\S+)\s+[IOB]\b")
CAP = re.compile(r"^\d+\s+\S+(\s+\S+)?\s+[-+0-9.eE]+\s*$")
RES = re.compile(r"^\d+\s+(\S+)\s+(\S+)\s+[-+0-9.eE]+\s*$")
# Header keywords and the name map, read and otherwise left alone
HEADER = re.compile(r"^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|"
                    r"T_UNIT|C_UNIT|R_UNIT|L_UNIT|NAME_MAP|PORTS|POWER_NETS|GROUND_NETS)\b")
NAME = re.compile(r"^\*(\d+)\s+(\S+)\s*$")
PORT = re.compile(r"^\*?\S+\s+[IOB]\b")


def find(parent, node):
    root = node
    while parent.setdefault(root, root) != root:
        root = parent[root]
    while parent[node] != root:
        parent[node], node = root, parent[node]
    return root


def check_net(name, conns, edges):
    """Returns None when every connection lies in one network, else a description."""
    if len(conns) < 2:
        return None
    if not edges:
        return f"{name}: {len(conns)} connections and no resistor"
    parent = {}
    for a, b in edges:
        parent[find(parent, a)] = find(parent, b)
    parts = {}
    for pin in conns:
        parts.setdefault(find(parent, pin), []).append(pin)
    if len(parts) == 1:
        return None
    groups = sorted(parts.values(), key=len, reverse=True)
    return f"{name}: {len(conns)} connections in {len(groups)} parts: " + " | ".join(
        " ".join(group[:4]) + (" ..." if len(group) > 4 else "") for group in groups)


def read(path):
    names = {}
    failures = []
    nets = 0
    net = None
    section = None
    conns, edges = [], []

    def close():
        nonlocal nets
        if net is not None:
            nets += 1
            result = check_net(names.get(net, net), conns, edges)
            if result:
                failures.append(result)

    in_map = in_ports = False
    with open(path) as spef:
        for number, raw in enumerate(spef, 1):
            line = raw.split("//")[0].strip()
            if not line:
                continue
            match = D_NET.match(line)
            if match:
                close()
                net, section, conns, edges = match.group(1), None, [], []
                in_map = in_ports = False
                continue
            if line == "*END":
                close()
                net = None
                continue
            if net is None:
                if HEADER.match(line):
                    in_map = line.startswith("*NAME_MAP")
                    in_ports = line.startswith("*PORTS")
                    continue
                if in_map and NAME.match(line):
                    key, value = NAME.match(line).groups()
                    names["*" + key] = value
                    continue
                if in_ports and PORT.match(line):
                    continue
                if line.startswith('"') or line.startswith("*DESIGN_FLOW"):
                    continue
                raise ValueError(f"{path}:{number}: unparsed line outside a net: {line}")
            match = SECTION.match(line)
            if match:
                section = match.group(1)
                continue
            if section == "CONN" and CONN.match(line):
                conns.append(CONN.match(line).group(2))
            elif section == "CAP" and CAP.match(line):
                pass
            elif section == "RES" and RES.match(line):
                edges.append(RES.match(line).groups())
            else:
                raise ValueError(f"{path}:{number}: unparsed line in {section or 'net header'}: {line}")
    if net is not None:
        raise ValueError(f"{path}: the last net has no *END")
    return nets, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", nargs="+", type=Path)
    args = parser.parse_args()
    failed = False
    for path in args.spef:
        try:
            nets, failures = read(path)
        except (OSError, ValueError) as error:
            print(f"SPEF CONNECT CANNOT RUN: {error}")
            return 2
        if not nets:
            print(f"SPEF CONNECT FAIL {path}: no net")
            failed = True
            continue
        for failure in failures[:20]:
            print(f"  open: {failure}")
        verdict = "FAIL" if failures else "PASS"
        print(f"SPEF CONNECT {verdict} {path}: {nets} nets, {len(failures)} with pins apart")
        failed = failed or bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

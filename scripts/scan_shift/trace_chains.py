#!/usr/bin/env python3
"""Trace the scan chains of a stitched gate-level netlist, from scan_in[k] to scan_out[k]."""

import argparse
import re
import sys


def read_directions(liberty_files):
    directions = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:]
        text = re.sub(r'\s+(\[\d+\])$', r'\1', text)
    return re.sub(r'\s+', '', text)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    instances = []
    assigns = []
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r'assign\s+(.+?)\s*=\s*(.+)$', statement, re.S)
        if match:
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r'(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', statement, re.S)
        if not match or match.group(1) in ('module', 'input', 'output', 'inout', 'wire', 'reg'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)', match.group(3)):
            if net:
                pins[pin] = net_name(net)
        instances.append((match.group(1), net_name(match.group(2)), pins))
    return instances, assigns


PASS_THROUGH = re.compile(r'sg13g2_(buf|dlygate\w*|inv|clkbuf)_')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--chains', type=int, default=13)
    parser.add_argument('--chain-file', required=True)
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    instances, assigns = read_netlist(args.netlist)

    # Loads of every net
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            direction = directions.get(cell, {}).get(pin)
            if direction is None:
                sys.exit(f'scan chains: {cell} {name}: pin {pin} is not in the Liberty')
            if direction == 'input':
                loads.setdefault(net, []).append((cell, name, pin, pins))
    for target, source in assigns:
        loads.setdefault(source, []).append(('assign', target, 'A', {'A': source, 'X': target}))

    # Nets that carry scan_mode through buffers. In the RTL each scan output is the AND of a scan input
    # and scan_mode, and the stitching hands that gate the chain's last flop, so such a gate passes too.
    # Repair may put inverter pairs on the way, so the polarity is followed.
    mode_nets = set()
    reached = set()
    stack = [('scan_mode', 0)]
    while stack:
        net, inverted = stack.pop()
        if (net, inverted) in reached:
            continue
        reached.add((net, inverted))
        if not inverted:
            mode_nets.add(net)
        for cell, name, pin, pins in loads.get(net, []):
            if (cell == 'assign' or PASS_THROUGH.match(cell)) and pin == 'A':
                flip = 1 if cell.startswith('sg13g2_inv') else 0
                stack.extend((pins[out_pin], inverted ^ flip) for out_pin in ('X', 'Y') if out_pin in pins)

    def mode_gate(cell, pin, pins):
        other = {'A': 'B', 'B': 'A'}.get(pin)
        return cell.startswith('sg13g2_and2_') and other is not None and pins.get(other) in mode_nets

    # Each chain, one hop at a time
    # A hop searches through buffers, delay cells, inverters and assigns for the scan inputs and scan
    # output that the net reaches, and exactly one must be found.
    failures = 0
    found = []
    for chain in range(args.chains):
        port_in = f'scan_in[{chain}]'
        port_out = f'scan_out[{chain}]'
        flops = []
        starts = [(port_in, 0)]
        finished = None
        while starts and finished is None and len(flops) <= len(instances):
            ends = []
            seen = set()
            stack = list(starts)
            while stack:
                net, inverted = stack.pop()
                if (net, inverted) in seen:
                    continue
                seen.add((net, inverted))
                if net == port_out:
                    ends.append(('port', None, inverted))
                for cell, name, pin, pins in loads.get(net, []):
                    if pin == 'SCD':
                        ends.append(('flop', (cell, name, pins), inverted))
                    elif cell == 'assign' or (PASS_THROUGH.match(cell) and pin == 'A') or mode_gate(cell, pin, pins):
                        for out_pin in ('X', 'Y'):
                            if out_pin in pins:
                                flip = 1 if cell.startswith('sg13g2_inv') else 0
                                stack.append((pins[out_pin], inverted ^ flip))
            if len(ends) != 1:
                where = flops[-1] if flops else port_in
                print(f'chain {chain}: after {len(flops)} flops, ending at {where}, {len(ends)} ways on instead of one')
                failures += 1
                break
            kind, flop, inverted = ends[0]
            if kind == 'port':
                finished = inverted
                break
            cell, name, pins = flop
            flops.append(name)
            starts = []
            if 'Q' in pins:
                starts.append((pins['Q'], inverted))
            if 'Q_N' in pins:
                starts.append((pins['Q_N'], inverted ^ 1))
        if finished is None:
            found.append((chain, None, flops))
            continue
        if finished:
            print(f'chain {chain}: inverted between {port_in} and {port_out}')
            failures += 1
        found.append((chain, len(flops), flops))

    # Chain file of the flow
    listed = {}
    with open(args.chain_file) as stream:
        for line in stream:
            words = line.split()
            if words:
                listed[int(words[0])] = [net_name(word) for word in words[2:]]
    for chain, length, flops in found:
        if chain not in listed:
            print(f'chain {chain}: not in {args.chain_file}')
            failures += 1
        elif length is not None and listed[chain] != flops:
            print(f'chain {chain}: the netlist has {length} flops, the chain file {len(listed[chain])}, or another order')
            failures += 1

    for chain, length, flops in found:
        print(f'CHAIN {chain} {length if length is not None else "broken"}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

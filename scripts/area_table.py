#!/usr/bin/env python3
"""Cell area of a routed layout by class and by unit, its scan hops and its hold chains."""

import argparse
import collections
import re
import sys


class InputError(Exception):
    pass


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        site = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif key == "SITE" and macro is None and len(words) > 1:
                    site = words[1]
                elif site and key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and key == "END" and words[1:2] == [site]:
                    site = None
                elif key == "MACRO":
                    macro = Master(words[1])
                    masters[macro.name] = macro
                elif macro is None:
                    continue
                elif pin is not None:
                    if key == "DIRECTION":
                        pin["direction"] = words[1]
                    elif key == "USE":
                        pin["use"] = words[1]
                    elif key == "END" and words[1:2] == [pin["name"]]:
                        pin = None
                elif key == "PIN":
                    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
                    macro.pins[words[1]] = pin
                elif key == "CLASS":
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "END" and words[1:2] == [macro.name]:
                    if macro.width is None:
                        raise InputError(f"{path}: macro {macro.name} has no size")
                    macro = None
    return masters, sites


# DEF

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Layout:
    def __init__(self):
        self.units = None
        self.rows = []
        self.components = {}
        self.regions = {}
        self.groups = {}


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "ROW":
                    layout.rows.append(words)
                elif words[0] in ("COMPONENTS", "REGIONS", "GROUPS"):
                    section = words[0]
                elif words[0] == "NETS":
                    section = "skip"
                continue
            if words[0] == "END":
                section = None if words[1:2] != [] else section
                statement = []
                continue
            if section == "skip":
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                store_statement(layout, section, statement)
            statement = []
    if layout.units is None or not layout.rows or not layout.components:
        raise InputError(f"{path}: no units, rows or components")
    return layout


def store_statement(layout, section, words):
    name = unescape(words[1])
    if section == "COMPONENTS":
        location = None
        if "(" in words:
            at = words.index("(")
            location = (int(words[at + 1]), int(words[at + 2]))
        layout.components[name] = (words[2], location)
    elif section == "REGIONS":
        numbers = [int(word) for word in words[2:] if re.fullmatch(r"-?\d+", word)]
        layout.regions[name] = numbers[:4]
    elif section == "GROUPS":
        members = []
        region = None
        for index, word in enumerate(words[2:], start=2):
            if word == "+":
                if words[index + 1] == "REGION":
                    region = words[index + 2]
                break
            members.append(unescape(word))
        layout.groups[name] = (region, members)


def core_area(layout, sites):
    boxes = []
    for row in layout.rows:
        site, x, y = row[2], int(row[3]), int(row[4])
        count_x, count_y = int(row[7]), int(row[9])
        step_x, step_y = int(row[11]), int(row[12])
        if site not in sites:
            raise InputError(f"no LEF gives site {site}")
        width, height = (round(size * layout.units) for size in sites[site])
        right = x + (count_x - 1) * step_x + width
        top = y + (count_y - 1) * step_y + height
        boxes.append((x, y, right, top))
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    return (right - left) / layout.units, (top - bottom) / layout.units


# Verilog netlist

class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",")]
    return [text]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path, masters):
    netlist = Netlist()
    with open(path) as source:
        text = source.read()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f"{name}[{bit}]"] = direction
            else:
                netlist.ports[name] = direction
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for master_name, name, body in instance.findall(text):
        if master_name in ("module", "input", "output", "wire", "inout"):
            continue
        name = net_name(name)
        master = masters.get(master_name)
        if master is None:
            raise InputError(f"{path}: {name} is a {master_name}, which no LEF gives")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*?)\s*\)\s*(?=,|$)", body, re.S):
            bits = split_bus(nets)
            if len(bits) == 1 and pin in master.pins:
                pins[pin] = net_name(bits[0])
                continue
            for index, bit in enumerate(reversed(bits)):
                bit_pin = f"{pin}[{index}]"
                if bit_pin not in master.pins:
                    raise InputError(f"{path}: {name} connects {bit_pin}, which {master_name} lacks")
                pins[bit_pin] = net_name(bit)
        netlist.cells[name] = (master_name, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if master.pins[pin]["use"] in ("POWER", "GROUND"):
                continue
            if master.pins[pin]["direction"] == "OUTPUT":
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers[port] = (port, None)
        else:
            netlist.loads[port].append((port, None))
    if not netlist.cells:
        raise InputError(f"{path}: no cell instances")
    return netlist


# Cell kinds

SEQUENTIAL = re.compile(r"^sg13g2_(s?df\w*|dl[lh]\w*|s?lgcp\w*|sighold)$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
CLOCK_PORTS = ("core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "ring_clk")


class Design:
    def __init__(self, masters, layout, netlist):
        self.masters = masters
        self.layout = layout
        self.netlist = netlist
        self.fence = {}
        for group, (region, members) in layout.groups.items():
            for member in members:
                self.fence[member] = region or group

    def master(self, cell):
        return self.masters[self.netlist.cells[cell][0]]

    def master_name(self, cell):
        return self.netlist.cells[cell][0]

    def is_cell(self, name):
        return name in self.netlist.cells

    def is_flop(self, cell):
        return self.is_cell(cell) and re.match(r"^sg13g2_s?df", self.master_name(cell)) is not None

    def is_macro(self, cell):
        return self.is_cell(cell) and self.master(cell).kind.startswith("BLOCK")

    def is_buffer(self, cell):
        return self.is_cell(cell) and BUFFER.match(self.master_name(cell)) is not None

    def output_net(self, cell):
        for pin, net in self.netlist.cells[cell][1].items():
            if self.master(cell).pins[pin]["direction"] == "OUTPUT":
                return net
        return None

    def input_nets(self, cell):
        master = self.master(cell)
        return [net for pin, net in self.netlist.cells[cell][1].items()
                if master.pins[pin]["direction"] != "OUTPUT" and master.pins[pin]["use"] not in ("POWER", "GROUND")]

    def source(self, net, through=None):
        """Driver of a net behind buffers (and any cells that `through` accepts)."""
        for _ in range(1000):
            driver, pin = self.netlist.drivers.get(net, (None, None))
            if driver is None or not self.is_cell(driver):
                return driver, pin
            if not (self.is_buffer(driver) or (through and through(driver))):
                return driver, pin
            net = self.netlist.cells[driver][1]["A"]
        raise InputError(f"net {net}: buffer loop")

    def true_source(self, net):
        """Driver of a net behind buffers and pairs of inverters."""
        driver, pin = self.source(net)
        for _ in range(1000):
            if not (self.is_cell(driver) and INVERTER.match(self.master_name(driver))):
                return driver, pin
            before, before_pin = self.source(self.netlist.cells[driver][1]["A"])
            if not (self.is_cell(before) and INVERTER.match(self.master_name(before))):
                return driver, pin
            driver, pin = self.source(self.netlist.cells[before][1]["A"])
        raise InputError(f"net {net}: inverter loop")

    def sinks(self, net):
        """Load pins of a net beyond buffers."""
        found = []
        nets = [net]
        while nets:
            net = nets.pop()
            for cell, pin in self.netlist.loads.get(net, ()):
                if self.is_buffer(cell):
                    nets.append(self.output_net(cell))
                else:
                    found.append((cell, pin))
        return found


def clock_tree(design):
    """Buffers, inverters and clock gates reached from the clock ports."""
    netlist = design.netlist
    tree = set()
    gates = set()
    nets = [port for port in CLOCK_PORTS if port in netlist.ports]
    if len(nets) != len(CLOCK_PORTS):
        raise InputError("clock ports missing from the netlist")
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in netlist.loads.get(net, ()):
            if not design.is_cell(cell):
                continue
            name = design.master_name(cell)
            if BUFFER.match(name) or INVERTER.match(name):
                tree.add(cell)
                nets.append(design.output_net(cell))
            elif re.match(r"^sg13g2_s?lgcp", name) and pin == "CLK":
                gates.add(cell)
                nets.append(design.output_net(cell))
    return tree, gates, seen


def unit_of(name):
    match = re.match(r"^(u_[a-z_]+\d*)[./]", name)
    return match.group(1) if match else None


def tie_loads(design, ties):
    """Tie cells by the number of pins each drives, with what those pins are."""
    buckets = collections.OrderedDict((bucket, [0, collections.Counter()]) for bucket in ("0", "1", "2-7", "8", "over 8"))
    for cell in ties:
        loads = design.netlist.loads.get(design.output_net(cell), [])
        count = len(loads)
        bucket = "0" if count == 0 else "1" if count == 1 else "2-7" if count < 8 else "8" if count == 8 else "over 8"
        buckets[bucket][0] += 1
        for load, pin in loads:
            if design.is_cell(load):
                kind = design.master_name(load).replace("sg13g2_", "")
                pin = re.sub(r"\[\d+\]$", "", pin)
            else:
                kind, pin = "port", load
            buckets[bucket][1][f"{kind}/{pin}"] += 1
    return buckets


def enable_muxes(design, flops):
    """a22oi_1 and inv_1 pairs that hold a flop: the inverter reaches the flop's D and the gate reads its Q."""
    pairs = {}
    for cell, (master, pins) in design.netlist.cells.items():
        if master != "sg13g2_a22oi_1":
            continue
        loads = design.netlist.loads.get(pins["Y"], [])
        if len(loads) != 1 or not design.is_cell(loads[0][0]) or design.master_name(loads[0][0]) != "sg13g2_inv_1":
            continue
        inverter = loads[0][0]
        captured = [sink for sink, pin in design.sinks(design.output_net(inverter)) if pin == "D" and sink in flops]
        read = {design.true_source(pins[pin])[0] for pin in ("A1", "A2", "B1", "B2")}
        if any(flop in read for flop in captured):
            pairs[cell] = inverter
    return pairs


def read_mux_trees(design, taken):
    """AND-OR gates outside the enable pairs, and the gates that only merge their outputs."""
    members = {cell for cell, (master, _) in design.netlist.cells.items()
               if master in ("sg13g2_a22oi_1", "sg13g2_a221oi_1") and cell not in taken}
    merging = re.compile(r"^sg13g2_(nand|and|nor|or)[234]_\d+$")
    grown = True
    while grown:
        grown = False
        for cell, (master, pins) in design.netlist.cells.items():
            if cell in members or cell in taken or not merging.match(master):
                continue
            drivers = [design.netlist.drivers.get(net, (None, None))[0] for net in design.input_nets(cell)]
            if drivers and all(driver in members for driver in drivers):
                members.add(cell)
                grown = True
    return members


def cone_units(design, registers, combinational):
    """Unit of each unnamed cell, from the registers that its fan-out cone reaches."""
    counts = collections.defaultdict(collections.Counter)
    for register in registers:
        unit = unit_of(register)
        master = design.master(register)
        nets = [net for pin, net in design.netlist.cells[register][1].items()
                if master.pins[pin]["direction"] != "OUTPUT" and master.pins[pin]["use"] == "SIGNAL"
                and pin not in ("CLK", "A_CLK", "B_CLK")]
        seen = set()
        while nets:
            driver = design.netlist.drivers.get(nets.pop(), (None, None))[0]
            if driver in combinational and driver not in seen:
                seen.add(driver)
                counts[driver][unit] += 1
                nets.extend(design.input_nets(driver))
    units = {}
    for cell in combinational:
        votes = counts.get(cell)
        if not votes:
            units[cell] = "output ports only"
            continue
        unit, most = votes.most_common(1)[0]
        units[cell] = unit if 2 * most > sum(votes.values()) else "shared"
    return units


def scan_hops(design, flops):
    """Each flop's scan input traced back to the flop before it in its chain."""
    hops = []
    starts = 0
    for flop in flops:
        driver, pin = design.true_source(design.netlist.cells[flop][1]["SCD"])
        if driver in flops and pin == "Q":
            hops.append((driver, flop))
        elif driver in design.netlist.ports:
            starts += 1
        else:
            raise InputError(f"scan input of {flop} comes from {driver}/{pin}, not a flop or port")
    return hops, starts


def leaf(design, flop):
    return design.netlist.cells[flop][1]["CLK"]


def parent(design, flop):
    driver = design.netlist.drivers[leaf(design, flop)][0]
    pins = design.netlist.cells[driver][1]
    return pins.get("A", pins.get("CLK"))


def hop_kind(design, launch, capture):
    if design.fence.get(launch) != design.fence.get(capture):
        return "between fences"
    if leaf(design, launch) == leaf(design, capture):
        return "inside one leaf"
    if parent(design, launch) == parent(design, capture):
        return "between leaves of one parent"
    return "between leaves of other parents"


def hold_chains(design, holds):
    """Runs of hold cells, one for each hold cell that drives no other, listed from the first."""
    chains = []
    for end in sorted(holds, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        if any(load in holds for load, _ in design.netlist.loads.get(design.output_net(end), [])):
            continue
        chain = [end]
        while True:
            driver = design.netlist.drivers.get(design.netlist.cells[chain[-1]][1]["A"], (None, None))[0]
            if driver not in holds:
                break
            chain.append(driver)
        chains.append(list(reversed(chain)))
    return chains


# Tables

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(value))
    print("\n".join(lines) + "\n")


def area(value):
    return f"{value:,.1f}"


def count(value):
    return f"{value:,}"


REPAIR_NAMES = re.compile(r"^(load_slew|max_cap|input|output|split|wire|max_length)\d+$")

CLASSES = (
    ("scan", "scan flops (sdfrbpq_1, sdfrbpq_2)"),
    ("sequential", "other sequential (clock gates)"),
    ("hold", "hold cells (hold*)"),
    ("rebuffer", "timing-repair buffers and inverters (rebuffer*)"),
    ("fanout", "fanout buffers (fanout*)"),
    ("repair", "other repair buffers (input*, output*, load_slew*, max_cap*)"),
    ("tie", "tie cells (tiehi, tielo)"),
    ("clock", "clock tree buffers and inverters"),
    ("enable", "enable multiplexers at flop D pins (a22oi_1 and inv_1)"),
    ("read", "read-multiplexer trees (other a22oi_1, a221oi_1, merging gates)"),
    ("logic", "other logic"),
)


def classify(design, tree, pairs_cells, read_cells):
    classes = {}
    for cell, (master, _) in design.netlist.cells.items():
        kind = design.masters[master].kind
        if kind.startswith("BLOCK"):
            classes[cell] = "macro"
        elif master.startswith("sg13g2_sdfrbpq"):
            classes[cell] = "scan"
        elif SEQUENTIAL.match(master):
            classes[cell] = "sequential"
        elif re.match(r"^hold\d+$", cell):
            classes[cell] = "hold"
        elif re.match(r"^rebuffer\d+$", cell):
            classes[cell] = "rebuffer"
        elif re.match(r"^fanout\d+$", cell):
            classes[cell] = "fanout"
        elif REPAIR_NAMES.match(cell):
            classes[cell] = "repair"
        elif TIE.match(master):
            classes[cell] = "tie"
        elif cell in tree:
            classes[cell] = "clock"
        elif cell in pairs_cells:
            classes[cell] = "enable"
        elif cell in read_cells:
            classes[cell] = "read"
        else:
            classes[cell] = "logic"
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", help="write the hold chains to this file and stop")
    parser.add_argument("--hold-timing", help="timing of the hold chains at both corners")
    parser.add_argument("--hold-margin", type=float, default=0.1)
    arguments = parser.parse_args()

    masters, sites = read_lefs(arguments.lef)
    layout = read_def(arguments.def_file)
    for name, (master, _) in layout.components.items():
        if master not in masters:
            raise InputError(f"{arguments.def_file}: {name} is a {master}, which no LEF gives")
    netlist = read_netlist(arguments.netlist, masters)
    design = Design(masters, layout, netlist)

    # Layout and netlist must hold the same cells
    left_out = {}
    for name, (master, _) in layout.components.items():
        kind = masters[master].kind
        if kind in ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP"):
            left_out.setdefault(kind, [0, 0.0])
            left_out[kind][0] += 1
            left_out[kind][1] += masters[master].area
        elif name not in netlist.cells or netlist.cells[name][0] != master:
            raise InputError(f"{name} ({master}) of the layout is not in the netlist as such")
    placed = [name for name, (master, _) in layout.components.items()
              if masters[master].kind not in ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP")]
    if len(placed) != len(netlist.cells):
        raise InputError(f"the netlist has {len(netlist.cells)} cells and the layout {len(placed)}")

    tree, gates, _ = clock_tree(design)
    flops = {cell for cell, (master, _) in netlist.cells.items() if master.startswith("sg13g2_sdfrbpq")}
    holds = {cell for cell in netlist.cells if re.match(r"^hold\d+$", cell)}
    chains = hold_chains(design, holds)

    if arguments.chains:
        with open(arguments.chains, "w") as output:
            for index, chain in enumerate(chains):
                output.write(f"{index} {' '.join(chain)}\n")
        print(f"{len(chains)} hold chains of {len(holds)} hold cells written to {arguments.chains}")
        return 0

    pairs = enable_muxes(design, flops)
    pairs_cells = set(pairs) | set(pairs.values())
    read_cells = read_mux_trees(design, pairs_cells)
    classes = classify(design, tree, pairs_cells, read_cells)

    # Area by class
    totals = collections.OrderedDict((key, [0, 0.0]) for key, _ in CLASSES)
    totals["macro"] = [0, 0.0]
    for cell, kind in classes.items():
        totals[kind][0] += 1
        totals[kind][1] += design.master(cell).area
    width, height = core_area(layout, sites)
    core = width * height
    cell_count = sum(totals[key][0] for key, _ in CLASSES)
    cell_sum = sum(totals[key][1] for key, _ in CLASSES)
    kept_apart = sum(left_out.get(kind, [0, 0.0])[1] for kind in ("CORE ANTENNACELL", "CORE WELLTAP"))
    counted = sum(masters[master].area for master, _ in layout.components.values()
                  if masters[master].kind not in ("CORE SPACER",) and not masters[master].kind.startswith("BLOCK"))
    if abs(cell_sum + kept_apart - counted) > 0.01:
        raise InputError(f"classes sum to {cell_sum:.2f} um2 and the layout holds {counted:.2f} um2")
    rows = [[label, count(totals[key][0]), area(totals[key][1]), f"{100 * totals[key][1] / cell_sum:.1f}"]
            for key, label in CLASSES]
    rows.append(["**all classes**", count(cell_count), area(cell_sum), "100.0"])
    list_table("Cell area by class", ["Class", "Cells", "Area (um2)", "Share (%)"], rows)

    antenna = left_out.get("CORE ANTENNACELL", [0, 0.0])
    taps = left_out.get("CORE WELLTAP", [0, 0.0])
    fill = left_out.get("CORE SPACER", [0, 0.0])
    macros = totals["macro"]
    rows = [
        ["cells of the classes above", area(cell_sum)],
        [f"antenna cells ({antenna[0]}), left out of the classes", area(antenna[1])],
        [f"tap cells ({taps[0]}), left out of the classes", area(taps[1])],
        ["cells as the floorplan check counts them (all but fill and macros)", area(counted)],
        [f"SRAM macros ({macros[0]})", area(macros[1])],
        ["cells and macros", area(counted + macros[1])],
        [f"core ({width:.2f} x {height:.2f} um)", area(core)],
        ["utilization of the core", f"{100 * (counted + macros[1]) / core:.2f}%"],
        [f"fill cells ({count(fill[0])}), not counted", area(fill[1])],
    ]
    list_table("Cell area against the core", ["Item", "Area (um2)"], rows)

    # Tie cells by load
    for master in ("sg13g2_tiehi", "sg13g2_tielo"):
        ties = [cell for cell, (name, _) in netlist.cells.items() if name == master]
        rows = []
        for bucket, (number, loads) in tie_loads(design, ties).items():
            drives = ", ".join(f"{pin} {count(times)}" for pin, times in loads.most_common(6))
            rows.append([bucket, count(number), drives or "nothing"])
        list_table(f"{master} cells by loads driven", ["Loads", "Cells", "Load pins driven (most common)"], rows)

    # Area by unit
    registers = flops | {cell for cell, kind in classes.items() if kind == "macro"}
    combinational = {cell for cell, kind in classes.items()
                     if kind not in ("scan", "sequential", "macro", "clock")}
    cones = cone_units(design, registers, combinational)
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0])
    for cell, kind in classes.items():
        named = unit_of(cell)
        if kind == "clock":
            unit = "clock tree"
        elif named:
            unit = named
        else:
            unit = cones[cell]
        entry = units[unit]
        entry[0] += 1
        entry[1] += design.master(cell).area
        entry[2 if named or kind == "clock" else 3] += 1
    order = sorted((unit for unit in units if unit.startswith("u_")), key=lambda unit: -units[unit][1])
    order += [unit for unit in ("shared", "output ports only", "clock tree") if unit in units]
    rows = [[unit, count(units[unit][0]), area(units[unit][1]), count(units[unit][2]), count(units[unit][3])]
            for unit in order]
    rows.append(["**all**", count(sum(units[unit][0] for unit in order)), area(sum(units[unit][1] for unit in order)),
                 count(sum(units[unit][2] for unit in order)), count(sum(units[unit][3] for unit in order))])
    list_table("Cell and macro area by unit", ["Unit", "Cells", "Area (um2)", "Named", "By cone"], rows)

    # Scan hops
    hops, starts = scan_hops(design, flops)
    kinds = collections.Counter()
    with_hold = collections.Counter()
    for launch, capture in hops:
        kind = hop_kind(design, launch, capture)
        kinds[kind] += 1
        net = netlist.cells[capture][1]["SCD"]
        while True:
            driver = netlist.drivers[net][0]
            if driver in holds:
                with_hold[kind] += 1
                break
            if not design.is_buffer(driver):
                break
            net = netlist.cells[driver][1]["A"]
    rows = [[kind, count(kinds[kind]), count(with_hold[kind])]
            for kind in ("inside one leaf", "between leaves of one parent", "between leaves of other parents",
                         "between fences")]
    rows.append(["**all hops**", count(len(hops)), count(sum(with_hold.values()))])
    print(f"Scan inputs: {count(len(flops))} SCD pins, {count(starts)} fed from scan_in ports, "
          f"{count(len(hops))} fed from another flop's Q.\n")
    list_table("Scan hops", ["Hop", "Hops", "With hold cells"], rows)

    if arguments.hold_timing:
        hold_split(design, chains, arguments.hold_timing, arguments.hold_margin)
    return 0


def path_kind(design, start, end):
    """Mode and kind of a hold path from its start and end pins."""
    start_cell, _, _ = start.rpartition("/")
    end_cell, _, end_pin = end.rpartition("/")
    mode = "shift" if end_pin == "SCD" else "func"
    if not start_cell or not end_cell:
        return mode, "port"
    if design.is_macro(start_cell) or design.is_macro(end_cell):
        return mode, "SRAM pin"
    if end_pin == "SCD" and start_cell in design.netlist.cells and design.is_flop(start_cell):
        return mode, "scan hop " + hop_kind(design, start_cell, end_cell)
    return mode, "register to register"


def hold_split(design, chains, timing_file, margin):
    timing = collections.defaultdict(dict)
    with open(timing_file) as source:
        for line in source:
            words = line.split()
            if len(words) == 3 and words[2] == "none":
                timing[int(words[0])][words[1]] = None
            elif len(words) == 7:
                slack, delay, passed = float(words[2]), float(words[3]), int(words[4])
                timing[int(words[0])][words[1]] = (slack, delay, passed, words[5], words[6])
            else:
                raise InputError(f"{timing_file}: cannot read '{line.strip()}'")
    if sorted(timing) != list(range(len(chains))):
        raise InputError(f"{timing_file} times {len(timing)} chains, the layout has {len(chains)}")

    counted = set()
    table = collections.defaultdict(lambda: collections.Counter())
    corners = collections.Counter()
    short = []
    for index, chain in enumerate(chains):
        cells = [cell for cell in chain if cell not in counted]
        counted.update(cells)
        cell_area = sum(design.master(cell).area for cell in cells)
        results = timing[index]
        if set(results) != {"slow", "fast"}:
            raise InputError(f"{timing_file}: chain {index} lacks a corner")
        timed = {corner: result for corner, result in results.items() if result is not None}
        if not timed:
            key = ("none", "no hold path through the chain")
            called = "untimed"
        else:
            for corner, (slack, delay, passed, start, end) in timed.items():
                if passed != len(chain):
                    short.append(index)
            worst = min(timed.values(), key=lambda result: result[0] - result[1])
            key = path_kind(design, worst[3], worst[4])
            need = [corner for corner in ("fast", "slow")
                    if corner in timed and timed[corner][0] - timed[corner][1] < margin]
            called = " and ".join(need) if need else "neither"
            corners[called] += 1
        row = table[key]
        row["chains"] += 1
        row["cells"] += len(cells)
        row["area"] += cell_area
        row[called] += 1
        corners[called + " cells"] += len(cells)
        corners[called + " area"] += cell_area
    if short:
        raise InputError(f"{len(short)} chains' paths miss some of their cells, first chain {short[0]}")

    columns = ("fast", "slow", "fast and slow", "neither", "untimed")
    rows = []
    for key in sorted(table, key=lambda key: (key[0] != "shift", key[1])):
        row = table[key]
        rows.append([key[0], key[1], count(row["chains"]), count(row["cells"]), area(row["area"])] +
                    [count(row[column]) for column in columns])
    total = collections.Counter()
    for row in table.values():
        total.update(row)
    rows.append(["**all**", "", count(total["chains"]), count(total["cells"]), area(total["area"])] +
                [count(total[column]) for column in columns])
    list_table(f"Hold chains by the check that calls for them (slack without the chain below {margin} ns)",
               ["Mode", "Path", "Chains", "Hold cells", "Area (um2)", "Fast only", "Slow only", "Both",
                "Neither", "Untimed"], rows)

    rows = [[label, count(corners[column]), count(corners[column + " cells"]), area(corners[column + " area"])]
            for column, label in zip(columns[:4], ("fast only", "slow only", "fast and slow", "neither"))]
    list_table("Hold chains by the corners that call for them", ["Called for by", "Chains", "Hold cells",
                                                                  "Area (um2)"], rows)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, KeyError) as error:
        print(f"AREA TABLE FAILED: {error}", file=sys.stderr)
        sys.exit(1)

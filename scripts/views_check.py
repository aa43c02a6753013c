#!/usr/bin/env python3
"""Views check of the hand-off views of hydroid_rxtl."""

import argparse
import glob
import os
import re
import subprocess
import sys

DESIGN = "hydroid_rxtl"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
CLOCKS = {"core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "ring_clk"}
TEST_PORTS = re.compile(r"^(scan_en|scan_mode|scan_in\[\d+\]|scan_out\[\d+\])$")
RESETS = re.compile(r"^(core_rst_n|rx_rst_n\d|ring_rst_n)$")
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")

# Model against netlist
# A model arc is one table read at the port's own slew and load, so it should match the netlist's
# timing to a few picoseconds where it is optimistic. Where it is pessimistic, we allow more, since
# the model takes the worst of several paths into one arc. Resets are held only on the optimistic
# side, because the model drops their bound to the synchronizers and times them against the clock.
OPTIMISTIC_NS = 0.010
PESSIMISTIC_NS = 0.300

INTERFACES = (
    ("PIPE receive, lane 0", r"^pipe_rx0_"),
    ("PIPE receive, lane 1", r"^pipe_rx1_"),
    ("PIPE receive, lane 2", r"^pipe_rx2_"),
    ("PIPE receive, lane 3", r"^pipe_rx3_"),
    ("AXI", r"^axi_"),
    ("completions", r"^cpl_"),
    ("link-layer reports", r"^dll_"),
    ("ring", r"^ring_(in|out)_"),
    ("resets", RESETS.pattern),
)


class Result:
    def __init__(self):
        self.failures = []
        self.notes = []

    def check(self, item, passed, detail):
        word = "PASS" if passed else "FAIL"
        print(f"{word}  {item}: {detail}")
        if not passed:
            self.failures.append(item)

    def note(self, text):
        print(f"NOTE  {text}")
        self.notes.append(text)


def read_text(path):
    with open(path, encoding="ascii", errors="strict") as source:
        return source.read()


# Files
def check_files(views, result):
    names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_pg.v"]
    names += [f"{DESIGN}_{corner}.lib" for corner in CORNERS]
    names += [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    names += [f"{DESIGN}_{mode}.sdc" for mode in MODES]
    missing = [name for name in names if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    result.check("files", not missing,
                 f"{len(names) - len(missing)} of {len(names)} present" + (f", missing or empty: {' '.join(missing)}" if missing else ""))
    return not missing


# LEF against DEF
def parse_def(path):
    """Die area, pins with their shapes, and the layers that carry wires."""
    pins = {}
    layers = set()
    units = None
    die = None
    section = None
    current = None
    origin = None
    shapes = []
    layer_word = re.compile(r"\b(Metal[1-5]|TopMetal[12])\b")
    with open(path, encoding="ascii") as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = numbers
                elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "PINS":
                if words[0] == "-":
                    current = {"name": words[1], "direction": None, "use": None, "shapes": []}
                    pins[words[1]] = current
                    shapes = []
                    origin = None
                if "DIRECTION" in words:
                    current["direction"] = words[words.index("DIRECTION") + 1]
                if "USE" in words:
                    current["use"] = words[words.index("USE") + 1]
                if "LAYER" in words:
                    at = words.index("LAYER")
                    numbers = [int(word) for word in words[at + 2:] if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise ValueError(f"{path}: pin shape not read: {line.strip()}")
                    shapes.append((words[at + 1], numbers))
                if "FIXED" in words or "PLACED" in words:
                    at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
                    origin = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                    if origin[2] != "N":
                        raise ValueError(f"{path}: pin {current['name']} has orientation {origin[2]}, which this check does not read")
                    for layer, (x1, y1, x2, y2) in shapes:
                        current["shapes"].append((layer, (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])))
                    shapes = []
            else:
                for match in layer_word.findall(line):
                    layers.add(match)
    if units is None or die is None or not pins:
        raise ValueError(f"{path}: no units, die area or pins")
    scale = 1.0 / units
    for pin in pins.values():
        pin["shapes"] = sorted((layer, tuple(round(value * scale, 4) for value in box)) for layer, box in pin["shapes"])
    die = tuple(round(value * scale, 4) for value in die)
    return die, pins, layers


def parse_lef(path):
    text = read_text(path)
    macro = re.search(rf"^MACRO {DESIGN}\n(.*?)^END {DESIGN}\n", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO {DESIGN}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", body, re.S | re.M):
        name, block = match.groups()
        pin = {"direction": None, "use": None, "shapes": []}
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        pin["direction"] = direction.group(1) if direction else None
        pin["use"] = use.group(1) if use else None
        layer = None
        for port in re.findall(r"^\s*PORT\n(.*?)^\s*END\n", block, re.S | re.M):
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    box = tuple(round(float(word), 4) for word in words[1:5])
                    pin["shapes"].append((layer, box))
                else:
                    raise ValueError(f"{path}: pin {name}: line not read: {line.strip()}")
        pin["shapes"].sort()
        pins[name] = pin
    obstructions = {}
    obs = re.search(r"^\s*OBS\n(.*?)^\s*END\n", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                obstructions.setdefault(layer, []).append(tuple(round(float(word), 4) for word in words[1:5]))
            else:
                raise ValueError(f"{path}: obstruction line not read: {line.strip()}")
    return (round(float(size.group(1)), 4), round(float(size.group(2)), 4)), pins, obstructions


def check_lef(views, def_path, result):
    die, def_pins, def_layers = parse_def(def_path)
    size, lef_pins, obstructions = parse_lef(os.path.join(views, f"{DESIGN}.lef"))
    result.check("lef/size", (0.0, 0.0, size[0], size[1]) == die,
                 f"{size[0]} x {size[1]} um against the DEF's die {die}")

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    result.check("lef/ports", not missing and not extra,
                 f"{len(lef_pins)} pins in the LEF, {len(def_pins)} in the DEF"
                 + (f", missing {' '.join(missing[:10])}" if missing else "")
                 + (f", not in the DEF {' '.join(extra[:10])}" if extra else ""))

    wrong = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        expected, found = def_pins[name], lef_pins[name]
        if expected["direction"] != found["direction"] or (expected["use"] or "SIGNAL") != (found["use"] or "SIGNAL"):
            wrong.append(f"{name} is {found['direction']} {found['use']}, DEF {expected['direction']} {expected['use']}")
        elif expected["shapes"] != found["shapes"]:
            wrong.append(f"{name} shapes {found['shapes'][:2]} against the DEF's {expected['shapes'][:2]}")
    result.check("lef/pin shapes", not wrong,
                 f"{len(def_pins) - len(wrong)} of {len(def_pins)} pins with the DEF's direction, use, layers and rectangles"
                 + ("; " + "; ".join(wrong[:5]) if wrong else ""))

    # Obstructions: every layer that carries the block's wires, closed over the whole die, and
    # nothing above, so that the chip keeps TopMetal2.
    whole = (0.0, 0.0, size[0], size[1])
    open_layers = sorted(layer for layer in def_layers if whole not in obstructions.get(layer, []))
    above = sorted(set(obstructions) - def_layers)
    result.check("lef/obstructions", not open_layers and not above,
                 f"layers closed: {' '.join(sorted(obstructions))}; layers with the block's wires: {' '.join(sorted(def_layers))}"
                 + (f"; not closed over the die: {' '.join(open_layers)}" if open_layers else "")
                 + (f"; closed but unused by the block: {' '.join(above)}" if above else ""))
    return def_pins


# Liberty against the netlist
def read_slacks(path):
    slacks = {}
    with open(path, encoding="ascii") as source:
        header = source.readline().split()
        if header != ["port", "direction", "setup", "hold"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in source:
            words = line.split("\t")
            if len(words) != 4:
                raise ValueError(f"{path}: line not read: {line.strip()}")
            name, direction, setup, hold = (word.strip() for word in words)
            slacks[name] = (direction, parse_slack(setup), parse_slack(hold))
    if not slacks:
        raise ValueError(f"{path}: no ports")
    return slacks


def parse_slack(word):
    """A slack in ns, or None where nothing is timed through the port."""
    try:
        value = float(word)
    except ValueError as error:
        raise ValueError(f"slack {word!r} not read") from error
    return None if abs(value) > 1e29 else value


def start_timer(timer, script, views, corner, side, folder):
    report = os.path.join(folder, f"{side}_{corner}.tsv")
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(folder, f"{side}_{corner}.log")
    environment = dict(os.environ, VIEWS_DIR=views, VIEW_CORNER=corner, VIEW_SIDE=side, VIEW_REPORT=report)
    output = open(log, "w")
    process = subprocess.Popen(timer.split() + ["-no_init", "-exit", script], env=environment,
                               stdout=output, stderr=subprocess.STDOUT)
    return process, output, report, log


def finish_timer(started, side, corner):
    process, output, report, log = started
    status = process.wait()
    output.close()
    lines = open(log, encoding="ascii", errors="replace").read().splitlines()
    errors = [line.strip() for line in lines if re.match(r"^(Error|\[ERROR)", line)]
    if status != 0 or errors or not os.path.isfile(report):
        raise RuntimeError(f"timer on the {side} at {corner} ended with {status}: {' '.join(errors[:3])} (log {log})")
    warnings = [line.strip() for line in lines if re.match(r"^(Warning|\[WARNING)", line)]
    return read_slacks(report), warnings


def check_liberty(views, timer, script, folder, result):
    figures = {}
    for corner in CORNERS:
        started = {side: start_timer(timer, script, views, corner, side, folder) for side in ("block", "model")}
        try:
            block, block_warnings = finish_timer(started["block"], "block", corner)
            model, model_warnings = finish_timer(started["model"], "model", corner)
        except (RuntimeError, ValueError, OSError) as error:
            result.check(f"liberty/{corner}", False, str(error))
            continue
        for warning in sorted(set(block_warnings + model_warnings))[:5]:
            result.note(f"timer at {corner}: {warning}")

        missing = sorted(set(block) ^ set(model))
        if missing:
            result.check(f"liberty/{corner}/ports", False, f"ports on one side only: {' '.join(missing[:10])}")
        for title, pattern in INTERFACES:
            names = sorted(name for name in block if re.search(pattern, name) and name in model)
            if not names:
                result.check(f"liberty/{corner}/{title}", False, "no port found")
                continue
            worst = {}
            misses = []
            untimed = []
            for name in names:
                direction = block[name][0]
                for index, check in ((1, "setup"), (2, "hold")):
                    label = check if direction == "input" else ("clock to output, late" if check == "setup"
                                                                 else "clock to output, early")
                    flat, modelled = block[name][index], model[name][index]
                    if flat is None and modelled is None:
                        untimed.append(f"{name} {check}")
                        continue
                    if flat is None or modelled is None:
                        misses.append(f"{name} {label}: netlist {flat}, model {modelled}")
                        continue
                    difference = modelled - flat
                    key = (direction, label)
                    if key not in worst or abs(difference) > abs(worst[key][0]):
                        worst[key] = (difference, name, flat, modelled)
                    if difference > OPTIMISTIC_NS or (difference < -PESSIMISTIC_NS and title != "resets"):
                        misses.append(f"{name} {label}: netlist {flat:.3f}, model {modelled:.3f} ns")
            summary = "; ".join(f"{direction} {label}, model slack less netlist slack at worst {value[0] * 1000:+.1f} ps at {value[1]} "
                                f"(slack {value[2]:.3f} against {value[3]:.3f} ns)"
                                for (direction, label), value in sorted(worst.items()))
            if untimed:
                summary += f"; untimed on both sides: {len(untimed)} ({' '.join(untimed[:4])})"
            result.check(f"liberty/{corner}/{title}", not misses,
                         f"{len(names)} ports, {summary}" + (f"; outside {OPTIMISTIC_NS * 1000:.0f} ps optimistic or {PESSIMISTIC_NS * 1000:.0f} ps pessimistic: "
                            f"{'; '.join(misses[:5])}" if misses else ""))
            figures[(corner, title)] = worst

        others = sorted(name for name in block if name in model and name not in CLOCKS and not TEST_PORTS.match(name)
                        and not any(re.search(pattern, name) for _, pattern in INTERFACES))
        result.check(f"liberty/{corner}/every port in an interface", not others,
                     "clocks and test ports aside" + (f"; not compared: {' '.join(others[:10])}" if others else ""))
    return figures


# Netlist against the signed-off netlist
def check_equivalence(status_path, result):
    try:
        status = read_text(status_path).strip()
    except OSError:
        result.check("netlist/equivalence", False, f"no result in {status_path}")
        return
    result.check("netlist/equivalence", status == "0",
                 f"equivalence run ended with status {status} ({status_path})")


# SPEF names every net
def def_nets(def_path):
    """Nets of the DEF with two or more connections, and the count of the others."""
    nets = set()
    single = 0
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(def_path, encoding="ascii") as source:
        inside = False
        name = None
        count = 0
        listing = False
        for line in source:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                count = 0
                listing = True
                stripped = stripped[2 + len(name) + 1:]
            if listing:
                head = re.split(r"[+;]", stripped)[0]
                count += len(connection.findall(head))
                if "+" in stripped or ";" in stripped:
                    listing = False
                    if count >= 2:
                        nets.add(name)
                    else:
                        single += 1
    if not nets:
        raise ValueError(f"{def_path}: no nets read")
    return nets, single


def spef_nets(path):
    names = {}
    nets = set()
    divider = None
    with open(path, encoding="ascii") as source:
        section = None
        for line in source:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                word = line.split()[1]
                nets.add(names.get(word, word))
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
                elif line.strip():
                    section = None
    if not nets:
        raise ValueError(f"{path}: no *D_NET read")
    return {name.replace("\\", "") for name in nets}, divider


def check_spef(views, def_path, result):
    try:
        nets, single = def_nets(def_path)
        expected = {name.replace("\\", "") for name in nets}
    except (OSError, ValueError) as error:
        result.check("spef", False, str(error))
        return
    result.note(f"{single} nets of the DEF have one connection or none, so carry no wire, and are not looked for")
    for corner in CORNERS:
        path = os.path.join(views, f"{DESIGN}_{corner}.spef")
        try:
            found, divider = spef_nets(path)
        except (OSError, ValueError) as error:
            result.check(f"spef/{corner}", False, str(error))
            continue
        missing = sorted(expected - found)
        result.check(f"spef/{corner}", not missing,
                     f"{len(expected) - len(missing)} of {len(expected)} connected nets of the DEF named"
                     + (f", missing {' '.join(missing[:8])}" if missing else ""))


# GDS cells resolve to the kit or the block
def check_gds(views, kit, result):
    try:
        import klayout.db as db
    except ImportError as error:
        result.check("gds", False, f"KLayout's Python module is missing: {error}")
        return
    layout = db.Layout()
    layout.read(os.path.join(views, f"{DESIGN}.gds"))
    kit_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    kit_files += [os.path.join(kit, "sg13g2_sram", "gds", f"{sram}.gds") for sram in SRAMS]
    kit_cells = {}
    for path in kit_files:
        if not os.path.isfile(path):
            result.check("gds", False, f"kit GDS {path} is missing")
            return
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            # The two SRAM files share some cells, which the merge joins into one.
            kit_cells.setdefault(cell.name, set()).update(cell_content(library, cell))
    tops = [cell.name for cell in layout.top_cells()]
    result.check("gds/top", tops == [DESIGN], f"top cells {' '.join(tops)}")

    own = []
    differing = []
    empty = []
    for cell in layout.each_cell():
        if cell.name == DESIGN:
            continue
        content = cell_content(layout, cell)
        if cell.name in kit_cells:
            if content != kit_cells[cell.name]:
                differing.append(f"{cell.name} ({len(content)} shapes and instances, kit {len(kit_cells[cell.name])})")
        else:
            own.append(cell.name)
            if not content:
                empty.append(cell.name)
    # The router's own vias are the only cells that the block adds.
    strangers = [name for name in own if not re.match(r"^(VIA|via)", name)]
    used = sum(1 for cell in layout.each_cell() if cell.name in kit_cells)
    result.check("gds/cells", not strangers and not differing and not empty,
                 f"{used} kit cells with the kit's own shapes and instances, {len(own)} via cells of the block"
                 + (f"; neither kit nor via: {' '.join(strangers[:8])}" if strangers else "")
                 + (f"; differing from the kit: {' '.join(differing[:5])}" if differing else "")
                 + (f"; empty: {' '.join(empty[:8])}" if empty else ""))


def cell_content(layout, cell):
    """Distinct shapes by layer and purpose, and child instances by cell name and placement."""
    content = set()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        name = f"{info.layer}/{info.datatype}"
        for shape in cell.shapes(layer).each():
            content.add((name, str(shape)))
    for instance in cell.each_inst():
        content.add((instance.cell.name, str(instance.cplx_trans), instance.size()))
    return content


# The SDC stands alone
def check_sdc(views, timer, script, folder, result):
    for mode in MODES:
        path = os.path.join(views, f"{DESIGN}_{mode}.sdc")
        try:
            text = read_text(path)
        except OSError as error:
            result.check(f"sdc/{mode}", False, str(error))
            continue
        outside = [line.strip() for line in text.splitlines()
                   if re.match(r"^\s*(source|package|proc|namespace)\b", line)
                   or re.search(r"::env|clock_tree_built|mean_arrival", line)]
        log = os.path.join(folder, f"sdc_{mode}.log")
        environment = dict(os.environ, VIEWS_DIR=views, VIEW_MODE=mode)
        with open(log, "w") as output:
            status = subprocess.run(timer.split() + ["-no_init", "-exit", script], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT).returncode
        lines = open(log, encoding="ascii", errors="replace").read().splitlines()
        complaints = [line.strip() for line in lines if re.match(r"^(Error|Warning|\[ERROR|\[WARNING)", line)]
        read = any(line.startswith("SDC READ") for line in lines)
        result.check(f"sdc/{mode}", status == 0 and read and not complaints and not outside,
                     f"read alone with the netlist and the kit in a fresh session, exit {status}"
                     + (f"; {len(complaints)} messages: {' | '.join(complaints[:3])}" if complaints else "")
                     + (f"; lines that need more than SDC: {' | '.join(outside[:3])}" if outside else "")
                     + ("" if read else f"; not read to the end (log {log})"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the signed-off layout's DEF")
    parser.add_argument("--equivalence", required=True, help="status file of the netlist's equivalence run")
    parser.add_argument("--timer", default="sta", help="the static timer's command")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref"))
    parser.add_argument("--work", required=True, help="folder for the timer's reports and logs")
    arguments = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    os.makedirs(arguments.work, exist_ok=True)
    result = Result()

    if not check_files(arguments.views, result):
        print(f"VIEWS CHECK FAIL: {len(result.failures)} items failed: {' '.join(result.failures)}")
        return 1
    try:
        check_lef(arguments.views, arguments.def_path, result)
    except (OSError, ValueError) as error:
        result.check("lef", False, str(error))
    check_liberty(arguments.views, arguments.timer, os.path.join(here, "views_timing.tcl"), arguments.work, result)
    check_equivalence(arguments.equivalence, result)
    check_spef(arguments.views, arguments.def_path, result)
    check_gds(arguments.views, arguments.kit, result)
    check_sdc(arguments.views, arguments.timer, os.path.join(here, "views_sdc.tcl"), arguments.work, result)

    if result.failures:
        print(f"VIEWS CHECK FAIL: {len(result.failures)} items failed: {' '.join(result.failures)}")
        return 1
    print("VIEWS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import mmap
import os
import re
import shutil
import subprocess
import sys
import tempfile

TOP = "weft_tc"
MODES = ("func", "shift", "capture")
# voltage and temperature of the kit's corners
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
SUPPLIES = {"VDD": ("POWER", "primary_power"), "VSS": ("GROUND", "primary_ground")}
# clocks that time data in the functional mode, where sclk only clocks the scan-enable latches
DATA_CLOCKS = ("lclk", "fclk", "pclk")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SIZE_TOLERANCE = 0.001
SLACK_TOLERANCE = 0.01

# figures at 20 ps transitions on clock and data pins and the budgets' 4 fF on outputs
TRANSITION = 20.0
LOAD = 4.0
INPUT_FIGURES = (("bwm_data[14]", "lclk"), ("s_axis_tdata[0]", "fclk"), ("apb_pwdata[0]", "pclk"))
OUTPUT_FIGURES = (("tx0_data[0]", "lclk"), ("s_axis_tready", "fclk"), ("apb_prdata[0]", "pclk"))


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text)


def parse_liberty(path):
    with open(path) as file:
        words = tokens(file.read())
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ";"
        if following == ":":
            end = words.index(";", position)
            stack[-1].attributes[word] = " ".join(words[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = words.index(")", position)
            args = [arg.strip('"') for arg in words[position + 2:close] if arg != ","]
            if close + 1 < len(words) and words[close + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(word, []).append(args)
                position = close + 2 if close + 1 < len(words) and words[close + 1] == ";" else close + 1
        else:
            position += 1
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def liberty_pins(cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            if "direction" not in pin.attributes and "direction" in bus.attributes:
                pin.attributes["direction"] = bus.attributes["direction"]
            pins[pin.args[0]] = pin
    return pins


def table_value(library, table, first, second=None):
    templates = {template.args[0]: template for template in library.find("lu_table_template")}
    template = templates.get(table.args[0]) if table.args else None
    rows = [numbers(row) for row in table.attributes["values"][0]]
    if len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    index = {}
    variables = {}
    for key in ("index_1", "index_2"):
        source = table.attributes.get(key) or (template.attributes.get(key) if template else None)
        if source:
            index[key] = numbers(source[0][0])
    if template:
        variables = {key: template.attributes.get(key) for key in ("variable_1", "variable_2")}
    points = {"related_pin_transition": first, "input_net_transition": first,
              "constrained_pin_transition": second, "total_output_net_capacitance": second}
    if len(rows) == 1:
        # a single row follows index_1, whatever its variable
        only = variables.get("variable_1")
        point = second if only == "total_output_net_capacitance" else first
        return interpolate(index["index_1"], rows[0], point)
    column = [interpolate(index["index_2"], row, points[variables["variable_2"]]) for row in rows]
    return interpolate(index["index_1"], column, points[variables["variable_1"]])


def interpolate(axis, values, point):
    for low in range(len(axis) - 1):
        if point <= axis[low + 1] or low == len(axis) - 2:
            share = (point - axis[low]) / (axis[low + 1] - axis[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[0]


def arcs(pin, related=None, kind=None):
    found = []
    for timing in pin.find("timing"):
        if related and timing.attributes.get("related_pin") != related:
            continue
        if kind and timing.attributes.get("timing_type") != kind:
            continue
        found.append(timing)
    return found


def read_lef(path):
    lef = {"pins": {}, "obstructions": set(), "size": None, "macro": None}
    pin = None
    obstructions = False
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                lef["macro"] = words[1]
            elif words[0] == "SIZE":
                lef["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "layers": set()}
                lef["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in lef["pins"]:
                pin = None
            elif words[0] == "OBS":
                obstructions = True
            elif words[0] == "END" and obstructions and len(words) == 1:
                obstructions = False
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                if pin is not None:
                    pin["layers"].add(words[1])
                elif obstructions:
                    lef["obstructions"].add(words[1])
    return lef


def read_def(path):
    design = {"pins": {}}
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["size"] = (die[2] - die[0], die[3] - die[1])
    section = text[text.index("\nPINS "):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        design["pins"][name] = {"direction": direction.group(1) if direction else None,
                                "layers": set(re.findall(r"\+ LAYER (\w+)", block))}
    return design


def read_netlist(path):
    ports = {}
    cells = set()
    with open(path) as file:
        text = file.read()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, flags=re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, flags=re.M):
        cells.add(master)
    return ports, cells


def sdc_clocks(path):
    clocks = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"create_clock -name (\S+) .*\[get_ports \{?([^}\]]+)\}?\]", line)
            if match:
                clocks[match.group(1)] = match.group(2)
    return clocks


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 4:
                slacks[tuple(words[:3])] = words[3]
    return slacks


def gds_has_structure(path, name):
    padded = name.encode() + b"\0" * (len(name) % 2)
    record = (4 + len(padded)).to_bytes(2, "big") + b"\x06\x06" + padded
    with open(path, "rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        return data[:4] == b"\x00\x06\x00\x02" and data.find(record) >= 0


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, good, detail):
        print(f"{'pass' if good else 'FAIL':4}  {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def same_slack(first, second):
    if first in ("-", None) or second in ("-", None):
        return first == second
    return abs(float(first) - float(second)) <= SLACK_TOLERANCE


def differences(name, reference, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(pin for pin in set(reference) & set(other) if reference[pin] != other[pin])
    notes = []
    if missing:
        notes.append(f"{name} lacks {len(missing)} ({', '.join(missing[:3])})")
    if extra:
        notes.append(f"{name} adds {len(extra)} ({', '.join(extra[:3])})")
    if turned:
        notes.append(f"{name} turns {len(turned)} ({', '.join(f'{pin} {other[pin]}' for pin in turned[:3])})")
    return notes


def check_liberty(corner, library, lef_pins, clocks, checker):
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].args[0] != TOP:
        checker.result(f"{corner} cell", False, f"cells {[cell.args[0] for cell in cells]}, not {TOP} alone")
        return None
    cell = cells[0]
    pins = liberty_pins(cell)
    directions = {name: pin.attributes.get("direction", "").upper() for name, pin in pins.items()}
    notes = differences(f"{corner} Liberty", lef_pins, directions)
    checker.result(f"{corner} pins", not notes, f"{len(directions)} pins as in the LEF" if not notes else "; ".join(notes))

    supplies = {group.args[0]: group.attributes.get("pg_type") for group in cell.find("pg_pin")}
    wanted = {name: kinds[1] for name, kinds in SUPPLIES.items()}
    checker.result(f"{corner} supply pins", supplies == wanted, f"{supplies}")

    voltage, temperature = CORNERS[corner]
    conditions = {group.args[0]: group for group in library.find("operating_conditions")}
    default = library.attributes.get("default_operating_conditions")
    found = conditions.get(default)
    good = found is not None and len(conditions) == 1
    detail = f"{default or 'no default'} of {len(conditions)} groups"
    if found:
        values = (float(found.attributes.get("voltage", "nan")), float(found.attributes.get("temperature", "nan")))
        nominal = (float(library.attributes.get("nom_voltage", "nan")),
                   float(library.attributes.get("nom_temperature", "nan")))
        supply = [float(args[1]) for args in library.attributes.get("voltage_map", []) if args[0] == "VDD"]
        good = good and values == (voltage, temperature) and nominal == values and supply == [voltage]
        detail += f", {values[0]} V at {values[1]} C, nominal {nominal[0]} V at {nominal[1]} C, VDD map {supply}"
    checker.result(f"{corner} operating conditions", good, f"{detail}; the corner is {voltage} V at {temperature} C")

    faults = []
    for clock, port in clocks.items():
        pin = pins.get(port)
        if pin is None or pin.attributes.get("clock") != "true":
            faults.append(f"{port} is no clock pin")
            continue
        kinds = {timing.attributes.get("timing_type") for other in pins.values()
                 for timing in arcs(other, related=port)}
        tree = {timing.attributes.get("timing_type") for timing in arcs(pin) if "related_pin" not in timing.attributes}
        if clock in DATA_CLOCKS:
            lacking = {"setup_rising", "hold_rising", "rising_edge"} - kinds
            lacking |= {"max_clock_tree_path", "min_clock_tree_path"} - tree
            if lacking:
                faults.append(f"{port} lacks {', '.join(sorted(lacking))}")
        elif not kinds:
            faults.append(f"{port} has no arc")
    checker.result(f"{corner} clock arcs", not faults and clocks,
                   f"{', '.join(clocks.values())} clock pins with their arcs" if not faults else "; ".join(faults))
    return cell


def figures(library, cell):
    pins = liberty_pins(cell)
    found = {}

    def constraint(port, clock, kind):
        groups = arcs(pins[port], related=clock, kind=kind)
        tables = [table for group in groups for table in group.groups
                  if table.kind in ("rise_constraint", "fall_constraint")]
        return max(table_value(library, table, TRANSITION, TRANSITION) for table in tables) if tables else None

    def delay(port, clock, early):
        groups = [group for group in arcs(pins[port], related=clock, kind="rising_edge")
                  if ("sdf_cond" in group.attributes) == early]
        tables = [table for group in groups for table in group.groups if table.kind in ("cell_rise", "cell_fall")]
        values = [table_value(library, table, TRANSITION, LOAD) for table in tables]
        return (min(values) if early else max(values)) if values else None

    def tree(clock, kind):
        groups = [group for group in arcs(pins[clock], kind=kind)
                  if group.attributes.get("timing_sense") == "positive_unate"]
        tables = [table for group in groups for table in group.groups if table.kind == "cell_rise"]
        return table_value(library, tables[0], TRANSITION) if tables else None

    for port, clock in INPUT_FIGURES:
        found[f"setup {port}"] = (clock, constraint(port, clock, "setup_rising"))
        found[f"hold {port}"] = (clock, constraint(port, clock, "hold_rising"))
    for port, clock in OUTPUT_FIGURES:
        found[f"clock to {port}, late"] = (clock, delay(port, clock, False))
        found[f"clock to {port}, early"] = (clock, delay(port, clock, True))
    for clock in DATA_CLOCKS:
        found[f"insertion {clock}, late"] = (clock, tree(clock, "max_clock_tree_path"))
        found[f"insertion {clock}, early"] = (clock, tree(clock, "min_clock_tree_path"))
        periods = [table for group in arcs(pins[clock], related=clock, kind="minimum_period")
                   for table in group.groups]
        found[f"minimum period {clock}"] = (clock, table_value(library, periods[0], 0) if periods else None)
    return found


def run(args):
    checker = Checker()
    views = args.views
    paths = {key: os.path.join(views, f"{TOP}{key}") for key in
             [".gds", ".lef", ".v", ".spef"] + [f"_{corner}.lib" for corner in CORNERS] + [f"_{mode}.sdc" for mode in MODES]}
    missing = [path for path in paths.values() if not os.path.exists(path)]
    checker.result("files", not missing, f"{len(paths)} views" if not missing else f"missing {', '.join(missing)}")
    if missing:
        print(f"views: {checker.passed} passed, {checker.failed} failed")
        return 1

    # abstract against the routed layout
    lef = read_lef(paths[".lef"])
    design = read_def(args.def_file)
    size = lef["size"] or (0.0, 0.0)
    checker.result("size", lef["macro"] == TOP and all(abs(a - b) <= SIZE_TOLERANCE for a, b in zip(size, design["size"])),
                   f"LEF {lef['macro']} {size[0]} x {size[1]} um, DEF die {design['size'][0]} x {design['size'][1]} um")
    signal = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    supplies = {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] != "SIGNAL"}
    checker.result("supply pins", supplies == {name: kinds[0] for name, kinds in SUPPLIES.items()}
                   and all(lef["pins"][name]["layers"] for name in supplies),
                   ", ".join(f"{name} {use} on {' '.join(sorted(lef['pins'][name]['layers']))}"
                             for name, use in sorted(supplies.items())) or "none")
    layers = [f"{name} {' '.join(sorted(pin['layers']))} against {' '.join(sorted(design['pins'].get(name, {}).get('layers', [])))}"
              for name, pin in lef["pins"].items()
              if pin["layers"] != design["pins"].get(name, {}).get("layers")]
    checker.result("pin layers", not layers and lef["pins"], f"{len(lef['pins'])} pins on their DEF layers"
                   if not layers else f"{len(layers)} differ, first {layers[0]}")
    checker.result("obstructions", {f"M{layer}" for layer in range(1, 8)} <= lef["obstructions"],
                   f"on {' '.join(sorted(lef['obstructions']))}")
    def_directions = {name: pin["direction"] for name, pin in design["pins"].items() if name not in SUPPLIES}
    notes = differences("LEF", def_directions, signal)
    checker.result("LEF pins", not notes, f"{len(signal)} signal pins as in the DEF" if not notes else "; ".join(notes))

    # netlist
    ports, cells = read_netlist(paths[".v"])
    notes = differences("netlist", signal, ports)
    checker.result("netlist ports", not notes, f"{len(ports)} ports as in the LEF" if not notes else "; ".join(notes))
    physical = sorted(cell for cell in cells if cell.startswith(PHYSICAL_ONLY))
    checker.result("netlist cells", not physical, "no tap, fill or decap cells" if not physical
                   else f"holds {', '.join(physical[:3])}")

    # parasitics and layout
    with open(paths[".spef"]) as file:
        header = file.read(4096)
    name = re.search(r'^\*DESIGN "?([^"\n]+)"?', header, flags=re.M)
    checker.result("SPEF", bool(name) and name.group(1) == TOP, f"design {name.group(1) if name else 'unnamed'}")
    checker.result("GDS", gds_has_structure(paths[".gds"], TOP), f"structure {TOP} in a GDS stream")

    # constraints
    clocks = {}
    for mode in MODES:
        path = paths[f"_{mode}.sdc"]
        with open(path) as file:
            text = file.read()
        helpers = re.findall(r"^\s*(source|proc)\b|at_mean_arrival|mean_clock_arrival", text, flags=re.M)
        found = sdc_clocks(path)
        generated = len(re.findall(r"^create_generated_clock ", text, flags=re.M))
        if mode == "func":
            clocks = found
        project = read_slacks(os.path.join(views, "work", f"slack_{mode}_project.txt"))
        written = read_slacks(os.path.join(views, "work", f"slack_{mode}_written.txt"))
        changed = [f"{' '.join(key)} {project[key]} to {written.get(key)}" for key in project
                   if not same_slack(project[key], written.get(key))]
        good = not helpers and found and project and project.keys() == written.keys() and not changed
        checker.result(f"{mode} SDC", good,
                       f"{len(found)} clocks and {generated} generated, plain, the {len(project)} worst slacks by "
                       f"corner, check and clock as from the project's constraints" if good else
                       f"{len(found)} clocks, {len(helpers)} helper lines, {len(project)} slacks of the project's, "
                       f"{len(written)} of the written file, {len(changed)} differ"
                       + (f", first {changed[0]}" if changed else ""))

    # timing models
    table = {}
    for corner in CORNERS:
        try:
            library = parse_liberty(paths[f"_{corner}.lib"])
        except (ValueError, IndexError, KeyError) as error:
            checker.result(f"{corner} Liberty", False, f"unreadable: {error}")
            continue
        cell = check_liberty(corner, library, signal, clocks, checker)
        if cell is not None:
            try:
                table[corner] = figures(library, cell)
            except (KeyError, IndexError, ValueError) as error:
                checker.result(f"{corner} figures", False, f"not found: {error}")

    # the slow corner is the slowest, so no view took another corner's delays
    if len(table) == len(CORNERS):
        order = []
        for key in ("clock to tx0_data[0], late", "clock to tx0_data[0], early", "insertion lclk, late"):
            values = [table[corner][key][1] for corner in CORNERS]
            if None in values or not values[0] > values[1] > values[2]:
                order.append(f"{key} " + ", ".join("-" if value is None else f"{value:.1f}" for value in values))
        checker.result("corner order", not order, "clock-to-output and insertion fall from ss to tt to ff"
                       if not order else "; ".join(order))
        print()
        print(f"Liberty figures in ps, at {TRANSITION:.0f} ps transitions and {LOAD:.0f} fF")
        print(f"{'figure':36} {'clock':6} " + " ".join(f"{corner:>8}" for corner in CORNERS))
        for key, (clock, _) in table["ss"].items():
            values = [table[corner][key][1] for corner in CORNERS]
            print(f"{key:36} {clock:6} " + " ".join(f"{value:8.1f}" if value is not None else f"{'-':>8}"
                                                    for value in values))
        print()
    print(f"views: {checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


def spoil(source, target, edit):
    with open(source) as file:
        text = file.read()
    spoiled = edit(text)
    if spoiled == text:
        raise ValueError(f"the fault changed nothing in {source}")
    with open(target, "w") as file:
        file.write(spoiled)


def self_test(args):
    with open(os.path.join(args.views, f"{TOP}_ss.lib")) as file:
        slow = file.read()
    faults = [
        ("a Liberty pin turned round in the ff view", f"{TOP}_ff.lib", "FAIL  ff pins",
         lambda text: re.sub(r'(pin\("bwm_data\[14\]"\) \{\s*direction : )input', r"\1output", text, count=1)),
        ("the typical view without operating conditions", f"{TOP}_tt.lib", "FAIL  tt operating conditions",
         lambda text: re.sub(r"\n\s*operating_conditions \([^)]*\) \{[^}]*\}", "", text, count=1)),
        ("the slow view's delays under the fast view's conditions", f"{TOP}_ff.lib", "FAIL  corner order",
         lambda text: text[:text.index("  lu_table_template")] + slow[slow.index("  lu_table_template"):]),
        ("an abstract 1 um wider than the die", f"{TOP}.lef", "FAIL  size",
         lambda text: re.sub(r"SIZE (\S+) BY", lambda match: f"SIZE {float(match.group(1)) + 1:.3f} BY", text)),
        ("a pin left out of the abstract", f"{TOP}.lef", "FAIL  LEF pins",
         lambda text: re.sub(r"  PIN lclk\n.*?  END lclk\n", "", text, count=1, flags=re.S)),
        ("constraints that still source a helper", f"{TOP}_shift.sdc", "FAIL  shift SDC",
         lambda text: "source /opt/signoff/sdc.tcl\n" + text),
    ]
    caught_all = True
    for label, name, symptom, edit in faults:
        folder = tempfile.mkdtemp()
        try:
            for entry in os.listdir(args.views):
                os.symlink(os.path.abspath(os.path.join(args.views, entry)), os.path.join(folder, entry))
            os.remove(os.path.join(folder, name))
            spoil(os.path.join(args.views, name), os.path.join(folder, name), edit)
            result = subprocess.run([sys.executable, __file__, "--views", folder, "--def", args.def_file],
                                    capture_output=True, text=True)
        except (OSError, ValueError) as error:
            print(f"self-test: {label} could not be made: {error}")
            caught_all = False
            continue
        finally:
            shutil.rmtree(folder)
        caught = result.returncode != 0 and symptom in result.stdout
        caught_all = caught_all and caught
        for line in result.stdout.splitlines():
            if line.startswith(("FAIL", "views:")):
                print(f"  {line}")
        print(f"self-test: {label} {'fails as it must' if caught else 'was not caught'}")
    return 0 if caught_all else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--self-test", action="store_true", help="spoil copies of the views, each of which must fail")
    args = parser.parse_args()
    for path in (args.views, args.def_file):
        if not os.path.exists(path):
            print(f"error: {path} is missing")
            return 1
    return self_test(args) if args.self_test else run(args)


if __name__ == "__main__":
    sys.exit(main())

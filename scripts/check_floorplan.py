#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tempfile

# pin edges of the port table
PORT_EDGES = [
    ("lclk", "bottom"), ("pclk", "bottom"), ("sclk", "bottom"), ("prst_n", "bottom"),
    ("apb_*", "bottom"), ("test_mode", "bottom"), ("scan_en", "bottom"), ("test_capture_*", "bottom"),
    ("scan_in*", "bottom"), ("scan_out*", "bottom"),
    ("fclk", "left"), ("frst_n", "left"), ("s_axis_*", "left"),
    ("lrst_n", "right"), ("tx0_*", "right"), ("tx1_*", "right"), ("bwm_*", "right"),
]
SETTINGS_EDGES = {"west_pins": "left", "east_pins": "right", "south_pins": "bottom"}
MIDDLE_PIN = "lclk"
MIDDLE_TOLERANCE = 2.0
ALLOWED_ORIENTATIONS = {"N": "R0", "FN": "MY"}
TOP_LAYER = 7
SCAN_CHAINS = 16
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.01
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set (\w+) (\{[^}]*\}|\S+)\s*$")
    with open(path) as file:
        for line in file:
            match = pattern.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "layers": set(), "nets": {}}
    section = None
    pin = None
    net = None
    connections = False
    with open(path) as file:
        text = file.read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / design["units"] for value in die.groups()]
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        # layers of wires and pin shapes, not of the rules and tracks that the header declares
        if section in ("NETS", "SPECIALNETS"):
            design["layers"].update(re.findall(r"\b(?:ROUTED|FIXED|SHIELD|NEW) (M\d+)", line))
        elif section == "PINS":
            design["layers"].update(re.findall(r"\bLAYER (M\d+)", line))
        if section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                design["components"][words[1]] = {
                    "master": words[2],
                    "x": int(match.group(1)) / design["units"],
                    "y": int(match.group(2)) / design["units"],
                    "orient": match.group(3),
                }
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1]
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and pin:
                design["pins"][pin] = (int(match.group(1)) / design["units"], int(match.group(2)) / design["units"])
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
                design["nets"][net] = []
                connections = True
            # the connections come first, then the properties and routed wires after a plus sign
            if net and connections:
                design["nets"][net] += re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0])
                connections = " + " not in line and not words[0] == "+"
            if line.rstrip().endswith(";"):
                net = None
    return design


def unescape(name):
    return name.replace("\\", "")


def read_netlist_masters(path):
    counts = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, good, detail):
        state = "pass" if good else "FAIL"
        print(f"{state:4}  {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def skip(self, name, reason):
        print(f"skip  {name}: {reason}")


def edge_of_port(name):
    for pattern, edge in PORT_EDGES:
        if fnmatch.fnmatchcase(name, pattern):
            return edge
    return None


def nearest_edge(x, y, die):
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check(design, settings, sizes, netlist_counts, checker, routed=False, chain_spread=None):
    die = design["die"]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    margin = float(settings["core_margin"])
    core_area = (die_width - 2 * margin) * (die_height - 2 * margin)
    macro_masters = settings["macro_masters"].split()

    # outline
    aspect = float(settings["aspect"])
    measured = die_width / die_height
    checker.result("aspect", abs(measured / aspect - 1) <= ASPECT_TOLERANCE,
                   f"die {die_width:.2f} x {die_height:.2f} um, {measured:.3f}:1 against {aspect}:1")

    # utilization as planned: synthesized cells with their scan twins and the growth allowance, and the macros
    twins = settings["scan_twins"].split()
    twin_of = dict(zip(twins[0::2], twins[1::2]))
    cell_area = 0.0
    macro_area = 0.0
    scan_growth = 0.0
    for master, count in netlist_counts.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        if master in macro_masters:
            macro_area += count * width * height
            continue
        cell_area += count * width * height
        base, _, corner = master.partition("_ASAP7")
        if base in twin_of:
            twin = sizes[twin_of[base] + "_ASAP7" + corner]
            scan_growth += count * (twin[0] - width) * height
    grown = (cell_area + scan_growth) * (1 + float(settings["tree_repair_growth"]))
    planned = (grown + macro_area) / core_area
    goal = float(settings["utilization_goal"])
    checker.result("utilization", abs(planned - goal) <= UTILIZATION_TOLERANCE,
                   f"{100 * planned:.2f}% planned ({cell_area:.0f} um2 of cells, {scan_growth:.0f} of scan, "
                   f"growth {settings['tree_repair_growth']}, {macro_area:.0f} of macros over {core_area:.0f}) "
                   f"against {100 * goal:.0f}%")

    # cells and macros over the core, taps and fill aside. the routed layout must lie within a point of
    # the goal on both sides, and an earlier stage may not yet pass its upper bound
    placed = 0.0
    for component in design["components"].values():
        if component["master"] in sizes and not component["master"].startswith(PHYSICAL_ONLY):
            width, height = sizes[component["master"]]
            placed += width * height
    share = placed / core_area
    if routed:
        checker.result("routed utilization", abs(share - goal) <= UTILIZATION_TOLERANCE,
                       f"{100 * share:.2f}% of the core after routing, against {100 * goal:.0f}% "
                       f"within {100 * UTILIZATION_TOLERANCE:.0f} point")
    else:
        checker.result("placed utilization", share <= goal + UTILIZATION_TOLERANCE,
                       f"{100 * share:.2f}% of the core is taken now, at most {100 * (goal + UTILIZATION_TOLERANCE):.0f}%")

    # macros
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in macro_masters}
    checker.result("macro count", len(macros) == 12, f"{len(macros)} macros placed")
    bad = [f"{unescape(name)} {component['orient']}" for name, component in macros.items()
           if component["orient"] not in ALLOWED_ORIENTATIONS]
    checker.result("macro orientation", not bad, "every macro R0 or MY" if not bad else ", ".join(bad))

    keepout = float(settings["macro_keepout"])
    boxes = {name: macro_box(component, sizes) for name, component in macros.items()}
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["master"] not in sizes:
            continue
        width, height = sizes[component["master"]]
        for macro, box in boxes.items():
            reach = keepout - 1e-6
            if (component["x"] < box[2] + reach and component["x"] + width > box[0] - reach and
                    component["y"] < box[3] + reach and component["y"] + height > box[1] - reach):
                intruders.append(f"{unescape(name)} at {unescape(macro)}")
    checker.result("macro keep-out", not intruders,
                   f"no cell within {keepout} um of a macro" if not intruders
                   else f"{len(intruders)} cells, first {intruders[0]}")

    # the pin edge of a macro is its left edge in R0 and its right edge in MY
    channel = float(settings["pin_channel"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    narrow = []
    for name, component in macros.items():
        box = boxes[name]
        if component["orient"] == "N":
            room = box[0] - core[0]
            for other, other_box in boxes.items():
                if other != name and other_box[2] <= box[0] and other_box[1] < box[3] and other_box[3] > box[1]:
                    room = min(room, box[0] - other_box[2])
        else:
            room = core[2] - box[2]
            for other, other_box in boxes.items():
                if other != name and other_box[0] >= box[2] and other_box[1] < box[3] and other_box[3] > box[1]:
                    room = min(room, other_box[0] - box[2])
        if room < channel - 1e-6:
            narrow.append(f"{unescape(name)} {room:.2f} um")
    checker.result("pin channels", not narrow,
                   f"every macro's pin edge faces at least {channel} um" if not narrow else ", ".join(narrow))

    # pins
    wrong = []
    unknown = []
    for name, (x, y) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        edge = edge_of_port(unescape(name))
        if edge is None:
            unknown.append(name)
        elif nearest_edge(x, y, die) != edge:
            wrong.append(f"{unescape(name)} on the {nearest_edge(x, y, die)} edge, not the {edge}")
    checker.result("pin edges", not wrong and not unknown and design["pins"],
                   f"{len(design['pins'])} pins on their edges" if not wrong and not unknown
                   else ", ".join(wrong[:5] + [f"{name} not in the port table" for name in unknown[:5]]))
    if MIDDLE_PIN in design["pins"]:
        x, y = design["pins"][MIDDLE_PIN]
        middle = (die[0] + die[2]) / 2
        checker.result("lclk pin", abs(x - middle) <= MIDDLE_TOLERANCE and nearest_edge(x, y, die) == "bottom",
                       f"at x {x:.2f} um, the middle of the south edge is {middle:.2f}")
    else:
        checker.result("lclk pin", False, "lclk has no placed pin")
    disagree = []
    for key, edge in SETTINGS_EDGES.items():
        for pattern in settings[key].split():
            if edge_of_port(pattern) != edge:
                disagree.append(f"{pattern} in {key}")
    checker.result("pin settings", not disagree,
                   "the flow's pin lists follow the port table" if not disagree else ", ".join(disagree))

    # layers
    top = max(int(layer[1:]) for layer in design["layers"]) if design["layers"] else 0
    setting_tops = [settings["max_layer"], settings["signal_layers"].split("-")[-1],
                    settings["clock_layers"].split("-")[-1]]
    settings_top = max(int(layer[1:]) for layer in setting_tops)
    checker.result("routing layers", top <= TOP_LAYER and settings_top <= TOP_LAYER,
                   f"shapes up to M{top}, settings up to M{settings_top}, limit M{TOP_LAYER}")

    # scan chains start at the scan_in ports and pass from each flop's output to the next one's scan input,
    # through buffers and inverters of the layout
    components = design["components"]
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    loads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {(inst, pin): net for net, pins in design["nets"].items() for inst, pin in pins}

    # each net is searched once, since a search that came back to a net it had seen grew exponentially
    # on the ECO's layout
    def next_flop(net, current=None, depth=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return None
        seen.add(net)
        for inst, pin in loads.get(net, []):
            if pin == "SI" and inst in scan_flops and inst != current:
                return inst
        for inst, pin in loads.get(net, []):
            master = components.get(inst, {}).get("master", "")
            if depth < 40 and master.startswith(("BUF", "INV", "HB", "DLL")):
                # buffers, and the lock-up latches of the stitched layout
                found = next_flop(net_of.get((inst, "Q" if master.startswith("DLL") else "Y")), current, depth + 1,
                                  seen)
                if found:
                    return found
        return None

    starts = [net for net, pins in design["nets"].items()
              if any(inst == "PIN" and pin.startswith("scan_in") for inst, pin in pins)]
    lengths = []
    for net in starts:
        flop = next_flop(net)
        length = 0
        while flop and length <= len(scan_flops):
            length += 1
            flop = next_flop(net_of.get((flop, "QN")), flop)
        if length:
            lengths.append(length)
    if not lengths:
        checker.skip("scan chains", f"not stitched yet: no scan_in port reaches any of the {len(scan_flops)} scan flops")
    else:
        # the stitching deals the flops out evenly; an ECO that adds flops is held to the specification's
        # bound of 10% about the mean
        mean = sum(lengths) / len(lengths)
        if chain_spread is None:
            balanced = max(lengths) - min(lengths) <= 1
            bound = "within 1 flop of each other"
        else:
            balanced = all(abs(length - mean) <= mean * chain_spread / 100 for length in lengths)
            bound = f"within {chain_spread:g}% of the mean {mean:.1f}"
        checker.result("scan chains", len(lengths) == SCAN_CHAINS and balanced and sum(lengths) == len(scan_flops),
                       f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops ({bound}), "
                       f"{sum(lengths)} of {len(scan_flops)} scan flops")


def run(args):
    settings = read_settings(args.settings)
    platform = args.platform
    lefs = [os.path.join(platform, "lef", name) for name in
            ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef")]
    lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in settings["macro_masters"].split()]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    netlist_counts = read_netlist_masters(args.netlist)
    checker = Checker()
    check(design, settings, sizes, netlist_counts, checker, args.routed, args.chain_spread)
    print(f"floorplan: {checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


def broken_copy(source_path, target_path, name, edit):
    inside = False
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            if line.split()[:2] == ["-", name]:
                inside = True
            if inside and ("PLACED" in line or "FIXED" in line):
                line = edit(line)
                inside = False
            target.write(line)


def self_test(args):
    design = read_def(args.def_file)
    west = sorted(name for name in design["pins"] if edge_of_port(unescape(name)) == "left")
    macros = sorted(name for name, component in design["components"].items()
                    if component["master"] in read_settings(args.settings)["macro_masters"].split())
    if not west or not macros:
        print("self-test: the layout has no west pin or no macro to spoil")
        return 1
    right = int(round(design["die"][2] * design["units"]))
    faults = [
        ("a west pin moved to the east edge", west[0], f"{unescape(west[0])} on the right edge",
         lambda line: re.sub(r"\( -?\d+ (-?\d+) \) \w+", lambda match: f"( {right} {match.group(1)} ) W", line)),
        ("a macro turned by 180 degrees", macros[0], f"{unescape(macros[0])} S",
         lambda line: re.sub(r"\) (N|FN) ;", ") S ;", line)),
    ]
    flops = sorted(name for name, component in design["components"].items()
                   if component["master"].startswith("SDFH"))
    if flops:
        chain = f"    - scan_in\\[0\\] ( PIN scan_in[0] ) ( {flops[0]} SI ) + USE SIGNAL ;\n"
        faults.append(("a single chain of one flop", "NETS", "FAIL  scan chains",
                       lambda line: line + chain if line.startswith("NETS ") else line))
    if args.routed:
        def widen(line):
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if not match:
                return line
            left, bottom, right_edge, top = (int(value) for value in match.groups())
            return f"DIEAREA ( {left} {bottom} ) ( {int(right_edge * 1.04)} {top} ) ;\n"
        faults.append(("a die 4% wider", "DIEAREA", "of the core after routing", widen))
    folder = tempfile.mkdtemp()
    caught_all = True
    for label, name, symptom, edit in faults:
        broken = os.path.join(folder, "broken.def")
        if name in ("NETS", "DIEAREA"):
            with open(args.def_file) as source, open(broken, "w") as target:
                target.writelines(edit(line) for line in source)
        else:
            broken_copy(args.def_file, broken, name, edit)
        command = [sys.executable, __file__, "--def", broken, "--netlist", args.netlist,
                   "--settings", args.settings, "--platform", args.platform] + (["--routed"] if args.routed else []) \
            + (["--chain-spread", str(args.chain_spread)] if args.chain_spread is not None else [])
        result = subprocess.run(command, capture_output=True, text=True)
        caught = result.returncode != 0 and symptom in result.stdout
        caught_all = caught_all and caught
        for line in result.stdout.splitlines():
            if line.startswith(("FAIL", "floorplan:")):
                print(f"  {line}")
        print(f"self-test: {label} ({unescape(name)}) {'fails as it must' if caught else 'was not caught'}")
    shutil.rmtree(folder)
    return 0 if caught_all else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--routed", action="store_true", help="hold the utilization within a point of the goal")
    parser.add_argument("--chain-spread", type=float, help="percent about the mean that chains may differ by")
    args = parser.parse_args()
    for path in (args.def_file, args.netlist, args.settings):
        if not os.path.exists(path):
            print(f"error: {path} is missing")
            return 1
    return self_test(args) if args.self_test else run(args)


if __name__ == "__main__":
    sys.exit(main())

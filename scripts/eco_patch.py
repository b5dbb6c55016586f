#!/usr/bin/env python3
# No tool computes a functional patch, so the new and changed registers' fan-in cones are copied from
# the new netlist gate by gate. A net is taken from the database instead where simulation from random
# register states and inputs gives it the same values as a database net.

import argparse
import fnmatch
import hashlib
import random
import re
import sys
from collections import defaultdict

WIDTH = 8192
CHUNKS = 8
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
BUFFER_PREFIXES = ("BUF", "HB")


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


# liberty: pin directions and output functions of every cell

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def group_body(text, brace):
    depth = 0
    for position in range(brace, len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:position]
    fail("unbalanced braces in a liberty file")


def compile_function(expression, cell):
    if not re.fullmatch(r"[A-Za-z0-9_ ()!*+^]+", expression):
        fail(f"cannot read the function '{expression}' of {cell}")
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    inputs = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    code = compile(python, cell, "eval")
    return inputs, code


# netlists as instances with their pin connections

class Netlist:
    def __init__(self):
        self.instances = {}          # name -> master
        self.pins = {}               # name -> {pin: net}
        self.inputs = []             # port nets
        self.outputs = []
        self.placed = {}             # name -> (x, y)
        self.status = {}

    def index(self, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, master in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"no liberty cell {master} for {name}")
            for pin, net in self.pins[name].items():
                direction = cell["pins"].get(pin, ("input", None))[0]
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    identifier = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    for kind, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            bits = [name]
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (netlist.inputs if kind == "input" else netlist.outputs).extend(bits)
    instance = re.compile(r"^\s*([A-Za-z0-9_]+)\s+" + identifier + r"\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for match in instance.finditer(text):
        master, name, body = match.group(1), match.group(2), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        pins = {}
        for pin, net in connection.findall(body):
            if net == "":
                continue
            net = net.lstrip("\\").strip()
            if re.fullmatch(r"\d+'b[01]", net):
                fail(f"constant connection {net} on {name}.{pin} is not handled")
            pins[pin] = net
        netlist.instances[name] = master
        netlist.pins[name] = pins
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{path} has assign statements, which are not handled")
    return netlist


def read_dump(path):
    netlist = Netlist()
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "I":
            _, name, master, status, x, y = fields
            netlist.instances[name] = master
            netlist.pins[name] = {}
            netlist.status[name] = status
            netlist.placed[name] = (int(x), int(y))
        elif fields[0] == "P":
            _, name, pin, net = fields
            netlist.pins[name][pin] = net
        elif fields[0] == "B":
            _, name, net, direction = fields
            (netlist.inputs if direction == "INPUT" else netlist.outputs).append((name, net))
        else:
            fail(f"unreadable dump line: {line.strip()}")
    return netlist


def plain(name):
    return name.replace("\\", "")


def register_key(name):
    return plain(name).split("$")[0]


# simulation

def seeded(text, chunk):
    digest = hashlib.blake2b(f"{text}/{chunk}".encode(), digest_size=8).digest()
    return random.Random(int.from_bytes(digest, "little")).getrandbits(WIDTH)


class Simulator:
    def __init__(self, netlist, cells, boundary, held):
        self.netlist = netlist
        self.cells = cells
        self.boundary = boundary      # net -> key of its random value, or ('not', key)
        self.held = held              # net -> 0 or 1
        self.compiled = {}
        self.order = self.topological()

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            expression = self.cells[master]["pins"][pin][1]
            if expression is None:
                fail(f"output {pin} of {master} has no function")
            self.compiled[key] = compile_function(expression, master)
        return self.compiled[key]

    def topological(self):
        netlist = self.netlist
        order = []
        state = {}
        for net in list(netlist.driver):
            if net in state:
                continue
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current) == 2:
                    continue
                if state.get(current) == 1:
                    fail(f"combinational loop through {current}")
                state[current] = 1
                stack.append((current, True))
                if current in self.boundary or current in self.held or current not in netlist.driver:
                    continue
                name, pin = netlist.driver[current]
                master = netlist.instances[name]
                if self.cells[master]["sequential"] or "fakeram" in master or "fakeregfile" in master:
                    continue
                inputs, _ = self.function(master, pin)
                for input_pin in inputs:
                    source = netlist.pins[name].get(input_pin)
                    if source is not None and state.get(source) != 2:
                        stack.append((source, False))
        return order

    def run(self, chunk):
        mask = (1 << WIDTH) - 1
        values = {}
        for net, value in self.held.items():
            values[net] = mask if value else 0
        for net, key in self.boundary.items():
            if isinstance(key, tuple):
                values[net] = mask ^ seeded(key[1], chunk)
            else:
                values[net] = seeded(key, chunk)
        netlist = self.netlist
        for net in self.order:
            if net in values:
                continue
            if net not in netlist.driver:
                values[net] = seeded("undriven:" + net, chunk)
                continue
            name, pin = netlist.driver[net]
            master = netlist.instances[name]
            if self.cells[master]["sequential"] or "fakeram" in master or "fakeregfile" in master:
                values[net] = seeded(f"unpaired:{name}:{pin}", chunk)
                continue
            inputs, code = self.function(master, pin)
            scope = {}
            for input_pin in inputs:
                source = netlist.pins[name].get(input_pin)
                scope[input_pin] = values.get(source, 0) if source is not None else 0
            values[net] = eval(code, {}, scope) & mask
        return values


def boundary_of(netlist, cells, port_nets):
    boundary = {}
    registers = {}
    for name, master in netlist.instances.items():
        cell = cells[master]
        if not (cell["sequential"] or "fakeram" in master or "fakeregfile" in master):
            continue
        if cell["sequential"] and ("QN" in netlist.pins[name] or "Q" in netlist.pins[name]) and "D" in netlist.pins[name]:
            key = "reg:" + register_key(name)
            registers[register_key(name)] = name
            if "QN" in netlist.pins[name]:
                boundary[netlist.pins[name]["QN"]] = ("not", key)
            if "Q" in netlist.pins[name]:
                boundary[netlist.pins[name]["Q"]] = key
        else:
            for pin, net in netlist.pins[name].items():
                if cell["pins"].get(pin, ("input",))[0] == "output":
                    boundary[net] = f"out:{register_key(name)}:{pin}"
    for port, net in port_nets:
        boundary[net] = "port:" + port
    return boundary, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True, help="database netlist, dumped by the ECO's edit stage")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed rtl")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--changed", action="append", default=[],
                        help="registers known to change (pattern), whose difference may be too rare to simulate")
    parser.add_argument("--whole", action="append", default=[],
                        help="changed registers whose cones are copied whole, without nets from the database (pattern)")
    parser.add_argument("--ignore-output", action="append", default=[], help="output ports left out (pattern)")
    parser.add_argument("--named", required=True, help="the new netlist with its registers named as in the database")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    old = read_dump(args.dump)
    new = read_verilog(args.new)
    old.index(cells)
    new.index(cells)

    held_ports = {}
    for item in args.hold:
        port, value = item.split("=")
        held_ports[port] = int(value)
    old_ports = [(port, net) for port, net in old.inputs if port not in held_ports]
    new_ports = [(port, port) for port in new.inputs if port not in held_ports]
    old_boundary, old_registers = boundary_of(old, cells, old_ports)
    new_boundary, new_registers = boundary_of(new, cells, new_ports)
    old_held = {net: held_ports[port] for port, net in old.inputs if port in held_ports}
    new_held = {port: held_ports[port] for port in new.inputs if port in held_ports}

    added_registers = sorted(set(new_registers) - set(old_registers))
    lost_registers = sorted(key for key in set(old_registers) - set(new_registers)
                            if not key.startswith("scan_lockup_"))
    if lost_registers:
        fail(f"{len(lost_registers)} registers of the database are not in the new netlist, "
             f"first {lost_registers[0]}")

    old_simulator = Simulator(old, cells, old_boundary, old_held)
    new_simulator = Simulator(new, cells, new_boundary, new_held)
    old_digest = defaultdict(lambda: hashlib.blake2b(digest_size=16))
    new_digest = defaultdict(lambda: hashlib.blake2b(digest_size=16))
    old_ones = defaultdict(int)
    new_ones = defaultdict(int)
    for chunk in range(CHUNKS):
        for simulator, digest, ones in ((old_simulator, old_digest, old_ones), (new_simulator, new_digest, new_ones)):
            values = simulator.run(chunk)
            for net, value in values.items():
                digest[net].update(value.to_bytes(WIDTH // 8, "little"))
                ones[net] += bin(value).count("1")
    old_signature = {net: digest.digest() for net, digest in old_digest.items()}
    new_signature = {net: digest.digest() for net, digest in new_digest.items()}
    total = WIDTH * CHUNKS

    # endpoints whose function differs: register data inputs and output ports
    changed = []
    named = 0
    for key, name in sorted(new_registers.items()):
        data = new.pins[name].get("D")
        if key not in old_registers:
            continue
        old_data = old.pins[old_registers[key]].get("D")
        if new_signature.get(data) != old_signature.get(old_data):
            changed.append(key)
        elif any(fnmatch.fnmatchcase(key, pattern) for pattern in args.changed):
            changed.append(key)
            named += 1
    old_port_net = dict(old.outputs)
    changed_outputs = []
    for port in new.outputs:
        if any(re.fullmatch(pattern, port) for pattern in args.ignore_output):
            continue
        if port not in old_port_net:
            fail(f"output {port} is not in the database")
        if new_signature.get(port) != old_signature.get(old_port_net[port]):
            changed_outputs.append(port)

    # database nets by their values; a net must take each value in at least 1/64 of the patterns to
    # be reused, so that rare values, such as one address decoded, are never matched by chance
    def informative(ones):
        return total // 64 <= ones <= total - total // 64

    # the same holds for the database net, whose own fan-in may hold a rare term that the new net lacks
    old_clean = {}
    for net in old_simulator.order:
        if net in old_boundary or net in old_held:
            old_clean[net] = True
            continue
        if net not in old.driver or not informative(old_ones[net]):
            old_clean[net] = False
            continue
        name, _ = old.driver[net]
        master = old.instances[name]
        inputs = [source for input_pin, source in old.pins[name].items()
                  if cells[master]["pins"].get(input_pin, ("input",))[0] != "output"]
        old_clean[net] = all(old_clean.get(source, source in old_boundary or source in old_held)
                             for source in inputs)

    usable = {}
    for net, signature in old_signature.items():
        if net not in old.driver and net not in old_boundary:
            continue
        if not informative(old_ones[net]) or not old_clean.get(net, False):
            continue
        driver = old.driver.get(net)
        buffered = driver is not None and old.instances[driver[0]].startswith(BUFFER_PREFIXES)
        rank = (buffered, net)
        if signature not in usable or rank < usable[signature][0]:
            usable[signature] = (rank, net)

    mapped = {}
    copies = []
    new_nets = []
    new_flops = {}

    def new_net():
        name = f"eco_net_{len(new_nets)}"
        new_nets.append(name)
        return name

    for key in added_registers:
        name = new_registers[key]
        master = new.instances[name].split("_ASAP7")[0]
        if master not in SCAN_TWINS:
            fail(f"new register {name} is a {new.instances[name]}, which has no scan twin")
        flop_net = new_net()
        new_flops[key] = {"name": name, "master": new.instances[name].replace(master, SCAN_TWINS[master], 1),
                          "qn": flop_net, "clock": new.pins[name].get("CLK")}
        mapped[new.pins[name]["QN"]] = flop_net

    reused = 0

    # a net is taken from the database only if its values match and so do those of every net in its
    # fan-in, down to registers and ports. a net that depends on a rare new value, such as a new
    # address decoded, may match an old net on every pattern and still differ, so it is copied
    cleanliness = {}

    def clean(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in cleanliness:
                stack.pop()
                continue
            if net in new_boundary or net in new_held:
                cleanliness[net] = not (net in new_boundary and new_boundary[net] in
                                        [("not", "reg:" + key) for key in added_registers])
                stack.pop()
                continue
            if new_signature.get(net) not in usable or net not in new.driver:
                cleanliness[net] = False
                stack.pop()
                continue
            name, _ = new.driver[net]
            master = new.instances[name]
            inputs = [source for input_pin, source in new.pins[name].items()
                      if cells[master]["pins"].get(input_pin, ("input",))[0] != "output"]
            waiting = [source for source in inputs if source not in cleanliness]
            if waiting:
                stack.extend(waiting)
                continue
            cleanliness[net] = all(cleanliness[source] for source in inputs)
            stack.pop()
        return cleanliness[start]

    def map_net(start, reuse=True):
        nonlocal reused
        stack = [start]
        while stack:
            net = stack[-1]
            if net in mapped:
                stack.pop()
                continue
            if net in new_boundary or net in new_held:
                key = new_boundary.get(net)
                if isinstance(key, tuple) and key[1].startswith("reg:"):
                    register = key[1][4:]
                    mapped[net] = old.pins[old_registers[register]]["QN"]
                elif isinstance(key, str) and key.startswith("reg:"):
                    pins = old.pins[old_registers[key[4:]]]
                    if "Q" not in pins:
                        fail(f"register {key[4:]} is read from Q, which its database cell lacks")
                    mapped[net] = pins["Q"]
                elif isinstance(key, str) and key.startswith("port:"):
                    mapped[net] = dict(old.inputs)[key[5:]]
                elif isinstance(key, str) and key.startswith("out:"):
                    _, instance, pin = key.split(":")
                    match = [name for name in old.instances if register_key(name) == instance]
                    if len(match) != 1:
                        fail(f"macro or cell {instance} is not in the database")
                    mapped[net] = old.pins[match[0]][pin]
                else:
                    fail(f"net {net} of the new netlist cannot be mapped")
                stack.pop()
                continue
            if reuse and clean(net):
                mapped[net] = usable[new_signature[net]][1]
                reused += 1
                stack.pop()
                continue
            if net not in new.driver:
                fail(f"net {net} of the new netlist has no driver")
            name, pin = new.driver[net]
            master = new.instances[name]
            if master.startswith("TIE"):
                mapped[net] = new_net()
                copies.append((name, master, {pin: mapped[net]}))
                stack.pop()
                continue
            inputs = [(input_pin, source) for input_pin, source in new.pins[name].items()
                      if cells[master]["pins"].get(input_pin, ("input",))[0] != "output"]
            waiting = [source for _, source in inputs if source not in mapped]
            if waiting:
                stack.extend(waiting)
                continue
            connections = {input_pin: mapped[source] for input_pin, source in inputs}
            for output_pin, output_net in new.pins[name].items():
                if cells[master]["pins"].get(output_pin, ("input",))[0] == "output":
                    mapped[output_net] = new_net()
                    connections[output_pin] = mapped[output_net]
            copies.append((name, master, connections))
            stack.pop()

    endpoints = []
    # a cone copied whole keeps the new netlist's structure, where taking nets from the database would
    # splice its own chains into it and make the cone deeper than either
    for key in changed + added_registers:
        data = new.pins[new_registers[key]]["D"]
        map_net(data, not any(fnmatch.fnmatchcase(key, pattern) for pattern in args.whole))
        endpoints.append((key, mapped[data]))
    for port in changed_outputs:
        map_net(port)
    for key in sorted(new_flops):
        clock = new_flops[key]["clock"]
        peers = {old.pins[old_registers[other]].get("CLK") for other, name in new_registers.items()
                 if new.pins[name].get("CLK") == clock and other in old_registers}
        peers.discard(None)
        if not peers:
            fail(f"no register of the database shares the clock of new register {key}")
        new_flops[key]["clock_nets"] = sorted(peers)
        new_flops[key]["enable"] = sorted({old.pins[old_registers[other]].get("SE") for other, name in
                                           new_registers.items() if new.pins[name].get("CLK") == clock
                                           and other in old_registers} - {None})

    # gates left driving nothing are removed, back through their fan-in
    loads = {net: set(load) for net, load in old.loads.items()}
    released = []
    for key, _ in endpoints:
        if key in old_registers:
            instance = old_registers[key]
            released.append((old.pins[instance]["D"], (instance, "D")))
    for port in changed_outputs:
        released.append((old_port_net[port], None))
    port_nets = {net for _, net in old.outputs}
    for net, load in released:
        if load is not None:
            loads[net].discard(load)
    used = set(mapped.values())
    removed = []
    queue = [net for net, _ in released]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in port_nets or net in used or net not in old.driver:
            continue
        name, _ = old.driver[net]
        master = old.instances[name]
        if name in removed or cells[master]["sequential"] or "fakeram" in master or "fakeregfile" in master:
            continue
        outputs = [other for pin, other in old.pins[name].items() if cells[master]["pins"].get(pin, ("input",))[0] == "output"]
        if any(loads.get(other) or other in port_nets or other in used for other in outputs):
            continue
        removed.append(name)
        for pin, source in old.pins[name].items():
            if cells[master]["pins"].get(pin, ("input",))[0] != "output":
                loads[source].discard((name, pin))
                queue.append(source)

    # synthesis of the changed rtl gave some registers another suffix ($_SDFFE_PP0P_ for $_DFFE_PP_), and the
    # equivalence check pairs registers by their full names, so the new netlist takes the database's names
    renamed = 0
    text = open(args.new).read()
    for key, name in new_registers.items():
        if key in old_registers and plain(old_registers[key]) != name:
            pattern = "\\" + name + " "
            if text.count(pattern) != 1:
                fail(f"register {name} is not named once in {args.new}")
            text = text.replace(pattern, "\\" + plain(old_registers[key]) + " ")
            renamed += 1
    open(args.named, "w").write(text)

    write_tcl(args.tcl, old, copies, new_nets, new_flops, endpoints, changed_outputs, old_port_net, mapped,
              old_registers, removed)
    with open(args.report, "w") as report:
        report.write(f"patterns per net: {total}\n")
        report.write(f"registers added: {len(added_registers)}\n")
        report.write(f"registers changed: {len(changed)}, {named} of them named as changed and not seen to differ\n")
        for key in changed:
            report.write(f"  changed {key}\n")
        for key in added_registers:
            report.write(f"  added {key}\n")
        report.write(f"outputs changed: {len(changed_outputs)} {' '.join(changed_outputs)}\n")
        report.write(f"registers of the new netlist renamed to their database names: {renamed}\n")
        report.write(f"gates copied: {len(copies)}\n")
        report.write(f"nets taken from the database: {reused}\n")
        report.write(f"gates removed: {len(removed)}\n")
        counts = defaultdict(int)
        for _, master, _ in copies:
            counts[master] += 1
        for master, count in sorted(counts.items()):
            report.write(f"  copied {master} {count}\n")
        for name in removed:
            report.write(f"  removed {name} {old.instances[name]}\n")
    print(f"registers added {len(added_registers)}, changed {len(changed)}, outputs changed {len(changed_outputs)}; "
          f"gates copied {len(copies)}, removed {len(removed)}; nets reused {reused}")


def tcl_quote(text):
    return "{" + text + "}"


def write_tcl(path, old, copies, new_nets, new_flops, endpoints, changed_outputs, old_port_net, mapped,
              old_registers, removed):
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]"]
    lines.append("proc eco_net {name} {return [[ord::get_db_block] findNet $name]}")
    for net in new_nets:
        lines.append(f"odb::dbNet_create $block {net}")
    lines.append("set eco_cells {}")
    for index, (source, master, connections) in enumerate(copies):
        cell = f"eco_cell_{index}"
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {cell}]")
        lines.append(f"lappend eco_cells $inst")
        for pin, net in sorted(connections.items()):
            lines.append(f"[$inst findITerm {pin}] connect [eco_net {tcl_quote(net)}]")
    lines.append("set eco_flops {}")
    for key, flop in sorted(new_flops.items()):
        name = flop["name"].replace("[", "\\[").replace("]", "\\]")
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {flop['master']}] {tcl_quote(name)}]")
        lines.append(f"lappend eco_flops [list $inst {tcl_quote(' '.join(flop['clock_nets']))} "
                     f"{tcl_quote(' '.join(flop['enable']))}]")
        lines.append(f"[$inst findITerm QN] connect [eco_net {flop['qn']}]")
    for key, net in endpoints:
        name = old_registers.get(key)
        if name is None:
            name = new_flops[key]["name"].replace("[", "\\[").replace("]", "\\]")
        lines.append(f"set iterm [[$block findInst {tcl_quote(name)}] findITerm D]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [eco_net {tcl_quote(net)}]")
    for port in changed_outputs:
        lines.append(f"[$block findBTerm {tcl_quote(port)}] connect [eco_net {tcl_quote(mapped[port])}]")
    lines.append("set eco_removed {}")
    for name in removed:
        lines.append(f"lappend eco_removed {tcl_quote(name)}")
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl_quote(name)}]")
    open(path, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

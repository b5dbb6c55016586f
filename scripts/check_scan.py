#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

CHAINS = 16
LENGTH_TOLERANCE = 0.10
CLOCK_ROOTS = {
    "u_lclk_ctrl.u_clock_or.u_cell": "lclk",
    "u_fclk_ctrl.u_clock_or.u_cell": "fclk",
    "u_pclk_mux.u_clock_or.u_cell": "pclk",
}
SCAN_ENABLE = "scan_en"
SCAN_OUT = "scan_out["
EXCLUDED = "*u_ctrl_sel*"
SYNC_FIRST_STAGE = re.compile(r"\.sample(\[\d+\])?\$")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
LATCHES = ("DLL", "DHL")
CLOCK_GATES = ("ICG",)


class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()

    def net(self, inst, pin):
        return self.pins[inst].get(pin)


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1].upper()
    return directions


def expand_ports(kind, text):
    names = []
    match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text, re.S)
    if match:
        high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
        for name in rest.split(","):
            name = unescape(name)
            if name:
                step = -1 if high >= low else 1
                names += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    else:
        names += [unescape(name) for name in text.split(",") if name.strip()]
    return names


def read_netlist(path):
    netlist = Netlist()
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)
    # escaped names end at white space and may hold any other character, so they are taken first
    escaped = {}

    def keep(match):
        key = f"__escaped{len(escaped)}__"
        escaped[key] = unescape(match.group(0))
        return key + " "

    text = re.sub(r"\\\S+", keep, text)

    def name_of(token):
        token = token.strip()
        return escaped.get(token, token)

    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("endmodule", "wire", "assign")):
            if statement.startswith("assign"):
                raise ValueError(f"assignments are not read: {statement[:80]}")
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            ports = [name_of(name) for name in expand_ports(words[0], words[1])]
            (netlist.inputs if words[0] == "input" else netlist.outputs).update(ports)
            continue
        match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unread statement: {statement[:80]}")
        master, inst, connections = match.group(1), name_of(match.group(2)), match.group(3)
        netlist.masters[inst] = master
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net:
                pins[pin] = name_of(net)
        netlist.pins[inst] = pins
    return netlist


class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        for inst, pins in netlist.pins.items():
            master = netlist.masters[inst]
            if master not in directions:
                raise ValueError(f"no LEF for {master} ({inst})")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((inst, pin))
        for port in netlist.outputs:
            self.loads.setdefault(port, []).append(("PORT", port))

    def master(self, inst):
        return self.netlist.masters.get(inst, "")

    def is_buffer(self, inst):
        return self.master(inst).startswith(BUFFERS + INVERTERS)

    def output_net(self, inst):
        pins = self.netlist.pins[inst]
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                return pins[pin]
        return None

    def source(self, net):
        """the cell or port behind a net, through buffers and inverters"""
        for _ in range(64):
            if net in self.netlist.inputs:
                return ("PORT", net)
            driver = self.drivers.get(net)
            if driver is None:
                return (None, net)
            inst = driver[0]
            if not self.is_buffer(inst):
                return driver
            net = self.netlist.pins[inst].get("A")
        return (None, net)

    def is_gate(self, inst):
        return self.master(inst).startswith(CLOCK_GATES)

    def clock_source(self, net):
        """the cell or port behind a clock net, through buffers, inverters and clock gates, and the gates passed"""
        gates = []
        for _ in range(64):
            driver = self.source(net)
            if driver[0] in (None, "PORT") or not self.is_gate(driver[0]):
                return driver, gates
            gates.append(driver[0])
            net = self.netlist.pins[driver[0]].get("CLK")
        return (None, net), gates

    def domain(self, inst):
        driver, _ = self.clock_source(self.netlist.net(inst, "CLK"))
        return CLOCK_ROOTS.get(driver[0])

    def next_stops(self, net, inverted=False, depth=0):
        """scan inputs, latches and output ports that the net reaches through buffers and inverters"""
        stops = []
        for inst, pin in self.loads.get(net, []):
            if inst == "PORT":
                if pin.startswith(SCAN_OUT):
                    stops.append(("PORT", pin, inverted))
                continue
            master = self.master(inst)
            if pin == "SI" or (pin == "D" and master.startswith(LATCHES)):
                stops.append((inst, pin, inverted))
            elif self.is_buffer(inst) and depth < 64:
                stops += self.next_stops(self.output_net(inst), inverted ^ master.startswith(INVERTERS), depth + 1)
        return stops


def check(netlist, directions, chain_count=CHAINS):
    graph = Graph(netlist, directions)
    errors = []
    scan_flops = sorted(inst for inst, pins in netlist.pins.items() if "SI" in pins)
    chains = []
    on_chain = {}
    for index in range(chain_count):
        port = f"scan_in[{index}]"
        if port not in netlist.inputs:
            errors.append(f"chain {index}: no port {port}")
            continue
        chain = {"index": index, "flops": [], "latches": [], "inversions": 0, "end": None}
        net = port
        while True:
            stops = graph.next_stops(net)
            if len(stops) != 1:
                last = chain["flops"][-1] if chain["flops"] else port
                what = "ends" if not stops else f"forks into {len(stops)} ({', '.join(stop[1] if stop[0] == 'PORT' else stop[0] for stop in stops[:3])})"
                errors.append(f"chain {index}: {what} after {last}, {len(chain['flops'])} flops in")
                break
            inst, pin, inverted = stops[0]
            chain["inversions"] += inverted
            if inst == "PORT":
                chain["end"] = pin
                if pin != f"scan_out[{index}]":
                    errors.append(f"chain {index}: ends at {pin}, not scan_out[{index}]")
                break
            if inst in on_chain:
                errors.append(f"chain {index}: reaches {inst} again, which is already on chain {on_chain[inst]}")
                break
            on_chain[inst] = index
            if pin == "SI":
                chain["flops"].append(inst)
                chain["inversions"] += "QN" in netlist.pins[inst]
                chain.setdefault("order", []).append(("flop", inst))
            else:
                chain["latches"].append(inst)
                chain.setdefault("order", []).append(("latch", inst))
            net = graph.output_net(inst)
            if net is None:
                errors.append(f"chain {index}: {inst} drives nothing")
                break
        chains.append(chain)

    # every scan flop on exactly one chain, the controllers' select flops on none
    missing = [inst for inst in scan_flops if inst not in on_chain]
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    for inst in on_chain:
        if fnmatch.fnmatchcase(inst, EXCLUDED):
            errors.append(f"{inst} is on chain {on_chain[inst]}, but the controllers' select flops stay off")

    # lengths
    lengths = [len(chain["flops"]) for chain in chains]
    mean = sum(lengths) / len(lengths) if lengths else 0
    for chain, length in zip(chains, lengths):
        if abs(length - mean) > LENGTH_TOLERANCE * mean:
            errors.append(f"chain {chain['index']}: {length} flops, more than {LENGTH_TOLERANCE:.0%} from the mean {mean:.1f}")

    # domains and lockup latches
    domains = {}
    for inst in scan_flops + [latch for chain in chains for latch in chain["latches"]]:
        domains[inst] = graph.domain(inst)
        if domains[inst] is None:
            errors.append(f"{inst}: its clock comes from no controller")
    for chain in chains:
        order = chain.get("order", [])
        chain["domains"] = []
        chain["domain_of"] = {inst: domains.get(inst) for _, inst in order}
        for position, (kind, inst) in enumerate(order):
            domain = domains.get(inst)
            if kind == "flop" and (not chain["domains"] or chain["domains"][-1] != domain):
                chain["domains"].append(domain)
            if kind == "latch":
                before = order[position - 1] if position > 0 else None
                after = order[position + 1] if position + 1 < len(order) else None
                if before is None or before[0] != "flop":
                    errors.append(f"chain {chain['index']}: lockup latch {inst} follows no flop")
                    continue
                if domain != domains.get(before[1]):
                    errors.append(f"chain {chain['index']}: lockup latch {inst} is clocked in {domain}, "
                                  f"not in the launching domain {domains.get(before[1])}")
                if after is None or after[0] != "flop" or domains.get(after[1]) == domains.get(before[1]):
                    errors.append(f"chain {chain['index']}: lockup latch {inst} stands where the domain does not change")
                if SYNC_FIRST_STAGE.search(before[1]):
                    errors.append(f"chain {chain['index']}: synchronizer first stage {before[1]} drives lockup latch {inst}")
            elif position > 0 and order[position - 1][0] == "flop":
                previous = order[position - 1][1]
                if domains.get(previous) != domain:
                    errors.append(f"chain {chain['index']}: {previous} ({domains.get(previous)}) passes to {inst} "
                                  f"({domain}) without a lockup latch")
        if chain["flops"] and SYNC_FIRST_STAGE.search(chain["flops"][-1]):
            errors.append(f"chain {chain['index']}: ends on synchronizer first stage {chain['flops'][-1]}")

    # shift enable
    unreached = [inst for inst in scan_flops if graph.source(netlist.pins[inst].get("SE"))[1] != SCAN_ENABLE]
    if unreached:
        errors.append(f"{len(unreached)} scan flops have their shift enable from elsewhere than {SCAN_ENABLE}, first {unreached[0]}")

    # a clock gate ahead of scan flops must open in shift, so its test enable is the shift enable
    stopped = {}
    for inst in scan_flops:
        for gate in graph.clock_source(netlist.net(inst, "CLK"))[1]:
            if graph.source(netlist.pins[gate].get("SE"))[1] != SCAN_ENABLE:
                stopped[gate] = stopped.get(gate, 0) + 1
    for gate, count in sorted(stopped.items()):
        errors.append(f"clock gate {gate} stops {count} scan flops in shift: its test enable is not {SCAN_ENABLE}")
    return chains, errors, mean


def report(chains, errors, mean, out):
    lines = [f"{'chain':<6} {'flops':>6} {'latches':>8} {'inversions':>11}  domains"]
    for chain in chains:
        lines.append(f"{chain['index']:<6} {len(chain['flops']):>6} {len(chain['latches']):>8} "
                     f"{chain['inversions']:>11}  {','.join(str(domain) for domain in chain.get('domains', []))}")
    lines.append(f"mean length {mean:.1f}, lockup latches: "
                 f"{' '.join(latch for chain in chains for latch in chain['latches']) or 'none'}")
    for error in errors:
        lines.append(f"error: {error}")
    lines.append(f"scan: {'passed' if not errors else f'failed with {len(errors)} errors'}")
    text = "\n".join(lines)
    print(text)
    if out:
        with open(out, "w") as file:
            file.write(text + "\n")


def write_order(chains, mean, out):
    """the scan description that integration takes: each chain from scan_in to scan_out, in shift order"""
    lines = ["# scan chains of weft_tc, generated by scripts/check_scan.py from the routed netlist",
             "# shifted on sclk with scan_en high and test_mode high; load, capture and unload follow",
             "# 'Scan and clock controllers', section 'Test protocol'. every scan flop is SDFHx, whose QN",
             "# feeds the next element, so a chain inverts once per flop",
             f"chains {len(chains)}, mean length {mean:.1f}", ""]
    for chain in chains:
        lines.append(f"chain {chain['index']} scan_in[{chain['index']}] {chain['end']} length {len(chain['flops'])} "
                     f"lockups {len(chain['latches'])} inversions {chain['inversions']}")
        for position, (kind, inst) in enumerate(chain.get("order", [])):
            lines.append(f"  {position:4d} {kind:5} {chain['domain_of'].get(inst)} {inst}")
        lines.append("")
    with open(out, "w") as file:
        file.write("\n".join(lines))


def self_test(netlist_path, directions):
    """each fault, put into a fresh copy of the netlist, must fail the check with its own message"""
    def fresh():
        return read_netlist(netlist_path)

    netlist = fresh()
    chains, errors, _ = check(netlist, directions)
    if errors:
        print("self-test: the netlist fails before any fault is put in")
        for error in errors[:5]:
            print(f"  {error}")
        return 1
    first = chains[0]["flops"]
    latched = next((chain for chain in chains if chain["latches"]), None)

    def cut_link(copy):
        copy.pins[first[10]]["SI"] = "scan_fault_open"

    def bypass(copy):
        copy.pins[first[200]]["SI"] = copy.pins[first[100]]["SI"]

    def swap_ports(copy):
        for inst, pins in copy.pins.items():
            for pin, net in pins.items():
                if net == "scan_in[0]":
                    pins[pin] = "scan_in[1]"
                elif net == "scan_in[1]":
                    pins[pin] = "scan_in[0]"

    def rename(copy, old, new):
        copy.masters[new] = copy.masters.pop(old)
        copy.pins[new] = copy.pins.pop(old)

    def gate_off(copy):
        # a gate put in front of a flop, with its test enable tied low
        copy.masters["u_fault_gate"] = "ICGx5p33DC_ASAP7_75t_L"
        copy.pins["u_fault_gate"] = {"CLK": copy.pins[first[20]]["CLK"], "ENA": "scan_fault_enable",
                                     "SE": "scan_fault_tie", "GCLK": "scan_fault_gated"}
        copy.pins[first[20]]["CLK"] = "scan_fault_gated"

    faults = [
        ("a chain cut open", cut_link, "ends after"),
        ("a clock gate shut in shift", gate_off, "stops 1 scan flops in shift"),
        ("100 flops left out of a chain", bypass, "are on no chain"),
        ("two chains on each other's input", swap_ports, "ends at scan_out"),
        ("a chain ending on a synchronizer's first stage",
         lambda copy: rename(copy, first[-1], "u_fault.u_sync.sample$_DFF_P_"), "ends on synchronizer first stage"),
        ("a select flop of a controller on a chain",
         lambda copy: rename(copy, first[5], "u_lclk_ctrl.u_ctrl_sel_fault$_DFF_P_"), "stay off"),
    ]
    if latched:
        latch = latched["latches"][0]
        position = latched["order"].index(("latch", latch))
        after = latched["order"][position + 1][1]

        def drop_latch(copy):
            copy.pins[after]["SI"] = copy.pins[latch]["D"]
            del copy.pins[latch]
            del copy.masters[latch]

        def wrong_clock(copy):
            copy.pins[latch]["CLK"] = copy.pins[after]["CLK"]

        faults += [
            ("a lockup latch taken out", drop_latch, "without a lockup latch"),
            ("a lockup latch on the capturing clock", wrong_clock, "not in the launching domain"),
        ]
    else:
        print("self-test: no chain has a lockup latch, so the latch faults are left out")
    caught_all = True
    for label, edit, symptom in faults:
        copy = fresh()
        edit(copy)
        _, errors, _ = check(copy, directions)
        caught = any(symptom in error for error in errors)
        caught_all = caught_all and caught
        print(f"self-test: {label}: {'fails as it must' if caught else 'was not caught'}")
        for error in errors[:2]:
            print(f"  {error}")
    return 0 if caught_all and latched else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--order", help="write every chain in shift order to this file")
    args = parser.parse_args()
    try:
        directions = read_lef_directions(args.lef)
        if args.self_test:
            return self_test(args.netlist, directions)
        chains, errors, mean = check(read_netlist(args.netlist), directions)
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        print("scan: failed, the check could not run")
        return 1
    report(chains, errors, mean, args.report)
    if args.order and not errors:
        write_order(chains, mean, args.order)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

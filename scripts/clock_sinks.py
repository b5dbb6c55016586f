#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_scan  # noqa: E402

DOMAINS = ("lclk", "fclk", "pclk")
CLOCK_PINS = ("CLK", "clk", "wclk", "rclk")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(name):
    return name if PLAIN_NAME.match(name) else f"\\{name} "


def trace(graph, net):
    """the controller output behind a clock net, whether the path inverts, and the net ahead of its first gate"""
    inverted = False
    ungated = net
    for _ in range(64):
        driver = graph.drivers.get(net)
        if driver is None:
            return None, inverted, ungated
        inst = driver[0]
        if inst in check_scan.CLOCK_ROOTS:
            return check_scan.CLOCK_ROOTS[inst], inverted, ungated
        if graph.is_gate(inst):
            net = ungated = graph.netlist.pins[inst].get("CLK")
            continue
        if not graph.is_buffer(inst):
            return None, inverted, ungated
        inverted ^= graph.master(inst).startswith(check_scan.INVERTERS)
        net = graph.netlist.pins[inst].get("A")
    return None, inverted, ungated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--probes", required=True)
    args = parser.parse_args()

    netlist = check_scan.read_netlist(args.netlist)
    graph = check_scan.Graph(netlist, check_scan.read_lef_directions(args.lef))

    # every clocked cell but the controllers' own, which run on the raw clocks
    sinks = []
    errors = []
    inverted_sinks = 0
    # a sink behind clock gates is probed ahead of the first of them, since its own net carries only
    # the cycles that the gates let through
    for inst in sorted(netlist.pins):
        if "u_ctrl_sel" in inst or graph.is_gate(inst):
            continue
        for pin in CLOCK_PINS:
            if pin not in netlist.pins[inst]:
                continue
            domain, inverted, net = trace(graph, netlist.pins[inst][pin])
            if domain is None:
                errors.append(f"{inst}.{pin} ({netlist.masters[inst]}): clock reaches no controller")
                continue
            inverted_sinks += inverted
            sinks.append((domain, inst, pin, netlist.masters[inst], net))

    for error in errors[:20]:
        print(f"error: {error}")
    if errors:
        print(f"error: {len(errors)} clock pins reach no controller")
        return 1
    if inverted_sinks:
        print(f"error: {inverted_sinks} clock pins are inverted from their controller")
        return 1
    counts = {domain: sum(1 for sink in sinks if sink[0] == domain) for domain in DOMAINS}
    if not all(counts.values()):
        print(f"error: a domain has no sinks: {counts}")
        return 1

    # one probe on each net that drives clock pins or gates, which in zero-delay models carries what every pin sees
    nets = {}
    for domain, inst, pin, master, net in sinks:
        if nets.setdefault(net, [domain, 0])[0] != domain:
            print(f"error: net {net} is traced to two domains")
            return 1
        nets[net][1] += 1
    with open(args.table, "w") as table, open(args.probes, "w") as probes:
        probes.write(f"localparam int PROBES = {len(nets)};\n")
        for index, (net, (domain, pins)) in enumerate(sorted(nets.items())):
            table.write(f"{domain} {net} {pins}\n")
            reference = f"dut.{verilog_name(net)}"
            probes.write(f"always @({reference}) sample({index}, {reference});\n")

    kinds = {}
    for domain, inst, pin, master, net in sinks:
        kind = "macro" if pin != "CLK" else "latch" if master.startswith(check_scan.LATCHES) else "flop"
        kinds[(domain, kind)] = kinds.get((domain, kind), 0) + 1
    summary = ", ".join(f"{domain} {kind} {count}" for (domain, kind), count in sorted(kinds.items()))
    print(f"{len(sinks)} clock pins on {len(nets)} nets: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Counts the clock gates of a netlist and the flops and macros behind them, by domain and unit."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = ("Y", "Q", "QN", "GCLK")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--domain", action="append", default=[], metavar="INSTANCE=NAME",
                        help="the cell that drives a domain's clock, and the domain's name")
    args = parser.parse_args()
    roots = dict(item.split("=", 1) for item in args.domain)
    if not roots:
        sys.exit("error: give at least one --domain")

    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(open(args.netlist).read()):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = master
        for pin, net in CONNECTION.findall(body):
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    missing = [root for root in roots if root not in cells]
    if not cells or missing:
        sys.exit(f"error: {args.netlist} has no cells or lacks {' '.join(missing)}")

    clock_input = {name: net for net, pins in loads.items() for name, pin in pins
                   if pin in ("A", "CLK") and cells[name].startswith(("BUF", "ICG"))}

    def domain(name):
        for _ in range(100):
            if name in roots:
                return roots[name]
            net = clock_input.get(name)
            if net is None or net not in drivers:
                return "unknown"
            name = drivers[net]
        return "unknown"

    outputs = collections.defaultdict(list)
    for net, name in drivers.items():
        outputs[name].append(net)

    rows = collections.defaultdict(lambda: [0, 0])
    gated = collections.Counter()
    for name, master in cells.items():
        if not master.startswith("ICG"):
            continue
        flops = macros = 0
        pending = list(outputs[name])
        while pending:
            for load, pin in loads.get(pending.pop(), []):
                if cells[load].startswith(("DFF", "SDF")):
                    flops += 1
                elif cells[load].startswith("fake"):
                    macros += 1
                elif cells[load].startswith(("BUF", "INV")) and pin == "A":
                    pending.extend(outputs[load])
        kind = "macro" if macros else "register"
        key = (domain(drivers.get(clock_input.get(name), "")), name.split(".")[0], kind)
        rows[key][0] += 1
        rows[key][1] += macros if macros else flops
        gated[key[0]] += flops
    print("domain unit kind gates flops_or_macros")
    for (clock, unit, kind), (gates, count) in sorted(rows.items()):
        print(f"{clock} {unit} {kind} {gates} {count}")
    for clock, flops in sorted(gated.items()):
        print(f"total {clock} gated_flops {flops}")


if __name__ == "__main__":
    main()

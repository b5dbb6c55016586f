#!/usr/bin/env python3
"""Sums the sign-off power check's instance table by unit and by register bank."""
import argparse
import collections
import re
import sys


def bank_name(instance):
    name = re.sub(r"\$.*$", "", instance)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"\.g_[a-z_]+\[\d+\]", "", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--banks", type=int, default=20, help="largest register banks to list")
    args = parser.parse_args()

    units = collections.defaultdict(lambda: collections.Counter())
    banks = collections.defaultdict(lambda: [0, 0.0])
    rows = 0
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"error: {args.table} has no instance, cell and total_w columns")
        total_column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"error: unparsed line in {args.table}: {line.strip()}")
            instance, cell = fields[0], fields[1]
            power = float(fields[total_column]) * 1e3
            rows += 1
            unit = instance.split(".")[0] if "." in instance else "(top)"
            if cell.startswith("fake"):
                kind = "macro"
            elif cell.startswith(("DFF", "SDF")):
                kind = "flops"
                banks[bank_name(instance)][0] += 1
                banks[bank_name(instance)][1] += power
            elif cell.startswith("ICG"):
                kind = "gates"
            elif instance.startswith(("clkbuf", "clock_", "port_")) or "clkbuf" in instance:
                kind = "tree"
            else:
                kind = "logic"
            units[unit][kind] += power
            units[unit]["total"] += power
    if rows == 0:
        sys.exit(f"error: {args.table} has no rows")

    kinds = ["macro", "flops", "gates", "tree", "logic", "total"]
    print("unit " + " ".join(f"{kind}_mw" for kind in kinds))
    for unit in sorted(units, key=lambda name: -units[name]["total"]):
        print(unit + " " + " ".join(f"{units[unit][kind]:.3f}" for kind in kinds))
    print("total " + " ".join(f"{sum(units[u][kind] for u in units):.3f}" for kind in kinds))
    print()
    print("bank flops mw")
    for name, (count, power) in sorted(banks.items(), key=lambda item: -item[1][1])[:args.banks]:
        print(f"{name} {count} {power:.3f}")


if __name__ == "__main__":
    main()

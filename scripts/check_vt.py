#!/usr/bin/env python3
"""Counts the threshold flavours of the placed logic cells and holds SLVT to its share."""
import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
SLVT_LIMIT = 0.25


def read_lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def read_masters(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.append(match.group(1))
    return masters


def shares(masters, areas):
    cells = {flavour: 0 for flavour in FLAVOURS.values()}
    area = {flavour: 0.0 for flavour in FLAVOURS.values()}
    unknown = set()
    for master in masters:
        if master.startswith(PHYSICAL_ONLY):
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if not match:
            if master not in areas or not master.startswith("fake"):
                unknown.add(master)
            continue
        flavour = FLAVOURS[match.group(1)]
        if master not in areas:
            unknown.add(master)
            continue
        cells[flavour] += 1
        area[flavour] += areas[master]
    return cells, area, unknown


def judge(cells, area, unknown):
    total = sum(cells.values())
    if total == 0:
        print("FAIL  no logic cells found")
        return False
    for flavour in FLAVOURS.values():
        print(f"{flavour:5} {cells[flavour]:7d} cells {100 * cells[flavour] / total:6.2f}%  "
              f"{area[flavour]:10.1f} um2 {100 * area[flavour] / sum(area.values()):6.2f}%")
    if unknown:
        print(f"FAIL  masters of no known flavour or size: {', '.join(sorted(unknown)[:5])}")
        return False
    share = cells["SLVT"] / total
    good = share <= SLVT_LIMIT
    print(f"{'PASS' if good else 'FAIL'}  SLVT {100 * share:.2f}% of {total} logic cells, limit {100 * SLVT_LIMIT:.0f}%")
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--self-test", action="store_true",
                        help="swap a third of the RVT cells to SLVT, which must fail")
    args = parser.parse_args()

    areas = read_lef_areas(args.lef)
    masters = read_masters(args.def_file)
    if args.self_test:
        print("self-test: a copy with a third of the RVT logic cells swapped to SLVT")
        swapped = []
        count = 0
        for master in masters:
            if master.endswith("_ASAP7_75t_R") and not master.startswith(PHYSICAL_ONLY):
                count += 1
                if count % 3 == 0 and master[:-1] + "SL" in areas:
                    master = master[:-1] + "SL"
            swapped.append(master)
        good = judge(*shares(swapped, areas))
        if good:
            print("FAIL  the self-test's copy with a third of RVT swapped to SLVT passed")
            sys.exit(1)
        print("PASS  the self-test's copy fails, as it must")
        return
    sys.exit(0 if judge(*shares(masters, areas)) else 1)


if __name__ == "__main__":
    main()

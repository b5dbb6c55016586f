#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

# the sign-off change text and the source edits that make it, in u_fclk_ctrl alone
MUTANTS = {
    23: {
        "change": "rtl/clock_latch.sv:8: u_fclk_ctrl.u_ctrl_sel_scan_enable.clk inverted at pin CLK of "
                  "u_fclk_ctrl.u_ctrl_sel_scan_enable.u_cell",
        "controller": [("clock_latch u_ctrl_sel_scan_enable", "clock_latch_fclk u_ctrl_sel_scan_enable")],
        "latch": [(".CLK (clk)", ".CLK (!clk)")],
    },
}


def fail(message):
    sys.exit(f"error: {message}")


def edit(text, old, new, where):
    count = text.count(old)
    if count != 1:
        fail(f"'{old}' found {count} times in {where}")
    return text.replace(old, new)


def renamed(text, module, name, where):
    pattern = rf"^module\s+{module}\b"
    if len(re.findall(pattern, text, flags=re.M)) != 1:
        fail(f"no single module {module} in {where}")
    return re.sub(pattern, f"module {name}", text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="writes a copy of the rtl in which u_fclk_ctrl carries one mutant")
    parser.add_argument("number", type=int, choices=sorted(MUTANTS))
    parser.add_argument("out", help="folder for the mutated sources")
    parser.add_argument("--root", default=".", help="repository with design.json and rtl/")
    parser.add_argument("--table", help="mutants.csv of the sign-off mutant check, whose change text must match")
    parser.add_argument("--files", required=True, help="file that gets the design's file list, one a line")
    args = parser.parse_args()

    mutant = MUTANTS[args.number]
    root = Path(args.root).resolve()
    if args.table:
        with open(args.table, newline="") as file:
            rows = {row["number"]: row["change"] for row in csv.DictReader(file)}
        if rows.get(str(args.number)) != mutant["change"]:
            fail(f"mutant {args.number} of {args.table} reads '{rows.get(str(args.number))}'")

    design = json.loads((root / "design.json").read_text())
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    top = (root / "rtl/weft_tc.sv").read_text()
    top = edit(top, "clock_controller u_fclk_ctrl", "clock_controller_fclk u_fclk_ctrl", "rtl/weft_tc.sv")
    controller = (root / "rtl/clock_controller.sv").read_text()
    controller = renamed(controller, "clock_controller", "clock_controller_fclk", "rtl/clock_controller.sv")
    for old, new in mutant["controller"]:
        controller = edit(controller, old, new, "rtl/clock_controller.sv")
    written = [out / "clock_controller_fclk.sv"]
    written[0].write_text(controller)
    if mutant["latch"]:
        latch = (root / "rtl/clock_latch.sv").read_text()
        latch = renamed(latch, "clock_latch", "clock_latch_fclk", "rtl/clock_latch.sv")
        for old, new in mutant["latch"]:
            latch = edit(latch, old, new, "rtl/clock_latch.sv")
        written.append(out / "clock_latch_fclk.sv")
        written[-1].write_text(latch)
    (out / "weft_tc.sv").write_text(top)

    files = []
    for name in design["files"]:
        if name == "rtl/weft_tc.sv":
            files += [str(path) for path in written] + [str(out / "weft_tc.sv")]
        else:
            files.append(str(root / name))
    Path(args.files).write_text("\n".join(files) + "\n")
    print(f"mutant {args.number}: {mutant['change']}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

INSTANCE = re.compile(r"\bclock_gate\s+(?:#\s*\(.*?\)\s*)?\w+\s*\((.*?)\);", re.S)
RESET_TERM = re.compile(r"(?:!|~)\s*(\(\s*)?\w*rst_n\w*(?(1)\s*\))")


def port_pattern(name):
    return re.compile(r"(\.%s\s*\(\s*)(.*?)(\s*\)\s*(?:,|$))" % name, re.S)


def connection(ports, name):
    match = port_pattern(name).search(ports)
    return match.group(2) if match else None


def reconnect(ports, name, expression):
    return port_pattern(name).sub(lambda match: match.group(1) + expression + match.group(3), ports, count=1)


def register_gates(text):
    """enable expressions of the gates whose test enable is not tied low"""
    for match in INSTANCE.finditer(text):
        test_enable = connection(match.group(1), "test_enable")
        if test_enable is not None and not re.fullmatch(r"1'b0|'0|0", test_enable):
            yield match, connection(match.group(1), "enable")


def drop_reset(text):
    """the reset taken out of every register gate's enable, where it is written or assigned"""
    count = 0
    names = set()
    for match, enable in register_gates(text):
        if enable is None:
            continue
        if RESET_TERM.search(enable):
            start, end = match.span(1)
            ports = match.group(1)
            new_ports = reconnect(ports, "enable", RESET_TERM.sub("1'b0", enable))
            text = text[:start] + new_ports + text[end:]
            count += 1
        else:
            name = re.fullmatch(r"(\w+)(\s*\[[^\]]*\])*", enable)
            if name:
                names.add(name.group(1))
    for name in names:
        pattern = re.compile(r"(\bassign\s+%s\b[^;=]*=|^\s*%s\s*(?:\[[^\]]*\]\s*)*=)([^;]*);" % (name, name), re.M)

        def strip(statement):
            nonlocal count
            if not RESET_TERM.search(statement.group(2)):
                return statement.group(0)
            count += 1
            return statement.group(1) + RESET_TERM.sub("1'b0", statement.group(2)) + ";"

        text = pattern.sub(strip, text)
    return text, count


def register_enable(text):
    """the gate in front of the macro takes last cycle's chip enable"""
    match = INSTANCE.search(text)
    if not match:
        return text, 0
    enable = connection(match.group(1), "enable")
    clock = connection(match.group(1), "clk")
    if not enable or not clock:
        return text, 0
    ports = reconnect(match.group(1), "enable", "planted_enable_q")
    planted = (f"logic planted_enable_q;\n\n  always_ff @(posedge {clock}) begin\n"
               f"    planted_enable_q <= {enable};\n  end\n\n  ")
    start = match.start()
    text = text[:start] + planted + text[start:match.start(1)] + ports + text[match.end(1):]
    return text, 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("enable-without-reset", "registered-key-enable"))
    parser.add_argument("source", help="folder that holds rtl/")
    parser.add_argument("target", help="folder to write the faulty rtl/ into")
    args = parser.parse_args()

    source = Path(args.source) / "rtl"
    target = Path(args.target) / "rtl"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)

    changed = 0
    if args.fault == "enable-without-reset":
        for path in sorted(target.glob("*.sv")):
            text, count = drop_reset(path.read_text())
            if count:
                path.write_text(text)
                print(f"{path.name}: reset taken out of {count} gate enables")
                changed += count
    else:
        path = target / "sram_256x128.sv"
        text, changed = register_enable(path.read_text())
        if changed:
            path.write_text(text)
            print(f"{path.name}: the gate takes a registered copy of its enable")
    if not changed:
        print(f"error: no place for the fault {args.fault} in {source}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

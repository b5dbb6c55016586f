#!/usr/bin/env python3
import re
import sys


def drop_ports(text, ports):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, flags=re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"error: the module header lacks one of {' '.join(ports)}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+\[[0-9:]+\])?\s+{re.escape(port)};", rf"\1wire\2 {port};",
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"error: no output {port} in the netlist")
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST OUTPUT PORT...")
    with open(sys.argv[1]) as file:
        text = file.read()
    with open(sys.argv[2], "w") as file:
        file.write(drop_ports(text, sys.argv[3:]))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Take outputs off the port list of a flat netlist, keeping their nets as wires."""

import argparse
import re
import sys


def remove_ports(text, ports):
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]
    for port in ports:
        header, count = re.subn(rf",\s*{re.escape(port)}\b|\b{re.escape(port)}\s*,", "", header, count=1)
        if count != 1:
            sys.exit(f"port {port} is not in the module header")
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)",
                              r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"port {port} has no output declaration")
    return header + body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()
    with open(args.netlist) as file:
        text = file.read()
    with open(args.output, "w") as file:
        file.write(remove_ports(text, args.ports))


if __name__ == "__main__":
    main()

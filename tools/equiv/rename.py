#!/usr/bin/env python3
"""Give instances of a flat netlist the names of the registers they hold.

A metal-only change makes a register from a spare cell, so the cell keeps the
spare's name. The equivalence checker pairs registers by name first; this
copy of the netlist gives each such cell its register's name from the
synthesized netlist, so that the search starts from the right pairing. The
registers stay free in the proof, so a wrong name costs time, not a wrong
verdict. Each line of the names file is 'INSTANCE REGISTER'; '#' starts a
comment. The script fails if an instance is not in the netlist exactly once,
if a register name is already taken, or, with --registers, if the name is not
a cell of the synthesized netlist.
"""

import argparse
import re
import sys


def netlist_name(name):
    """The name as written in Verilog: escaped if it is not a plain identifier."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def instance_pattern(name):
    written = netlist_name(name)
    return re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+)" + re.escape(written) + r"(\s*\()", re.M)


def read_names(path):
    pairs = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: expected 'INSTANCE REGISTER', got {line!r}")
            pairs.append((fields[0], fields[1]))
    if not pairs:
        sys.exit(f"{path}: no names")
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("names")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--registers", help="the synthesized netlist that must hold each register name")
    args = parser.parse_args()

    synthesized = None
    if args.registers:
        with open(args.registers) as file:
            synthesized = file.read()

    with open(args.netlist) as file:
        text = file.read()
    status = 0
    for old, new in read_names(args.names):
        matches = instance_pattern(old).findall(text)
        if len(matches) != 1:
            print(f"FAIL instance {old} is in the netlist {len(matches)} times, not once")
            status = 1
            continue
        if instance_pattern(new).search(text) or re.search(re.escape(netlist_name(new)), text):
            print(f"FAIL the name {new} is already taken in the netlist")
            status = 1
            continue
        if synthesized is not None and len(instance_pattern(new).findall(synthesized)) != 1:
            print(f"FAIL the register {new} is not a cell of {args.registers}")
            status = 1
            continue
        text = instance_pattern(old).sub(lambda m: m.group(1) + netlist_name(new) + m.group(2), text, count=1)
        print(f"renamed {old} -> {new}")
    if status:
        return status
    with open(args.output, "w") as file:
        file.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

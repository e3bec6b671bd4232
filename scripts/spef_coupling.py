#!/usr/bin/env python3
"""One net's capacitance in two SPEF files: its total, its ground part and
its coupling to each other net, where they differ.

    spef_coupling.py BEFORE.spef AFTER.spef NET

Capacitances print in fF (the files' *C_UNIT is taken as 1 PF, as OpenROAD
writes it; another unit fails). Exits 1 when the net is missing from either
file.
"""
import collections
import re
import sys


def load(path, target):
    names = {}
    coupling = collections.Counter()
    total = None
    ground = 0.0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                if line.split()[1:3] != ["1", "PF"]:
                    sys.exit(f"FAIL  {path}: capacitance unit {line.strip()}, 1 PF expected")
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                found = re.match(r"(\*\d+)\s+(\S+)", line)
                if found:
                    names[found.group(1)] = found.group(2).replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                parts = line.split()
                if names.get(parts[1], parts[1]).replace("\\", "") == target:
                    total = float(parts[2])
                    section = "net"
                else:
                    section = None
                continue
            if section == "net":
                if line.startswith("*END"):
                    section = None
                    continue
                if line.startswith("*CAP"):
                    section = "cap"
                    continue
            if section == "cap":
                if line.startswith("*"):
                    section = None if line.startswith("*END") else "net"
                    continue
                parts = line.split()
                if len(parts) == 4:
                    other = parts[2].split(":")[0]
                    coupling[names.get(other, other)] += float(parts[3])
                elif len(parts) == 3:
                    ground += float(parts[2])
    if total is None:
        sys.exit(f"FAIL  {path}: no net {target}")
    return total, ground, coupling


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip().splitlines()[2].strip())
        return 2
    before, after, net = argv[1], argv[2], argv[3]
    a, b = load(before, net), load(after, net)
    print(f"{net}: total {a[0] * 1000:.4f} -> {b[0] * 1000:.4f} fF, ground {a[1] * 1000:.4f} -> {b[1] * 1000:.4f} fF")
    others = sorted(set(a[2]) | set(b[2]), key=lambda k: -abs(b[2][k] - a[2][k]))
    for other in others:
        if abs(b[2][other] - a[2][other]) > 1e-7:
            print(f"  coupling to {other}: {a[2][other] * 1000:.4f} -> {b[2][other] * 1000:.4f} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

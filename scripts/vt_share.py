#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEF_FILES = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SLVT_LIMIT_PCT = 28.0


# LIBRARY
def read_classes():
    classes = {}
    for name in LEF_FILES:
        master = None
        with open(os.path.join(LEF_DIR, name)) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                    classes[master] = ""
                elif master and words[:1] == ["CLASS"]:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                    master = None
    return classes


# INSTANCES
def def_masters(path):
    masters = []
    inside = False
    declared = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
                declared = int(words[1])
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"]:
                if len(words) < 3:
                    sys.exit(f"{path}: unreadable component line: {line.strip()}")
                masters.append(words[2])
    if declared is None:
        sys.exit(f"{path}: no COMPONENTS section")
    if declared != len(masters):
        sys.exit(f"{path}: COMPONENTS declares {declared} instances, {len(masters)} read")
    return masters


# A structural netlist: every statement that starts with two names and an
# opening parenthesis is an instance.
def netlist_masters(path, known):
    masters = []
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read(), flags=re.S)
    for statement in text.split(";"):
        match = re.match(r"\s*(\\?\S+)\s+(\\?\S+)\s*\(", statement)
        if match and match.group(1) in known:
            masters.append(match.group(1))
    if not masters:
        sys.exit(f"{path}: no cell instances found")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT, LVT and RVT shares of the standard cells")
    parser.add_argument("design", help="final DEF, or a structural Verilog netlist (.v)")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share, percent")
    args = parser.parse_args()

    classes = read_classes()
    if args.design.endswith(".v"):
        masters = netlist_masters(args.design, classes)
    else:
        masters = def_masters(args.design)

    counts = collections.Counter()
    physical = collections.Counter()
    macros = 0
    unknown = collections.Counter()
    for master in masters:
        cell_class = classes.get(master)
        if cell_class is None:
            unknown[master] += 1
        elif cell_class.startswith("BLOCK"):
            macros += 1
        elif cell_class in PHYSICAL_CLASSES:
            physical[master] += 1
        else:
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if not match:
                unknown[master] += 1
            else:
                counts[FLAVORS[match.group(1)]] += 1
    if unknown:
        for master, count in unknown.most_common():
            print(f"FAIL  unknown master {master} ({count} instances)")
        return 1

    # REPORT
    total = sum(counts.values())
    if total == 0:
        print("FAIL  no standard cells counted")
        return 1
    print(f"design          {args.design}")
    print(f"standard cells  {total}  (taps, fillers and decaps left out: {sum(physical.values())}; SRAMs left out: {macros})")
    print()
    print(f"{'flavor':<8} {'cells':>8} {'share':>8}")
    for flavor in ("SLVT", "LVT", "RVT"):
        print(f"{flavor:<8} {counts[flavor]:>8} {100.0 * counts[flavor] / total:>7.2f}%")
    print()
    share = 100.0 * counts["SLVT"] / total
    passed = share <= args.limit
    print(f"{'PASS' if passed else 'FAIL'}  SLVT share {share:.2f}% of standard cells, limit {args.limit:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

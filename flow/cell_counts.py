#!/usr/bin/env python3
"""Cell counts of a flat netlist: all cells, logic cells, registers, macros and threshold shares."""
import collections
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*$")


def cell_areas():
    areas = {}
    for name in LEFS:
        master = None
        with open(os.path.join(PLATFORM, name)) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    areas[master] = float(words[1]) * float(words[3])
    return areas


def main(path):
    areas = cell_areas()
    masters = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                masters[match.group(1)] += 1

    total = sum(masters.values())
    macros = sum(n for m, n in masters.items() if m.startswith("fakeram"))
    buffers = sum(n for m, n in masters.items() if m.startswith(("BUF", "HB")))
    ties = sum(n for m, n in masters.items() if m.startswith("TIE"))
    registers = sum(n for m, n in masters.items() if re.match(r"(DFF|SDF|ASYNC)", m))
    gates = sum(n for m, n in masters.items() if m.startswith("ICG"))
    latches = sum(n for m, n in masters.items() if re.match(r"D[HL]Lx", m))
    cells = total - macros
    by_vt = collections.Counter()
    for master, count in masters.items():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match:
            by_vt[match.group(1)] += count
    cell_area = sum(areas.get(m, 0.0) * n for m, n in masters.items() if not m.startswith("fakeram"))
    macro_area = sum(areas.get(m, 0.0) * n for m, n in masters.items() if m.startswith("fakeram"))

    print(f"cells                  {cells}")
    print(f"logic cells            {cells - buffers - ties}  (no buffers or ties)")
    print(f"registers              {registers}")
    print(f"clock gates            {gates}")
    print(f"latches                {latches}")
    print(f"buffers                {buffers}")
    print(f"ties                   {ties}")
    print(f"macros                 {macros}")
    print(f"cell area              {cell_area:.1f} um2")
    print(f"macro area             {macro_area:.1f} um2")
    for vt, label in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        share = 100.0 * by_vt[vt] / cells if cells else 0.0
        print(f"{label:<22} {by_vt[vt]} ({share:.1f}%)")
    flops = sorted(m for m in masters if re.match(r"(DFF|SDF)", m))
    print("register cells         " + " ".join(f"{m}={masters[m]}" for m in flops))


if __name__ == "__main__":
    main(sys.argv[1])

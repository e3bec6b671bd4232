#!/usr/bin/env python3
"""Sites of the spare cells in a routed, filled DEF.

Each cluster's cells take the free stretches nearest its centre, the largest
cell first. A stretch is free where only filler stands; taps, cells and
macros stay. The table that comes out gives every spare's master, place and
orientation, for the layout edit, which then removes exactly the fillers
under them.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_hold_nets  # noqa: E402

FILLER = re.compile(r"^FILLER")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as f:
            for line in f:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    units = None
    rows = []
    cells = []
    declared = None
    with open(path) as f:
        section = False
        buffer = ""
        for line in f:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
            elif line.startswith("COMPONENTS "):
                section = True
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                buffer += " " + line.strip()
                if buffer.rstrip().endswith(";"):
                    match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", buffer)
                    if not match:
                        raise SystemExit(f"unplaced or unread component: {buffer.strip()[:120]}")
                    cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
                    buffer = ""
    if units is None or declared is None or declared != len(cells):
        raise SystemExit(f"{path}: {len(cells)} components read, {declared} declared")
    return units, rows, cells


def clock_boxes(path, tech_lef, layers):
    """Boxes of the clock nets' wiring on the given layers, a track wider each side."""
    lines = open(path).read().split("\n")
    units = next(int(l.split()[3]) for l in lines if l.startswith("UNITS DISTANCE MICRONS"))
    width, pitch = spare_hold_nets.layer_facts(tech_lef)
    start = next((i for i, l in enumerate(lines) if l.startswith("NONDEFAULTRULES")), None)
    rules = {}
    if start is not None:
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NONDEFAULTRULES"))
        rules = spare_hold_nets.read_rules(lines[start + 1:end], units)
    converter = spare_hold_nets.Converter(width, pitch, units, rules)
    nets_at = next(i for i, l in enumerate(lines) if l.startswith("NETS "))
    boxes, entry = [], []
    for line in lines[nets_at + 1:] + ["- end"]:
        if line.strip().startswith("- ") or line.startswith("END NETS"):
            text = " ".join(l.strip() for l in entry)
            if "+ USE CLOCK" in text and "+ ROUTED" in text:
                rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
                converter.convert(text.split()[1], text[text.find("+ ROUTED"):], True, rule.group(1) if rule else None)
                boxes += [b for b in converter.boxes if b[0] in layers]
            entry = []
            if line.startswith("END NETS"):
                break
        entry.append(line)
    return boxes


def free_stretches(rows, cells, sizes, units, window, blocked=()):
    """Free stretches, in DEF units, of the rows that meet the window."""
    x0, y0, x1, y1 = window
    taken = {}
    for _, a, b, c, d in blocked:
        if c < x0 or a > x1 or d < y0 or b > y1:
            continue
        for row in range((b // 270) * 270, d, 270):
            taken.setdefault(row, []).append((a, c))
    for name, master, x, y in cells:
        if FILLER.match(master):
            continue
        if master not in sizes:
            raise SystemExit(f"no size for {master}")
        width, height = (round(v * units) for v in sizes[master])
        if x > x1 or x + width < x0 or y > y1 or y + height < y0:
            continue
        taken.setdefault(y, []).append((x, x + width))
        for extra in range(1, round(height / 270)):
            taken.setdefault(y + extra * 270, []).append((x, x + width))
    stretches = []
    for rx, ry, orient, count, step in rows:
        if ry < y0 or ry > y1:
            continue
        start, end = rx, rx + count * step
        cursor = start
        for a, b in sorted(taken.get(ry, [])):
            if b <= start or a >= end:
                continue
            if a > cursor:
                stretches.append([ry, orient, step, cursor, a])
            cursor = max(cursor, b)
        if cursor < end:
            stretches.append([ry, orient, step, cursor, end])
        # Ends on the row's sites: a blocked wire need not lie on them.
        for stretch in stretches:
            if stretch[0] == ry and stretch[3] >= start and stretch[4] <= end:
                stretch[3] = start + -(-(stretch[3] - start) // step) * step
                stretch[4] = start + ((stretch[4] - start) // step) * step
    return [s for s in stretches if s[4] > s[3]]


def place_cluster(name, cx, cy, cells, stretches, units):
    """Largest cell first, each at the nearest free sites to the centre."""
    placed = []
    for cell, master, width in sorted(cells, key=lambda c: (-c[2], c[0])):
        best = None
        for stretch in stretches:
            ry, orient, step, a, b = stretch
            if b - a < width:
                continue
            want = round(cx * units) - width // 2
            x = min(max(want, a), b - width)
            x = a + ((x - a) // step) * step
            if x + width > b:
                x -= step
            if x < a:
                continue
            cost = abs(x + width / 2 - cx * units) + abs(ry + 135 - cy * units)
            key = (cost, ry, x)
            if best is None or key < best[0]:
                best = (key, stretch, x)
        if best is None:
            raise SystemExit(f"cluster {name}: no free stretch for {cell}")
        _, stretch, x = best
        ry, orient, step, a, b = stretch
        stretches.remove(stretch)
        if x > a:
            stretches.append([ry, orient, step, a, x])
        if x + width < b:
            stretches.append([ry, orient, step, x + width, b])
        placed.append((cell, master, x, ry, orient))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--reach", type=float, nargs=2, default=(12.0, 6.0), help="window half-width and half-height, um")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--clock-layers", default="M1,M2,M3", help="layers whose clock wires close a stretch")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    blocked = clock_boxes(args.design, args.tech_lef, set(args.clock_layers.split(",")))
    units, rows, cells = read_def(args.design)
    mix = []
    for line in open(args.mix):
        words = line.split("#")[0].split()
        if words:
            kind, master, count, scope = words[0], words[1], int(words[2]), words[3]
            if master not in sizes:
                raise SystemExit(f"no size for {master}")
            mix += [(f"{kind}_{n}", master, round(sizes[master][0] * units), scope) for n in range(count)]
    out = ["# SPARE SITES", f"# Generated by scripts/spare_sites.py from {args.design}.",
           "# instance master x y orient (DEF units)"]
    worst = 0.0
    for line in open(args.clusters):
        words = line.split("#")[0].split()
        if not words:
            continue
        name, cx, cy, flags = words[0], float(words[1]), float(words[2]), words[3].split(",")
        window = (round((cx - args.reach[0]) * units), round((cy - args.reach[1]) * units),
                  round((cx + args.reach[0]) * units), round((cy + args.reach[1]) * units))
        stretches = free_stretches(rows, cells, sizes, units, window, blocked)
        lo, hi = window[0], window[2]
        stretches = [[ry, o, s, max(a, lo - (lo - a) % s if a < lo else a), min(b, hi)] for ry, o, s, a, b in stretches]
        stretches = [s for s in stretches if s[4] > s[3]]
        cluster_cells = [(f"spare_{name}_{cell}", master, width) for cell, master, width, scope in mix
                         if scope == "all" or scope in flags]
        for cell, master, x, y, orient in place_cluster(name, cx, cy, cluster_cells, stretches, units):
            distance = abs(x / units - cx) + abs(y / units - cy)
            worst = max(worst, distance)
            out.append(f"{cell} {master} {x} {y} {orient}")
    with open(args.output, "w") as f:
        f.write("\n".join(out) + "\n")
    print(f"{len(out) - 3} spare sites, farthest {worst:.1f} um from its cluster centre")


if __name__ == "__main__":
    main()

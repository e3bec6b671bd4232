#!/usr/bin/env python3
"""How far two Liberty views of the same block differ, arc by arc.

Every table of the first view (delays, transitions, constraints, pin
capacitances) is looked up in the second at the first view's own index
points, with bilinear interpolation where the second's axes differ. The
largest differences are reported per table kind.
"""
import argparse
import bisect
import re
import sys


def parse(path):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        templates[name] = [list(map(float, v.split(","))) for v in re.findall(r'index_\d\("([^"]*)"\)', body)]
    tables = {}
    context = {"pin": None, "related": "", "type": "", "sense": ""}
    pattern = re.compile(r'pin\s*\(\s*"?([^")]+)"?\s*\)|related_pin\s*:\s*"?([^";]+)"?;|timing_type\s*:\s*"?([^";]+)"?;'
                         r'|timing_sense\s*:\s*"?([^";]+)"?;|(timing)\s*\(\s*\)|'
                         r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)'
                         r'\s*\((\w+)\)\s*\{(.*?)\}|\bcapacitance\s*:\s*([-0-9.eE]+);', re.S)
    count = {}
    for match in pattern.finditer(text):
        pin, related, ttype, sense, timing, table, template, body, cap = match.groups()
        if pin:
            context = {"pin": pin, "related": "", "type": "", "sense": ""}
        elif timing:
            context.update(related="", type="", sense="")
        elif related:
            context["related"] = related
        elif ttype:
            context["type"] = ttype
        elif sense:
            context["sense"] = sense
        elif table:
            axes = list(templates.get(template, []))
            given = [list(map(float, v.split(","))) for v in re.findall(r'index_\d\("([^"]*)"\)', body)]
            for i, values in enumerate(given):
                if i < len(axes):
                    axes[i] = values
                else:
                    axes.append(values)
            rows = [list(map(float, row.split(","))) for row in re.findall(r'"([^"]*)"', body.split("values", 1)[1])]
            key = (context["pin"], context["related"], context["type"], context["sense"], table)
            count[key] = count.get(key, 0) + 1
            tables[key + (count[key],)] = (axes, rows)
        elif cap and context["pin"]:
            tables[(context["pin"], "", "capacitance", "", "", 1)] = ([[0.0]], [[float(cap)]])
    return tables


def lookup(axes, rows, x, y):
    def bracket(axis, v):
        if len(axis) == 1:
            return 0, 0, 0.0
        i = min(max(bisect.bisect_right(axis, v) - 1, 0), len(axis) - 2)
        return i, i + 1, (v - axis[i]) / (axis[i + 1] - axis[i])
    if len(rows) == 1:
        a = axes[0] if axes else [0.0]
        i, j, t = bracket(a, x)
        return rows[0][i] + t * (rows[0][j] - rows[0][i])
    i0, i1, ti = bracket(axes[0], x)
    j0, j1, tj = bracket(axes[1], y) if len(axes) > 1 else (0, 0, 0.0)
    low = rows[i0][j0] + tj * (rows[i0][j1] - rows[i0][j0])
    high = rows[i1][j0] + tj * (rows[i1][j1] - rows[i1][j0])
    return low + ti * (high - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()
    old, new = parse(args.old), parse(args.new)
    if not old or not new:
        sys.exit("no tables read")
    missing = sorted(set(old) ^ set(new))
    worst = {}
    for key, (axes, rows) in old.items():
        if key not in new:
            continue
        naxes, nrows = new[key]
        first = axes[0] if axes else [0.0]
        second = axes[1] if len(axes) > 1 and len(rows) > 1 else [0.0]
        for i, x in enumerate(first):
            for j, y in enumerate(second):
                value = rows[0][i] if len(rows) == 1 else rows[i][j]
                delta = lookup(naxes, nrows, x, y) - value
                kind = key[4] or key[2]
                if kind not in worst or abs(delta) > abs(worst[kind][0]):
                    worst[kind] = (delta, key, x, y)
    print(f"{len(old)} tables in {args.old}, {len(new)} in {args.new}, {len(missing)} in one only")
    for kind, (delta, key, x, y) in sorted(worst.items()):
        print(f"{kind:16s} largest change {delta:+.3f} at {key[0]} from {key[1] or '-'} ({key[2] or '-'}), "
              f"index {x:g}, {y:g}")
    if missing:
        print("in one only: " + ", ".join("/".join(k[:3]) for k in missing[:10]))
        sys.exit(1)


if __name__ == "__main__":
    main()

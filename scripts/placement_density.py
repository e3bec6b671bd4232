#!/usr/bin/env python3
"""Placement density of a DEF in square bins: cell area (no fill, no taps)
over each bin's row area outside the SRAMs. Prints the mean and the densest
bins."""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bin", type=float, default=10.0, help="bin side, um")
    args = parser.parse_args()
    width = {}
    for path in args.lef:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                width[name] = float(words[1])
                name = None
    units = None
    rows = collections.Counter()
    used = collections.Counter()
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (\d+) (\d+) \)")
    with open(args.design) as f:
        for line in f:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]) / units, int(words[4]) / units, int(words[7]), int(words[11]) / units
                for i in range(count):
                    rows[(int((x + i * step) // args.bin), int(y // args.bin))] += step * 0.27
            else:
                match = component.match(line)
                if match and not match.group(2).startswith(("FILLER", "TAPCELL", "fakeram")):
                    if match.group(2) not in width:
                        sys.exit(f"no size for {match.group(2)}")
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    used[(int(x // args.bin), int(y // args.bin))] += width[match.group(2)] * 0.27
            if line.startswith("END COMPONENTS"):
                break
    if not units or not rows:
        sys.exit("no units or rows read")
    density = sorted((used[key] / area, key) for key, area in rows.items() if area > 0.25 * args.bin ** 2)
    mean = sum(used.values()) / sum(rows.values())
    print(f"{args.design}: {len(density)} bins of {args.bin:g} um, mean {100 * mean:.2f}%, "
          f"densest {100 * density[-1][0]:.1f}% at ({density[-1][1][0] * args.bin:g}, {density[-1][1][1] * args.bin:g}) um, "
          f"99th percentile {100 * density[int(0.99 * len(density))][0]:.1f}%")


if __name__ == "__main__":
    main()

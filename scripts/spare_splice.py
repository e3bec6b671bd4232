#!/usr/bin/env python3
"""Put the nets routed in the scratch copy back into the placed layout.

Nets that the scratch copy held as special wiring (the clock nets) keep the
placed layout's wiring. Every net is then held to the start layout: the
report lists the nets whose wiring changed, and a changed clock net fails.
"""
import argparse
import sys


def nets(path):
    """Header lines up to NETS, the net entries by name in order, and the rest."""
    lines = open(path).read().split("\n")
    start = next(i for i, l in enumerate(lines) if l.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries, order, current = {}, [], []
    for line in lines[start + 1:end]:
        if line.strip().startswith("- ") and current:
            name = current[0].split()[1]
            entries[name] = current
            order.append(name)
            current = []
        current.append(line)
    if current:
        name = current[0].split()[1]
        entries[name] = current
        order.append(name)
    declared = int(lines[start].split()[1])
    if declared != len(order):
        sys.exit(f"{path}: {len(order)} nets read, {declared} declared")
    return lines[:start], entries, order, lines[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True, help="the scratch copy after routing")
    parser.add_argument("--start", required=True, help="the layout before the spares")
    parser.add_argument("--report", required=True)
    parser.add_argument("--touched", help="file naming the only nets that may change, clock nets included")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    head, placed, order, tail = nets(args.placed)
    _, routed, _, _ = nets(args.routed)
    _, start, _, _ = nets(args.start)
    merged, changed, clocks, unrouted = [], [], [], []
    for name in order:
        entry = routed.get(name, placed[name])
        text = "\n".join(entry)
        if "+ ROUTED" not in text and ("+ ROUTED" in "\n".join(start.get(name, [])) or name not in start):
            unrouted.append(name)
        if name in start and "\n".join(start[name]) != text:
            changed.append(name)
            if "+ USE CLOCK" in text:
                clocks.append(name)
        merged += entry
    new = [name for name in order if name not in start]
    outside = []
    if args.touched:
        touched = {line.split()[0] for line in open(args.touched) if line.strip() and not line.startswith("#")}
        outside = [name for name in changed + new if name not in touched]
    gone = [name for name in start if name not in placed]
    with open(args.output, "w") as f:
        f.write("\n".join(head + [f"NETS {len(order)} ;"] + merged + tail))
    lines = [f"new nets routed        {len(new)}",
             f"old nets rerouted      {len(changed)}",
             f"old clock nets changed {len(clocks)}",
             f"old nets gone          {len(gone)}",
             f"nets left unrouted     {len(unrouted)}",
             f"outside the list      {len(outside)}",
             "rerouted: " + " ".join(changed)]
    with open(args.report, "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))
    if (clocks and not args.touched) or gone or unrouted or outside:
        print(f"FAIL  clock nets changed: {' '.join(clocks)}; nets gone: {' '.join(gone)}; "
              f"unrouted: {' '.join(unrouted[:20])}; outside the list: {' '.join(outside[:20])}")
        sys.exit(1)


if __name__ == "__main__":
    main()

"""Hold the link reset pins' clk_ctl windows to those that the interface states.

Usage: python3 scripts/reset_windows.py --interface doc/interface.rst REPORT_DIR

REPORT_DIR holds ss.txt, tt.txt and ff.txt from scripts/reset_windows.tcl. A
window is the span of pin times, around a clk_ctl edge at the pins, in which
that edge may or may not take the pin edge. Every measured window must lie
inside the stated one, every stated one must be narrower than a clk_ctl
period, so that the ambiguity stays at one edge, and the clear on clk_hrx must
come after the last clk_ctl sample that a read can return by the given margin.
"""
import argparse
import os
import re
import sys

PINS = ["rst_core_n", "rst_hrx_n", "rst_htx_n", "rst_nand_n"]
CORNERS = ["ss", "tt", "ff"]
ROW = re.compile(r"^(SS|TT|FF) (rst_\w+_n) +fall +(-?[\d.]+) +(-?[\d.]+) rise +(-?[\d.]+) +(-?[\d.]+) "
                 r"margin +(-?[\d.]+) delays .*$")
STATED = re.compile(r"^(rst_\w+_n) +(-?\d+) to (-?\d+) +(-?\d+) to (-?\d+) *$")

parser = argparse.ArgumentParser()
parser.add_argument("--interface", required=True)
parser.add_argument("--period", type=float, default=1428.0)
parser.add_argument("--margin", type=float, default=1000.0)
parser.add_argument("reports")
args = parser.parse_args()

failures = []
measured = {pin: {"fall": [None, None], "rise": [None, None], "margin": None} for pin in PINS}
for corner in CORNERS:
    path = os.path.join(args.reports, corner + ".txt")
    if not os.path.isfile(path):
        failures.append("missing %s" % path)
        continue
    seen = set()
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        match = ROW.match(line)
        if not match or match.group(1).lower() != corner or match.group(2) not in PINS:
            failures.append("%s: line %d cannot be parsed: %s" % (path, number, line))
            continue
        pin = match.group(2)
        seen.add(pin)
        values = [float(value) for value in match.groups()[2:]]
        for kind, early, late in (("fall", values[0], values[1]), ("rise", values[2], values[3])):
            window = measured[pin][kind]
            window[0] = early if window[0] is None else min(window[0], early)
            window[1] = late if window[1] is None else max(window[1], late)
        margin = measured[pin]["margin"]
        measured[pin]["margin"] = values[4] if margin is None else min(margin, values[4])
    for pin in PINS:
        if pin not in seen:
            failures.append("%s: no row for %s" % (path, pin))

stated = {}
for line in open(args.interface):
    match = STATED.match(line.rstrip("\n"))
    if match and match.group(1) in PINS:
        values = [float(value) for value in match.groups()[1:]]
        stated[match.group(1)] = {"fall": values[0:2], "rise": values[2:4]}

print("Link reset pins against clk_ctl, ps from a clk_ctl edge at the pins, over SS, TT and FF")
print("%-11s %-6s %18s %18s %10s" % ("pin", "edge", "measured", "stated", "margin"))
for pin in PINS:
    if pin not in stated:
        failures.append("the interface states no window for %s" % pin)
        continue
    for kind in ("fall", "rise"):
        window = measured[pin][kind]
        bounds = stated[pin][kind]
        if window[0] is None:
            continue
        print("%-11s %-6s %8.1f to %7.1f %8.0f to %7.0f %10s" % (pin, kind, window[0], window[1], bounds[0], bounds[1],
              "%.1f" % measured[pin]["margin"] if kind == "fall" else ""))
        if window[0] < bounds[0] or window[1] > bounds[1]:
            failures.append("%s %s window %.1f to %.1f ps lies outside the stated %.0f to %.0f ps"
                            % (pin, kind, window[0], window[1], bounds[0], bounds[1]))
        if bounds[1] - bounds[0] >= args.period:
            failures.append("%s %s window stated %.0f ps wide, not under one clk_ctl period"
                            % (pin, kind, bounds[1] - bounds[0]))
    if measured[pin]["margin"] is not None and measured[pin]["margin"] < args.margin:
        failures.append("%s clear margin %.1f ps under %.0f ps" % (pin, measured[pin]["margin"], args.margin))

for failure in failures:
    print("FAIL  " + failure)
if failures:
    print("RESET WINDOWS FAIL: %d findings" % len(failures))
    sys.exit(1)
print("RESET WINDOWS PASS")

#!/usr/bin/env python3
"""Hold the slack between clk_core and clk_ctl, both ways and at every corner, to the bars that a document states."""
import argparse
import os
import re
import sys

CORNERS = ["ss", "tt", "ff"]
PAIR = re.compile(r"^(SS|TT|FF) +(clk_core|clk_ctl) +to +(clk_core|clk_ctl) +setup +(-?[\d.]+) ps, hold +(-?[\d.]+) ps$")
BOUND = re.compile(r"^(SS|TT|FF) +clk_nand +to +clk_core +bound slack +(-?[\d.]+) ps$")
STATED = re.compile(r"^(clk_core|clk_ctl) to (clk_core|clk_ctl) +(setup|hold) +(\d+(?:\.\d+)?) ps\b")
PATHS = [
    ("clk_ctl", "clk_core", "setup"),
    ("clk_core", "clk_ctl", "hold"),
    ("clk_ctl", "clk_core", "hold"),
    ("clk_core", "clk_ctl", "setup"),
]


def read_bars(path, failures):
    bars = {}
    with open(path) as document:
        for line in document:
            match = STATED.match(line)
            if not match:
                continue
            path_check = (match.group(1), match.group(2), match.group(3))
            if path_check in bars:
                failures.append("%s states the %s bar from %s to %s twice" % (path, path_check[2], *path_check[:2]))
            bars[path_check] = float(match.group(4))
    for launch, capture, check in PATHS:
        if (launch, capture, check) not in bars:
            failures.append("%s states no %s bar from %s to %s" % (path, check, launch, capture))
    return bars


def read_corner(path, corner, failures):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        pair = PAIR.match(line)
        if pair and pair.group(1).lower() == corner and pair.group(2) != pair.group(3):
            slacks[(pair.group(2), pair.group(3), "setup")] = float(pair.group(4))
            slacks[(pair.group(2), pair.group(3), "hold")] = float(pair.group(5))
        elif not (BOUND.match(line) and line[:2].lower() == corner):
            failures.append("%s: line %d cannot be parsed: %s" % (path, number, line))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--window", required=True, help="document that states the bar of each path and check")
    parser.add_argument("--constraints", help="functional constraints that every session must have read")
    parser.add_argument("reports", help="folder of the clock-pair report and log of each corner")
    args = parser.parse_args()

    failures = []
    bars = read_bars(args.window, failures)
    rows = []
    for corner in CORNERS:
        report = os.path.join(args.reports, corner + ".txt")
        if not os.path.isfile(report):
            failures.append("missing %s" % report)
            continue
        if args.constraints:
            log = os.path.join(args.reports, corner + ".log")
            read = re.findall(r"^constraints (\S+)$", open(log).read(), re.M) if os.path.isfile(log) else []
            if read != [args.constraints]:
                failures.append("the %s session read %s, not %s" % (corner.upper(), " ".join(read) or "no constraints",
                                                                   args.constraints))
        slacks = read_corner(report, corner, failures)
        for path_check in PATHS:
            if path_check not in slacks:
                failures.append("%s: no %s slack from %s to %s" % (report, path_check[2], *path_check[:2]))
            elif path_check in bars:
                rows.append((corner, path_check, slacks[path_check]))

    print("Slack between clk_core and clk_ctl against the bars of %s" % args.window)
    missed = 0
    for corner, (launch, capture, check), slack in rows:
        bar = bars[(launch, capture, check)]
        missed += slack < bar
        print("%s  %s %-8s to %-8s %-5s slack %7.1f ps, bar %g ps"
              % ("PASS" if slack >= bar else "FAIL", corner.upper(), launch, capture, check, slack, bar))

    for failure in failures:
        print("FAIL  " + failure)
    if failures or missed:
        print("CLOCK PAIR WINDOW FAIL: %d of %d rows under the bar, %d other findings" % (missed, len(rows), len(failures)))
        return 1
    print("CLOCK PAIR WINDOW PASS: %d rows" % len(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())

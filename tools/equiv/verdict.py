#!/usr/bin/env python3
"""Judge a run of the equivalence checker by its exit status and JSON report."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("status", type=int)
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    args = parser.parse_args()

    try:
        with open(args.report) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        print(f"no report: {error}")
        return 1

    verdict = report.get("verdict", "")
    comparison = report.get("comparison") or {}
    resources = report.get("resources") or {}
    print(f"verdict     {verdict} (exit {args.status})")
    print(f"wall time   {resources.get('wall_s', 0):.0f} s, peak {resources.get('peak_rss_mb', 0)} MB")
    for assumption in report.get("assumes", []):
        print(f"assumed     {assumption}")

    # Only exit 0 proves the netlist. Exit 2 (no answer) is a failure too, even
    # where the netlist is known to be wrong, because a fault must show as a difference.
    if args.expect == "equivalent":
        if args.status == 0 and verdict == "EQUIVALENT":
            return 0
        print(f"not proved: {report.get('why') or verdict}")
        return 1

    differences = comparison.get("differences") or []
    if args.status == 1 and verdict == "NOT-EQUIVALENT" and differences:
        for difference in differences:
            print(f"difference  {difference.get('golden')} after {difference.get('frames')} frames")
        return 0
    print(f"the faulty netlist was not refuted: {report.get('why') or verdict}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

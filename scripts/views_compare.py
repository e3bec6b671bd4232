import argparse
import re
import sys

CHECK_TOLERANCE = 1.0     # ps, setup and hold checks of the model's inputs
OUTPUT_TOLERANCE = 20.0   # ps, clock-to-output arcs, which carry no derate
LATENCY_TOLERANCE = 1.0   # ps, clock tree paths
PAIR_SKEW_LIMIT = 60.0    # ps, clk_core and clk_ctl sinks together

parser = argparse.ArgumentParser(description="Port timing through the timing views against the block's own.")
parser.add_argument("--reports", required=True, help="folder of the views sessions' reports")
parser.add_argument("--load", required=True, help="folder of the load test")
parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()


def read_ports(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 7:
                slacks[words[0]] = (words[1], float(words[4]), float(words[6]))
    return slacks


# Earliest and latest rising latency of each clock in report_clock_latency's
# text. With -include_internal_latency the macro's own tree is in it.
def read_latency(path):
    latency = {}
    clock = None
    rising = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"Clock (\S+)", line)
            if match:
                clock = match.group(1)
                rising = False
            elif line.strip() == "rise -> rise":
                rising = True
            elif line.strip().startswith("fall"):
                rising = False
            else:
                match = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", line)
                if match and clock and rising and clock not in latency:
                    latency[clock] = (float(match.group(1)), float(match.group(2)))
    return latency


lines = []
failures = 0


def judge(passed, text):
    global failures
    if not passed:
        failures += 1
    lines.append(f"{'PASS' if passed else 'FAIL'}  {text}")


for corner in args.corners:
    name = corner.upper()
    try:
        block = read_ports(f"{args.reports}/views-ports-{corner}.txt")
        model = read_ports(f"{args.load}/load-ports-{corner}.txt")
        derated = read_ports(f"{args.load}/load-ports-derated-{corner}.txt")
        block_latency = read_latency(f"{args.reports}/views-latency-{corner}.txt")
        model_latency = read_latency(f"{args.load}/load-latency-{corner}.txt")
    except OSError as error:
        judge(False, f"{name}: {error}")
        continue

    lines.append(f"{name}  interface   setup block  model   diff   hold block  model   diff  (ps)")
    for interface, (direction, block_setup, block_hold) in block.items():
        if interface not in model:
            judge(False, f"{name} {interface}: not timed through the model")
            continue
        _, model_setup, model_hold = model[interface]
        setup_diff = model_setup - block_setup
        hold_diff = model_hold - block_hold
        lines.append(f"{name}  {interface:<10} {block_setup:11.1f} {model_setup:6.1f} {setup_diff:6.1f} "
                     f"{block_hold:10.1f} {model_hold:6.1f} {hold_diff:6.1f}")
        tolerance = CHECK_TOLERANCE if direction == "in" else OUTPUT_TOLERANCE
        judge(model_setup >= 0 and model_hold >= 0, f"{name} {interface}: budget met through the model")
        judge(abs(setup_diff) <= tolerance and abs(hold_diff) <= tolerance,
              f"{name} {interface}: model within {tolerance:.0f} ps of the block")
        if interface not in derated:
            judge(False, f"{name} {interface}: not timed through the derated model")
            continue
        _, derated_setup, derated_hold = derated[interface]
        lines.append(f"{name}  {interface:<10} derated model {derated_setup - block_setup:+.1f} setup, "
                     f"{derated_hold - block_hold:+.1f} hold against the block")
        judge(derated_setup <= block_setup + CHECK_TOLERANCE and derated_hold <= block_hold + CHECK_TOLERANCE,
              f"{name} {interface}: derated model no more optimistic than the block")

    for clock, (block_low, block_high) in block_latency.items():
        if clock not in model_latency:
            judge(False, f"{name} {clock}: no latency through the model")
            continue
        model_low, model_high = model_latency[clock]
        lines.append(f"{name}  {clock:<10} latency block {block_low:.1f} to {block_high:.1f}, "
                     f"model {model_low:.1f} to {model_high:.1f}")
        judge(abs(model_low - block_low) <= LATENCY_TOLERANCE and abs(model_high - block_high) <= LATENCY_TOLERANCE,
              f"{name} {clock}: latency within {LATENCY_TOLERANCE:.0f} ps of the block")

    if "clk_core" in model_latency and "clk_ctl" in model_latency:
        low = min(model_latency["clk_core"][0], model_latency["clk_ctl"][0])
        high = max(model_latency["clk_core"][1], model_latency["clk_ctl"][1])
        judge(high - low <= PAIR_SKEW_LIMIT,
              f"{name} clk_core and clk_ctl: {high - low:.1f} ps from earliest to latest sink through the model, "
              f"limit {PAIR_SKEW_LIMIT:.0f}")
    else:
        judge(False, f"{name} clk_core and clk_ctl: no latency through the model")
    lines.append("")

lines.append(f"{failures} failed")
with open(args.output, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)

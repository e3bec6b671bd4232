#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan rules."""
import argparse
import collections
import os
import re
import sys

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEF_FILES = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]
TOP_LAYER = 7
CHANNEL_ROWS_UM = 14.0
REPEATERS = ("BUF", "INV", "HB")
DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, rule, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {rule:<14} {detail}")
        if not passed:
            self.failures += 1

    def note(self, rule, detail):
        print(f"NOTE  {rule:<14} {detail}")


# SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as tcl:
        for line in tcl:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                value = match.group(2).strip("{}")
                settings[match.group(1)] = value
    return settings


def number(settings, name):
    return float(settings[name])


# LIBRARY
def read_masters():
    masters = {}
    for name in LEF_FILES:
        master = None
        with open(os.path.join(LEF_DIR, name)) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                    masters[master] = {"class": "", "size": (0.0, 0.0)}
                elif master and words[:1] == ["CLASS"]:
                    masters[master]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[:1] == ["SIZE"]:
                    masters[master]["size"] = (float(words[1]), float(words[3]))
    return masters


# DEF
def statements(text, section):
    start = re.search(rf"^{section}\s+\d+\s*;", text, re.M)
    if not start:
        return []
    end = text.index(f"END {section}", start.end())
    body = text[start.end():end]
    return [" ".join(item.split()) for item in body.split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["units"]
    die = [float(v) / scale for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (float(v) for v in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    design["rows"] = rows

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
        location = (float(place.group(1)) / scale, float(place.group(2)) / scale, place.group(3)) if place else None
        components[words[1]] = {"master": words[2], "place": location}
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "place": (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None,
        }
    design["pins"] = pins

    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        nets[name + "/layers"] = re.findall(r"(?:ROUTED|NEW) (M\d+)", item)
    design["nets"] = nets
    design["special_layers"] = re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text[text.find("SPECIALNETS"):text.find("END SPECIALNETS")]) if "SPECIALNETS" in text else []
    return design


def box(component, masters):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design):
    rows = design["rows"]
    height = 0.27
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + height)


# RULES
def utilization_of(design, masters):
    core = core_box(design)
    area = 0.0
    for component in design["components"].values():
        width, height = masters.get(component["master"], {"size": (0.0, 0.0)})["size"]
        area += width * height
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


# A grade whose outline binds, not a starting utilization, sets no target:
# the check then reports utilization without a bound.
def check_utilization(report, design, masters, settings, label, placed=None):
    utilization = utilization_of(design, masters)
    if not settings.get("target_utilization"):
        detail = f"{100 * utilization:.2f}% of the core on the {label}"
        if placed is not None:
            detail += f", {100 * utilization_of(placed, masters):.2f}% placed"
        report.note("utilization", detail + " (no target)")
        return
    target = number(settings, "target_utilization")
    report.check(abs(utilization - target) <= 0.01, "utilization",
                 f"{100 * utilization:.2f}% of the core on the {label} (target {100 * target:.0f}% +/- 1)")


def check_outline(report, design, settings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    frozen = (number(settings, "die_width"), number(settings, "die_height"))
    report.check(abs(width - frozen[0]) < 0.0005 and abs(height - frozen[1]) < 0.0005, "outline",
                 f"die {width:.3f} x {height:.3f} um (frozen {frozen[0]:.3f} x {frozen[1]:.3f})")
    margin = number(settings, "core_margin")
    core = core_box(design)
    expected = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    report.check(all(abs(a - b) < 0.0005 for a, b in zip(core, expected)), "core",
                 f"rows span {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {margin} um inside the die")


def check_macros(report, design, masters, settings):
    halo = number(settings, "macro_halo")
    core = core_box(design)
    macros = sorted(((name, c) for name, c in design["components"].items()
                     if masters.get(c["master"], {}).get("class") == "BLOCK"), key=lambda item: item[1]["place"][0])
    pairs = int(settings["west_slots"]) + int(settings["port_slots"])
    report.check(len(macros) == 2 * pairs, "macros", f"{len(macros)} SRAMs in {pairs} pairs")

    keepouts = [(box(c, masters), name) for name, c in macros]
    bad_rows = [row for row in design["rows"] for keep, _ in keepouts
                if overlaps((row[0], row[1], row[2], row[1] + 0.27), (keep[0] - halo, keep[1] - halo, keep[2] + halo, keep[3] + halo))]
    report.check(not bad_rows, "halo", f"no row within {halo} um of a macro ({len(bad_rows)} found)")
    intruders = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"], {})
        if master.get("class") == "BLOCK" or not component["place"]:
            continue
        cell = box(component, masters)
        if any(overlaps(cell, (k[0] - halo + 0.001, k[1] - halo + 0.001, k[2] + halo - 0.001, k[3] + halo - 0.001)) for k, _ in keepouts):
            intruders += 1
    report.check(intruders == 0, "keep-out", f"{intruders} cells inside a macro keep-out")

    wrong = []
    narrow = []
    for index in range(0, len(macros) - 1, 2):
        (west_name, west), (east_name, east) = macros[index], macros[index + 1]
        if west["place"][2] != DEF_ORIENT["R180"] or east["place"][2] != DEF_ORIENT["MX"]:
            wrong.append(f"{west_name}={west['place'][2]} {east_name}={east['place'][2]}")
        channel = box(east, masters)[0] - box(west, masters)[2]
        if channel - 2 * halo < CHANNEL_ROWS_UM:
            narrow.append(f"{channel:.1f}")
    report.check(not wrong, "orientation", "west SRAM R180 (S), east SRAM MX (FS) in every pair" + ("; " + ", ".join(wrong) if wrong else ""))
    tapped = tap_reach(design, masters) <= number(settings, "tap_reach")
    report.check(not narrow or tapped, "channel",
                 f"rows at least {CHANNEL_ROWS_UM} um wide between each pair, or tapped within reach"
                 + (f"; channels {' '.join(narrow)} um" if narrow else ""))

    gap = number(settings, "sram_north_gap")
    tops = [core[3] - box(c, masters)[3] for _, c in macros]
    report.check(all(abs(top - gap) <= 1.0 for top in tops), "north gap",
                 f"SRAM tops {min(tops):.2f} to {max(tops):.2f} um below the core's north edge (setting {gap})")
    return macros


def tap_reach(design, masters):
    """The farthest any row site lies from a tap in its own row."""
    taps = collections.defaultdict(list)
    for component in design["components"].values():
        if masters.get(component["master"], {}).get("class") == "CORE WELLTAP" and component["place"]:
            taps[round(component["place"][1], 3)].append(component["place"][0])
    worst = 0.0
    for x_low, y, x_high in design["rows"]:
        places = sorted(x for x in taps[round(y, 3)] if x_low - 0.001 <= x <= x_high)
        if not places:
            worst = max(worst, x_high - x_low)
            continue
        gaps = [places[0] - x_low, x_high - places[-1]] + [(b - a) / 2 for a, b in zip(places, places[1:])]
        worst = max(worst, max(gaps))
    return worst


def check_taps(report, design, masters, settings):
    reach = number(settings, "tap_reach")
    worst = tap_reach(design, masters)
    report.check(worst <= reach, "taps", f"every row site within {worst:.1f} um of a tap in its row (limit {reach})")


def edge_of(design, name):
    x, y = design["pins"][name]["place"]
    die = design["die"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design, settings, macros, masters):
    rules = [
        ("west", r"^(clk_core|clk_ctl|rst_core_n|rst_ctl_n|s_axi_.*)$"),
        ("south", r"^(hrx_.*|clk_hrx|rst_hrx_n|htx_.*|clk_htx|rst_htx_n)$"),
        ("north", r"^(dp[0-7]_.*|clk_nand|rst_nand_n)$"),
        ("east", r"^(scan_en|scan_in.*|scan_out.*)$"),
    ]
    misplaced = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        wanted = next((edge for edge, pattern in rules if re.match(pattern, name.replace("\\", ""))), None)
        if pin["place"] is None or wanted is None or edge_of(design, name) != wanted:
            misplaced.append(name)
    report.check(not misplaced, "pin sides", f"{len(misplaced)} pins off their edge" + (": " + " ".join(misplaced[:8]) if misplaced else ""))

    def xs(pattern):
        return [p["place"][0] for n, p in design["pins"].items() if p["place"] and re.match(pattern, n.replace("\\", ""))]

    core = core_box(design)
    host = xs(r"^(hrx_|htx_|clk_h|rst_h)")
    third = core[0] + (core[2] - core[0]) / 3
    report.check(bool(host) and max(host) <= third + 1.0 and max(xs(r"^(hrx_|clk_hrx|rst_hrx)")) < min(xs(r"^(htx_|clk_htx|rst_htx)")),
                 "host pins", f"host pins west of x = {third:.1f} um, receive group west of transmit group")

    spans = [(min(xs(rf"^dp{n}_")), max(xs(rf"^dp{n}_"))) if xs(rf"^dp{n}_") else (0.0, 0.0) for n in range(8)]
    ordered = all(spans[n][1] < spans[n + 1][0] for n in range(7))
    report.check(ordered, "port order", "dp0_* to dp7_* west to east, without overlap")
    nand = xs(r"^(clk_nand|rst_nand_n)$")
    report.check(len(nand) == 2 and all(spans[3][1] < x < spans[4][0] for x in nand), "clk_nand",
                 "clk_nand and rst_nand_n between dp3_* and dp4_*")

    port_pairs = macros[2 * int(settings["west_slots"]):]
    under = 0
    for n in range(min(8, len(port_pairs) // 2)):
        left = box(port_pairs[2 * n][1], masters)[0]
        right = box(port_pairs[2 * n + 1][1], masters)[2]
        if left < spans[n][1] and spans[n][0] < right:
            under += 1
    report.check(under == 8, "port slots", f"{under} of 8 port SRAM pairs under their die port's pins")


def check_layers(report, design, settings):
    def top(value):
        return max(int(layer[1:]) for layer in re.findall(r"M\d+", value))

    layers = [top(settings["signal_layers"]), top(settings["clock_layers"])]
    used = [int(p["layer"][1:]) for p in design["pins"].values() if p["layer"] and p["layer"].startswith("M")]
    used += [int(layer[1:]) for layer in design["special_layers"]]
    used += [int(layer[1:]) for name, value in design["nets"].items() if name.endswith("/layers") for layer in value]
    highest = max(layers + used)
    report.check(highest <= TOP_LAYER, "layers", f"routing settings and layout stay on M1 to M{TOP_LAYER} (highest M{highest})")


def clock_domain(net, design, drivers, seen=0):
    for owner, pin in design["nets"].get(net, []):
        if owner == "PIN" and pin.startswith("clk_"):
            return pin
    if seen > 20:
        return None
    driver = drivers.get(net)
    if not driver:
        return None
    owner, pin = driver
    master = design["components"][owner]["master"]
    source = "CLK" if master.startswith("ICG") else "A"
    for other, pins in design["pins_of"].get(owner, {}).items():
        if other == source:
            return clock_domain(pins, design, drivers, seen + 1)
    return None


def check_chains(report, design, settings):
    components = design["components"]
    pins_of = collections.defaultdict(dict)
    drivers = {}
    loads = collections.defaultdict(list)
    for net, members in design["nets"].items():
        if net.endswith("/layers"):
            continue
        for owner, pin in members:
            if owner == "PIN":
                continue
            pins_of[owner][pin] = net
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                drivers[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))
    design["pins_of"] = pins_of
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    chains = int(settings["scan_chains"])

    def first_stage(flop, domain):
        source = drivers.get(pins_of[flop].get("D"))
        if not source or not components[source[0]]["master"].startswith(("SDF", "DFF")):
            return False
        return clock_domain(pins_of[source[0]].get("CLK"), design, drivers) != domain

    def scan_bound(net, chain, depth=0):
        """Whether a net leads on to the chain: a scan input, a lockup latch or the chain's port."""
        if ("PIN", f"scan_out[{chain}]") in design["nets"].get(net, []):
            return True
        for owner, pin in loads.get(net, []):
            master = components[owner]["master"]
            if (pin == "SI" and owner in scan_flops) or (pin == "D" and master.startswith("DLL")):
                return True
            if pin == "A" and master.startswith(REPEATERS) and depth < 64 and scan_bound(pins_of[owner].get("Y"), chain, depth + 1):
                return True
        return False

    lengths = []
    problems = []
    visited = set()
    for chain in range(chains):
        net = next((n for n, m in design["nets"].items() if ("PIN", f"scan_in[{chain}]") in m), None)
        if net is None:
            problems.append(f"scan_in[{chain}] drives no chain")
        count, last, domain_before, latched, finished = 0, None, None, False, False
        for _ in range(len(components) + 1):
            if net is None:
                break
            if ("PIN", f"scan_out[{chain}]") in design["nets"][net]:
                finished = True
                break
            followers = [(o, p) for o, p in loads.get(net, [])
                         if (p == "SI" and o in scan_flops)
                         or (p == "D" and components[o]["master"].startswith("DLL"))
                         or (p == "A" and components[o]["master"].startswith(REPEATERS) and scan_bound(pins_of[o].get("Y"), chain))]
            if len(followers) != 1:
                problems.append(f"chain {chain} {'branches' if followers else 'stops'} after {count} flops")
                break
            owner, pin = followers[0]
            master = components[owner]["master"]
            if pin == "SI":
                domain = clock_domain(pins_of[owner].get("CLK"), design, drivers)
                if domain_before and domain != domain_before and not latched:
                    problems.append(f"chain {chain} passes from {domain_before} to {domain} without a lockup latch at {owner}")
                domain_before, latched, last = domain, False, owner
                visited.add(owner)
                count += 1
                net = pins_of[owner].get("QN")
            elif master.startswith("DLL"):
                if clock_domain(pins_of[owner].get("CLK"), design, drivers) != domain_before:
                    problems.append(f"chain {chain}: lockup latch {owner} is not on the launching clock")
                if last and first_stage(last, domain_before):
                    problems.append(f"chain {chain}: {last} is a synchronizer's first stage ahead of a lockup latch")
                latched = True
                net = pins_of[owner].get("Q")
            else:
                net = pins_of[owner].get("Y")
        if not finished:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        elif last and first_stage(last, domain_before):
            problems.append(f"chain {chain} ends on a synchronizer's first stage, {last}")
        lengths.append(count)

    unstitched = len(scan_flops - visited)
    report.check(len(lengths) == chains and min(lengths) > 0 and unstitched == 0 and not problems, "chains",
                 f"{chains} chains of {min(lengths)} to {max(lengths)} flops, {unstitched} scan flops off every chain")
    for problem in problems[:10]:
        print(f"      {problem}")
    report.check(max(lengths) - min(lengths) <= max(2, max(lengths) // 100), "chain balance",
                 f"chain lengths differ by {max(lengths) - min(lengths)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", help="floorplan DEF, for utilization (else the placed DEF)")
    parser.add_argument("--settings", action="append",
                        help="Tcl settings, later files over earlier ones (default flow/nbr/config.tcl)")
    args = parser.parse_args()

    settings = {}
    for path in args.settings or ["flow/nbr/config.tcl"]:
        settings.update(read_settings(path))
    masters = read_masters()
    design = read_def(args.placed)
    report = Report()

    if args.floorplan:
        check_utilization(report, read_def(args.floorplan), masters, settings, "floorplan", design)
    else:
        check_utilization(report, design, masters, settings, "placed design")
    check_outline(report, design, settings)
    macros = check_macros(report, design, masters, settings)
    check_taps(report, design, masters, settings)
    check_pins(report, design, settings, macros, masters)
    check_layers(report, design, settings)
    check_chains(report, design, settings)

    print(f"{report.failures} rules failed" if report.failures else "all floorplan and scan rules met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

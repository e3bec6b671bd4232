#!/usr/bin/env python3
"""A scratch DEF in which the held nets are special wiring.

The router keeps special wiring as it stands, so in this scratch copy it
routes the new nets round the held ones and never moves them. Each wire,
patch and via of a held net becomes special wiring with its width and end
extensions written out. By default the clock nets are held and the signal
nets stay with the router, which may move a few of them to reach the new
pins. Holding every net left some spare pins without access, and widening
the clock wires by a track moved tens of thousands of neighbours, so both
are options only.
"""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def layer_facts(tech_lef):
    width, pitch = {}, {}
    layer = None
    with open(tech_lef) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[0] == "WIDTH" and layer not in width:
                width[layer] = float(words[1])
            elif layer and words[0] == "PITCH" and layer not in pitch:
                pitch[layer] = float(words[1])
    return width, pitch


def read_rules(lines, units):
    rules = {}
    current = None
    for line in lines:
        words = line.split()
        if words[:1] == ["-"]:
            current = words[1]
            rules[current] = {}
        elif current and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules[current][words[2]] = round(float(words[words.index("WIDTH") + 1]))
    return rules


class Converter:
    def __init__(self, width, pitch, units, rules):
        self.width = {k: round(v * units) for k, v in width.items()}
        self.pitch = {k: round(v * units) for k, v in pitch.items()}
        self.rules = rules
        self.boxes = []

    def convert(self, header, wiring, clock, rule):
        """Special wiring statements for one net's regular wiring text."""
        out = []
        self.boxes = []
        tokens = re.findall(r"\(\s*[^()]*\)|\S+", wiring)
        i = 0
        segment = None
        while i < len(tokens):
            token = tokens[i]
            if token in ("+", "ROUTED", "FIXED", "COVER", "NEW"):
                if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                    segment = {"layer": tokens[i + 1], "taper": False, "points": [], "last": None}
                    i += 2
                    continue
                i += 1
                continue
            if segment is None:
                raise SystemExit(f"{header}: wiring before a layer: {token}")
            if token in ("TAPER",):
                segment["taper"] = True
            elif token == "TAPERRULE":
                segment["taper"] = True
                i += 1
            elif token == "STYLE":
                i += 1
            elif token == "RECT":
                box = [int(v) for v in tokens[i + 1].strip("()").split()]
                x, y = segment["last"]
                out.append(self.rect(segment["layer"], x + box[0], y + box[1], x + box[2], y + box[3], clock))
                i += 1
            elif token.startswith("("):
                values = token.strip("()").split()
                last = segment["last"]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                segment["points"].append((x, y, ext))
                segment["last"] = (x, y)
                if len(segment["points"]) == 2:
                    out.append(self.wire(segment, clock, rule))
                    segment["points"] = [segment["points"][1]]
            elif token == ";":
                break
            elif token == "VIRTUAL" or token == "MASK":
                raise SystemExit(f"{header}: {token} not handled")
            else:
                x, y = segment["last"]
                out.append(f"NEW {segment['layer']} {self.width[segment['layer']]} ( {x} {y} ) {token}")
                self.boxes.append((segment["layer"], x - 40, y - 40, x + 40, y + 40))
            i += 1
        return out

    def wire(self, segment, clock, rule):
        layer = segment["layer"]
        width = self.width[layer]
        if rule and not segment["taper"] and layer in self.rules.get(rule, {}):
            width = self.rules[rule][layer]
        (x1, y1, e1), (x2, y2, e2) = segment["points"]
        width += width % 2
        half = width // 2
        margin = self.pitch.get(layer, 0) if clock else 0
        e1 = (half if e1 is None else e1) + margin
        e2 = (half if e2 is None else e2) + margin
        if x1 == x2:
            low, high = (y1, e1), (y2, e2)
            if y1 > y2:
                low, high = high, low
            self.boxes.append((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
        else:
            low, high = (x1, e1), (x2, e2)
            if x1 > x2:
                low, high = high, low
            self.boxes.append((layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
        return f"NEW {layer} {width + 2 * margin} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )"

    def rect(self, layer, x1, y1, x2, y2, clock):
        margin = self.pitch.get(layer, 0) if clock else 0
        x1, x2 = min(x1, x2) - margin, max(x1, x2) + margin
        y1, y2 = min(y1, y2) - margin, max(y1, y2) + margin
        # Special wire widths must be even; the patch grows by one unit.
        x2 += (x2 - x1) % 2
        y2 += (y2 - y1) % 2
        self.boxes.append((layer, x1, y1, x2, y2))
        if x2 - x1 >= y2 - y1:
            mid = (y1 + y2) // 2
            return f"NEW {layer} {y2 - y1} ( {x1} {mid} 0 ) ( {x2} {mid} 0 )"
        mid = (x1 + x2) // 2
        return f"NEW {layer} {x2 - x1} ( {mid} {y1} 0 ) ( {mid} {y2} 0 )"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--routed", default="spare_", help="prefix of the nets left to route")
    parser.add_argument("--route-list", help="file naming the nets left to route, one a line, in place of --routed")
    parser.add_argument("--clock-margin-layers", default="",
                        help="layers on which held clock wires are widened by one track each side")
    parser.add_argument("--hold", choices=("all", "clock"), default="clock",
                        help="hold every net but the new ones, or only the clock nets")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    lines = open(args.design).read().split("\n")
    units = next(int(l.split()[3]) for l in lines if l.startswith("UNITS DISTANCE MICRONS"))
    width, pitch = layer_facts(args.tech_lef)
    start = next((i for i, l in enumerate(lines) if l.startswith("NONDEFAULTRULES")), None)
    rules = {}
    if start is not None:
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NONDEFAULTRULES"))
        rules = read_rules(lines[start + 1:end], units)
    margin_layers = set(filter(None, args.clock_margin_layers.split(",")))
    converter = Converter(width, {k: v for k, v in pitch.items() if k in margin_layers}, units, rules)

    nets_at = next(i for i, l in enumerate(lines) if l.startswith("NETS "))
    nets_end = next(i for i in range(nets_at, len(lines)) if lines[i].startswith("END NETS"))
    declared = int(lines[nets_at].split()[1])
    entries, current = [], []
    for line in lines[nets_at + 1:nets_end]:
        if line.strip().startswith("- ") and current:
            entries.append(current)
            current = []
        current.append(line)
    if current:
        entries.append(current)
    if len(entries) != declared:
        sys.exit(f"{len(entries)} nets read, {declared} declared")

    routed = None
    if args.route_list:
        routed = {line.split()[0] for line in open(args.route_list) if line.strip() and not line.startswith("#")}
        if not routed:
            sys.exit(f"{args.route_list}: no nets named")
    kept, held, found = [], [], set()
    for entry in entries:
        text = " ".join(l.strip() for l in entry)
        name = text.split()[1]
        if routed is not None and name in routed:
            found.add(name)
            kept.append("\n".join(entry))
            continue
        if routed is None and name.startswith(args.routed):
            kept.append("\n".join(entry))
            continue
        route_at = text.find("+ ROUTED")
        head = text if route_at < 0 else text[:route_at]
        head = head.rstrip().rstrip(";").rstrip()
        clock = "+ USE CLOCK" in head
        if args.hold == "clock" and not clock:
            kept.append("\n".join(entry))
            continue
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        rule = match.group(1) if match else None
        head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip()
        statements = converter.convert(name, text[route_at:], clock, rule) if route_at >= 0 else []
        if statements:
            statements[0] = "+ ROUTED " + statements[0][4:]
        held.append("    " + head + ("\n      " + "\n      ".join(statements) if statements else "") + " ;")

    if routed is not None and found != routed:
        sys.exit(f"nets to route not in the design: {' '.join(sorted(routed - found))}")

    special_at = next(i for i, l in enumerate(lines) if l.startswith("SPECIALNETS "))
    special_end = next(i for i in range(special_at, len(lines)) if lines[i].startswith("END SPECIALNETS"))
    special_count = int(lines[special_at].split()[1])
    out = lines[:special_at]
    out.append(f"SPECIALNETS {special_count + len(held)} ;")
    out += lines[special_at + 1:special_end]
    out += held
    out += lines[special_end:nets_at]
    out.append(f"NETS {len(kept)} ;")
    out += kept
    out += lines[nets_end:]
    with open(args.output, "w") as f:
        f.write("\n".join(out))
    print(f"{len(held)} nets held as special wiring, {len(kept)} left to the router")

if __name__ == "__main__":
    main()

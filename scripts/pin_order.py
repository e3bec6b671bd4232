import argparse
import re

EDGES = ("north", "east", "south", "west")
ORDER = EDGES + ("inside",)
EDGE_REACH = 1.0  # um

parser = argparse.ArgumentParser(description="Pins of a DEF with their edge, layer and position.")
parser.add_argument("def_file")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

units = 1000
die = None
pins = []
pin = None
in_pins = False

# DEF READING
with open(args.def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "PINS":
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif in_pins:
            if words[0] == "-":
                pin = {"name": words[1], "shapes": [], "places": []}
                pins.append(pin)
            for match in re.finditer(r"\+ LAYER (\S+)", line):
                pin["shapes"].append(match.group(1))
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
            if match:
                pin["places"].append((pin["shapes"][-1] if pin["shapes"] else "", int(match.group(1)), int(match.group(2))))

if die is None:
    raise SystemExit("no DIEAREA in " + args.def_file)

# EDGES
# A pin belongs to the die edge nearest to it. The supply pins are straps over
# the die, placed away from every edge, and are listed as inside.
left, bottom, right, top = die
rows = []
for pin in pins:
    layers = pin["shapes"]
    for index, (layer, x, y) in enumerate(pin["places"]):
        if not layer and layers:
            layer = layers[min(index, len(layers) - 1)]
        distances = {"north": top - y, "east": right - x, "south": y - bottom, "west": x - left}
        edge = min(EDGES, key=lambda name: (distances[name], EDGES.index(name)))
        if distances[edge] > EDGE_REACH * units:
            edge = "inside"
        position = y if edge in ("east", "west") else x
        rows.append((ORDER.index(edge), position, pin["name"], edge, layer, x, y))

rows.sort()
with open(args.output, "w") as out:
    out.write(f"{'pin':<32} {'edge':<6} {'layer':<6} {'position':>10} {'x':>10} {'y':>10}\n")
    for _, position, name, edge, layer, x, y in rows:
        out.write(f"{name:<32} {edge:<6} {layer:<6} {position / units:10.3f} {x / units:10.3f} {y / units:10.3f}\n")
print(f"{len(rows)} pins written to {args.output}")

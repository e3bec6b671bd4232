import argparse
import sys

parser = argparse.ArgumentParser(description="Puts generated tables into a document between their markers.")
parser.add_argument("document")
parser.add_argument("tables", nargs="+")
args = parser.parse_args()

END = ".. end of generated table"

with open(args.document) as handle:
    lines = handle.read().split("\n")

for table in args.tables:
    begins = [f".. generated from {table} by make {target}" for target in ("views-doc", "eco1-views-doc", "spares-views-doc")]
    begin = next((line for line in begins if line in lines), begins[0])
    if begin not in lines:
        sys.exit(f"no line '{begin}' in {args.document}")
    start = lines.index(begin)
    if END not in lines[start:]:
        sys.exit(f"no line '{END}' after '{begin}' in {args.document}")
    stop = lines.index(END, start)
    with open(table) as handle:
        body = [line for line in handle.read().rstrip("\n").split("\n") if not line.startswith(".. Generated")]
    while body and not body[0].strip():
        body.pop(0)
    lines[start + 1:stop] = [""] + body + [""]

with open(args.document, "w") as handle:
    handle.write("\n".join(lines))
print(f"{len(args.tables)} tables written into {args.document}")

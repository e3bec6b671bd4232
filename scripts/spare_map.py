#!/usr/bin/env python3
"""A map of the spare cells: SRAMs, register density and the spares.

Grey: SRAMs. Blue, darker where denser: registers. Red: spare cells, each
cluster's cells as they stand. The picture is written as a plain PNG.
"""
import argparse
import re
import struct
import zlib

SCALE = 3.0           # pixels per um
REGISTER = re.compile(r"^(SDF|DFF|DLL)")


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (\d+) (\d+) \)")
    units = die = None
    srams, registers, spares = [], [], []
    with open(args.design) as f:
        for line in f:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            match = component.match(line)
            if match:
                name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                if master.startswith("fakeram"):
                    srams.append((x, y))
                elif name.startswith("spare_"):
                    spares.append((x, y))
                elif REGISTER.match(master):
                    registers.append((x, y))
            elif line.startswith("END COMPONENTS"):
                break
    if not units or not die or not spares:
        raise SystemExit(f"{args.design}: no units, die or spare cells")
    width, height = int(die[0] / units * SCALE) + 1, int(die[1] / units * SCALE) + 1
    pixels = bytearray([255] * width * height * 3)

    def put(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            i = ((height - 1 - py) * width + px) * 3
            pixels[i:i + 3] = bytes(colour)

    for x, y in srams:
        for px in range(int(x / units * SCALE), int((x / units + 16.72) * SCALE)):
            for py in range(int(y / units * SCALE), int((y / units + 84.0) * SCALE)):
                put(px, py, (190, 190, 190))
    density = {}
    for x, y in registers:
        key = (int(x / units * SCALE), int(y / units * SCALE))
        density[key] = density.get(key, 0) + 1
    for (px, py), count in density.items():
        shade = max(40, 170 - 40 * count)
        put(px, py, (shade, shade, 255))
    for x, y in spares:
        px, py = int(x / units * SCALE), int(y / units * SCALE)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                put(px + dx, py + dy, (220, 0, 0))
    write_png(args.out, width, height, pixels)
    print(f"{len(spares)} spares, {len(registers)} registers, {len(srams)} SRAMs drawn in {args.out}")


if __name__ == "__main__":
    main()

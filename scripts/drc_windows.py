#!/usr/bin/env python3
"""Which 10 um windows of the die the sign-off command's DRC draws covered.

Reads the window GDS files that each given sign-off output folder left in
drc/, finds each window's place on the die's grid (the die cut evenly into
as many columns and rows as 10 um windows need), and prints, per
folder and for all folders together, how many of the grid's windows were
drawn. Each window file holds the shapes of whatever touches its window, so
its place is the one grid cell that holds all its via cuts (see place). It exits 1 when a window file cannot be placed, when two
files of one draw land on the same grid cell, or when a folder holds no
window files: a draw that cannot be counted is never counted as covered.

    drc_windows.py [--def FINAL.DEF] [--spares SPARE_CELLS.CSV] [--nets NETS] DIE_W DIE_H OUTDIR [OUTDIR ...]

With --def, it also prints how much of each window the SRAM macros cover,
for the windows drawn and not drawn, and a map of the die (north on top):
'#' drawn, 's' not drawn and over half under SRAMs, 'o' not drawn otherwise.

With --spares (the spare-cell view), it also prints how many spare cells and
clusters lie in drawn windows (a cell by its lower-left corner; a cluster
counts as drawn when all its cells are). It fails on a view with no cells.

With --nets (a file naming nets, one a line) and --def, it also prints
which windows the wiring of those nets passes through, and which of them
were drawn: the windows that a metal-only change touched.

Needs the klayout Python module.
"""
import glob
import math
import os
import re
import sys

import klayout.db as db

GRID = 10.0
HALO = 1.0
# The via cut layers V1 to V8 of the kit's GDS layer map.
VIA_LAYERS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)}


def place(path, nx, ny, cw, ch):
    """The grid cell of one window file, or None when it is not clear.

    A window file keeps whole every shape that touches the window and a
    margin of about 0.6 um around it, so long wires, straps and cells run
    past it, but the via cuts lie within that margin. The window is the one
    grid cell whose box, grown by HALO, holds the extent of all via cuts.
    None when the file has no via cut, or when no cell or more than one
    holds them.
    """
    lay = db.Layout()
    lay.read(path)
    top = lay.top_cell()
    ext = db.DBox()
    for li in lay.layer_indexes():
        info = lay.get_info(li)
        if (info.layer, info.datatype) in VIA_LAYERS:
            ext += top.dbbox_per_layer(li)
    if ext.empty():
        return None
    fits = []
    for ix in range(nx):
        for iy in range(ny):
            cell = db.DBox(ix * cw, iy * ch, (ix + 1) * cw, (iy + 1) * ch).enlarged(HALO, HALO)
            if cell.contains(ext.p1) and cell.contains(ext.p2):
                fits.append((ix, iy))
    return fits[0] if len(fits) == 1 else None


def sram_boxes(def_path, master="fakeram_256x128", size=(16.72, 84.0)):
    """Outlines of the SRAM macros placed in a DEF (N, S, FN or FS only)."""
    boxes = []
    pattern = re.compile(master + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (N|S|FN|FS) ;")
    scale = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            found = pattern.search(line)
            if found:
                if scale is None:
                    raise SystemExit(f"FAIL  {def_path}: no UNITS line before the components")
                x, y = int(found.group(1)) / scale, int(found.group(2)) / scale
                boxes.append((x, y, x + size[0], y + size[1]))
    if not boxes:
        raise SystemExit(f"FAIL  {def_path}: no {master} placed")
    return boxes


def sram_share(boxes, ix, iy, cw, ch):
    area = 0.0
    for x0, y0, x1, y1 in boxes:
        w = min(x1, (ix + 1) * cw) - max(x0, ix * cw)
        h = min(y1, (iy + 1) * ch) - max(y0, iy * ch)
        if w > 0 and h > 0:
            area += w * h
    return area / (cw * ch)


def spare_cells(csv_path):
    """(name, cluster, x, y) of every spare in the spare-cell view."""
    import csv
    cells = []
    with open(csv_path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            cells.append((row["name"], row["cluster"], float(row["x_um"]), float(row["y_um"])))
    if not cells:
        raise SystemExit(f"FAIL  {csv_path}: no spare cells")
    return cells


def net_windows(def_path, names, nx, ny, cw, ch):
    """Grid cells that the routed wiring of the named nets passes through."""
    wanted = set(names)
    found = set()
    cells = set()
    scale = None
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split()[0]
        if name not in wanted:
            continue
        found.add(name)
        for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                px = last[0] if x == "*" else int(x) / scale
                py = last[1] if y == "*" else int(y) / scale
                points = [(px, py)] if last is None else [
                    (last[0] + (px - last[0]) * k / 20, last[1] + (py - last[1]) * k / 20) for k in range(21)]
                for qx, qy in points:
                    cells.add((min(int(qx / cw), nx - 1), min(int(qy / ch), ny - 1)))
                last = (px, py)
    missing = wanted - found
    if missing:
        raise SystemExit(f"FAIL  nets not in {def_path}: {' '.join(sorted(missing))}")
    return cells


def main(argv):
    def_path = None
    spares_path = None
    nets_path = None
    while len(argv) > 2 and argv[1] in ("--def", "--spares", "--nets"):
        if argv[1] == "--def":
            def_path = argv[2]
        elif argv[1] == "--nets":
            nets_path = argv[2]
        else:
            spares_path = argv[2]
        argv = argv[:1] + argv[3:]
    if len(argv) < 4:
        print(__doc__.strip().splitlines()[-3].strip())
        return 2
    die_w, die_h = float(argv[1]), float(argv[2])
    nx, ny = math.ceil(die_w / GRID), math.ceil(die_h / GRID)
    cw, ch = die_w / nx, die_h / ny
    total = nx * ny
    seen = set()
    bad = False
    for out in argv[3:]:
        files = sorted(glob.glob(os.path.join(out, "drc", "window*.gds")))
        if not files:
            print(f"FAIL  {out}: no window files")
            bad = True
            continue
        cells = set()
        for f in files:
            cell = place(f, nx, ny, cw, ch)
            if cell is None:
                print(f"FAIL  {f}: the window's place is not clear from its layers")
                bad = True
                continue
            if cell in cells:
                print(f"FAIL  {f}: a second window of this draw at grid cell {cell}")
                bad = True
            cells.add(cell)
        new = len(cells - seen)
        seen |= cells
        print(f"{out}: {len(files)} window files, {len(cells)} grid cells, "
              f"{new} not drawn before, {len(seen)} of {total} so far")
    print(f"windows drawn: {len(seen)} of {total} ({100.0 * len(seen) / total:.1f}%)")
    if def_path:
        boxes = sram_boxes(def_path)
        bands = {}
        rows = []
        for iy in reversed(range(ny)):
            row = ""
            for ix in range(nx):
                share = sram_share(boxes, ix, iy, cw, ch)
                band = min(int(share * 5), 4)
                drawn = (ix, iy) in seen
                bands.setdefault(band, [0, 0])[0 if drawn else 1] += 1
                row += "#" if drawn else ("s" if share > 0.5 else "o")
            rows.append(row)
        print("SRAM share of the window   drawn   not drawn")
        for band in sorted(bands):
            low, high = 20 * band, 20 * band + 20
            print(f"{low:3d} to {high:3d}%{'':15s}{bands[band][0]:5d}   {bands[band][1]:9d}")
        print("\n".join(rows))
    if spares_path:
        cells = spare_cells(spares_path)
        clusters = {}
        drawn_cells = 0
        for name, cluster, x, y in cells:
            ix = min(int(x / cw), nx - 1)
            iy = min(int(y / ch), ny - 1)
            drawn = (ix, iy) in seen
            drawn_cells += drawn
            clusters.setdefault(cluster, []).append(drawn)
        full = sum(all(v) for v in clusters.values())
        part = sum(any(v) and not all(v) for v in clusters.values())
        print(f"spare cells in drawn windows: {drawn_cells} of {len(cells)}; "
              f"clusters wholly drawn: {full} of {len(clusters)}, partly: {part}")
    if nets_path:
        if not def_path:
            print("FAIL  --nets needs --def")
            return 1
        names = [line.split()[0] for line in open(nets_path) if line.strip() and not line.startswith("#")]
        if not names:
            print(f"FAIL  {nets_path}: no nets named")
            return 1
        touched = net_windows(def_path, names, nx, ny, cw, ch)
        drawn = sorted(touched & seen)
        left = sorted(touched - seen)
        print(f"windows that the wiring of the {len(names)} nets passes through: {len(touched)}, "
              f"drawn {len(drawn)}, not drawn {len(left)}")
        print("  drawn (column, row from the south-west): " + " ".join(f"{ix},{iy}" for ix, iy in drawn))
        print("  not drawn: " + " ".join(f"{ix},{iy}" for ix, iy in left))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

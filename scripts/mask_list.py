#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class CannotRun(Exception):
    pass


# LAYER NAMES
# The names are those of the LEF/DEF layer map in the flow's technology file,
# which the GDS was streamed with. Layers that come from the cell library's
# GDS alone take their name from the layer properties file that it points to.
class LayerNames:
    def __init__(self, path):
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise CannotRun(f"cannot read layer map {path}: {error}")
        lefdef = root.find("reader-options/lefdef")
        text = lefdef.findtext("layer-map") if lefdef is not None else None
        if not text:
            raise CannotRun(f"{path}: no LEF/DEF layer map")
        self.mapped = {}
        for name, layer, datatype in re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'", text):
            self.mapped[(int(layer), int(datatype))] = name
        if not self.mapped:
            raise CannotRun(f"{path}: the LEF/DEF layer map names no layer")
        try:
            self.label_datatype = int(lefdef.findtext("labels-datatype"))
            self.pin_datatype = int(lefdef.findtext("pins-datatype"))
        except (TypeError, ValueError):
            raise CannotRun(f"{path}: no label or pin datatype in the LEF/DEF settings")

        self.properties = {}
        properties_file = root.findtext("layer-properties_file")
        if properties_file:
            properties_path = os.path.join(os.path.dirname(path), properties_file)
            try:
                properties = ElementTree.parse(properties_path).getroot()
            except (OSError, ElementTree.ParseError) as error:
                raise CannotRun(f"cannot read layer properties {properties_path}: {error}")
            for entry in properties.iter("properties"):
                source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
                name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
                if source and name:
                    self.properties[(int(source.group(1)), int(source.group(2)))] = name

    def name(self, key):
        return self.mapped.get(key) or self.properties.get(key)

    def source(self, key):
        return "layer map" if key in self.mapped else "properties" if key in self.properties else "-"

    def label(self, key):
        name = self.name(key)
        return f"{name} ({key[0]}/{key[1]})" if name else f"{key[0]}/{key[1]}"

    # A name covers its drawn shapes and the label and pin datatypes of its
    # layer number, which the stream writes for pins.
    def editable(self, names):
        by_name = {name: key for key, name in self.mapped.items()}
        keys = set()
        for name in names:
            if name not in by_name:
                raise CannotRun(f"editable layer {name} is not in the layer map")
            layer, datatype = by_name[name]
            keys |= {(layer, datatype), (layer, self.label_datatype), (layer, self.pin_datatype)}
            keys |= {by_name[extra] for extra in (f"{name}.LABEL", f"{name}.PIN") if extra in by_name}
        return keys


# LAYOUTS
def read_gds(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read GDS {path}: {str(error).splitlines()[0]}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CannotRun(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CannotRun(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


# DIFFERENCES
# The layouts are compared cell by cell. Every shape or instance that only one
# of them holds marks a box, in the coordinates of its cell, and only there
# can the flattened layers differ.
class Differences:
    def __init__(self):
        self.boxes = collections.defaultdict(list)
        self.instances = collections.defaultdict(list)
        self.one_side_layers = set()
        self.uncomparable = {}
        self.dbu = None
        self.cell = None
        self.layer = None

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, side):
        def record(shape, properties):
            box = shape.bbox()
            if box.width() == 0 or box.height() == 0:
                box = box.enlarged(1, 1)
            self.boxes[(side, self.cell, self.layer)].append(box)
        return record

    def other_shape(self, kind):
        def record(shape, properties):
            self.uncomparable[self.layer] = f"it holds {kind} objects"
        return record

    def instance(self, side):
        def record(instance, properties):
            self.instances[(side, self.cell)].append(instance.dup())
        return record

    def dbu_differs(self, dbu_a, dbu_b):
        self.dbu = (dbu_a, dbu_b)


# A layer that only one layout holds is compared whole.
def compare(before, after, one_side_layers):
    differences = Differences()
    differences.one_side_layers = one_side_layers
    diff = db.LayoutDiff()
    diff.on_begin_cell = differences.begin_cell
    diff.on_begin_layer = differences.begin_layer
    diff.on_dbu_differs = differences.dbu_differs
    for side in ("a", "b"):
        for kind in ("polygon", "box", "path", "text"):
            setattr(diff, f"on_{kind}_in_{side}_only", differences.shape(side))
        for kind in ("edge", "edge_pair"):
            setattr(diff, f"on_{kind}_in_{side}_only", differences.other_shape(kind.replace("_", " ")))
        setattr(diff, f"on_instance_in_{side}_only", differences.instance(side))

    # Verbose makes the comparison report each object, and the callbacks
    # above take them instead of its log.
    identical = diff.compare(before, after, db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties
                             | db.LayoutDiff.NoLayerNames)
    if differences.dbu:
        raise CannotRun(f"the database units differ ({differences.dbu[0]:g} and {differences.dbu[1]:g} um)")
    return identical, differences


def placements(layout, top, cell_name, cache):
    key = (id(layout), cell_name)
    if key not in cache:
        cell = layout.cell(cell_name)
        if cell is None:
            cache[key] = []
        elif cell.cell_index() == top.cell_index():
            cache[key] = [db.ICplxTrans()]
        else:
            iterator = db.RecursiveInstanceIterator(layout, top)
            iterator.targets = [cell.cell_index()]
            cache[key] = [db.ICplxTrans(item.trans() * item.inst_trans()) for item in iterator.each()]
    return cache[key]


def clip_region(key, differences, sides, cache):
    clip = db.Region()
    for side, (layout, top, layers) in sides.items():
        for (box_side, cell_name, layer), boxes in differences.boxes.items():
            if box_side != side or layer != key:
                continue
            for transformation in placements(layout, top, cell_name, cache):
                clip.insert([box.transformed(transformation) for box in boxes])
        if key not in layers:
            continue
        for (instance_side, cell_name), instances in differences.instances.items():
            if instance_side != side:
                continue
            boxes = [instance.bbox_per_layer(layout, layers[key]) for instance in instances]
            boxes = [box for box in boxes if not box.empty()]
            if not boxes:
                continue
            for transformation in placements(layout, top, cell_name, cache):
                clip.insert([box.transformed(transformation) for box in boxes])
    return clip.merged()


# XOR
def flattened(layout, top, layers, key, clip):
    if key not in layers:
        return db.Region(), collections.Counter()
    if clip is None:
        iterator = db.RecursiveShapeIterator(layout, top, layers[key])
    else:
        iterator = db.RecursiveShapeIterator(layout, top, layers[key], clip, False)
    region = db.Region(iterator)
    if clip is not None:
        region &= clip
    iterator.shape_flags = db.Shapes.STexts
    texts = collections.Counter()
    for item in iterator.each():
        text = item.shape().text.transformed(item.trans())
        if clip is None or clip.interacting(db.Region(text.bbox().enlarged(1, 1))).count():
            texts[(text.string, str(text.trans))] += 1
    return region, texts


def layer_xor(key, differences, sides, cache):
    if key in differences.one_side_layers:
        clip = None
    else:
        clip = clip_region(key, differences, sides, cache)
        if clip.is_empty():
            return 0.0, 0, 0
    (layout_a, top_a, layers_a), (layout_b, top_b, layers_b) = sides["a"], sides["b"]
    region_a, texts_a = flattened(layout_a, top_a, layers_a, key, clip)
    region_b, texts_b = flattened(layout_b, top_b, layers_b, key, clip)
    xor = (region_a ^ region_b).merged()
    text_count = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
    return xor.area() * layout_a.dbu ** 2, xor.count(), text_count


# REPORT
def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def run(args):
    started = time.time()
    names = LayerNames(args.layer_map)
    editable_names = [name for group in args.editable for name in re.split(r"[,\s]+", group) if name]
    editable = names.editable(editable_names)
    for path in (args.before, args.after):
        if not os.path.isfile(path):
            raise CannotRun(f"cannot read GDS {path}: no such file")
    before, before_top, before_layers = read_gds(args.before, args.top)
    after, after_top, after_layers = read_gds(args.after, args.top)
    if before_top.name != after_top.name:
        raise CannotRun(f"the top cells differ ({before_top.name} and {after_top.name})")
    read_time = time.time() - started

    identical, differences = compare(before, after, set(before_layers) ^ set(after_layers))
    sides = {"a": (before, before_top, before_layers), "b": (after, after_top, after_layers)}
    cache = {}
    rows = []
    changed = []
    problems = []
    for key in sorted(set(before_layers) | set(after_layers)):
        result = "same"
        area, count, texts = 0.0, 0, 0
        if key in differences.uncomparable:
            result = "not compared"
            problems.append(f"layer {names.label(key)} cannot be compared: {differences.uncomparable[key]}")
        elif not identical or differences.one_side_layers:
            try:
                area, count, texts = layer_xor(key, differences, sides, cache)
            except RuntimeError as error:
                result = "not compared"
                problems.append(f"layer {names.label(key)} cannot be compared: {str(error).splitlines()[0]}")
        if result == "same" and (count or texts):
            result = "changed"
            changed.append(key)
            if key not in editable:
                problems.append(f"layer {names.label(key)} differs outside the editable layers "
                                f"({area:.4f} um2, {count} shapes, {texts} labels)")
        rows.append((f"{key[0]}/{key[1]}", names.name(key) or "-", names.source(key), f"{area:.4f}", count, texts,
                     result))
    elapsed = time.time() - started

    changed_text = ", ".join(names.label(key) for key in changed) or "none"
    editable_text = ", ".join(f"{key[0]}/{key[1]}" for key in sorted(editable))
    title = f"Mask list of {after_top.name}"
    lines = [title, "=" * len(title), "",
             f"The layers of ``{args.after}`` are compared with those of ``{args.before}`` by an XOR "
             f"of the flattened top cell ``{after_top.name}``, taken wherever a cell-by-cell comparison finds "
             f"a shape or an instance that only one of the files holds. Names come from the LEF/DEF layer map of "
             f"``{os.path.basename(args.layer_map)}``, with which the flow streams, or else from its layer "
             f"properties. Shapes are counted after merging, and labels are compared by text and place.",
             "", f"The change may edit {', '.join(editable_names)} ({editable_text}).", ""]
    lines += rst_table(("Layer", "Name", "Named by", "XOR area (um2)", "XOR shapes", "XOR labels", "Result"), rows)
    lines += ["", "Changed layers:", ""]
    lines += [f"- {names.label(key)}" for key in changed] or ["- none"]
    if problems:
        lines += ["", "Problems:", ""] + [f"- {problem}" for problem in problems]
    text = "\n".join(lines) + "\n"

    summary = [f"changed layers: {changed_text}"]
    summary += [f"FAIL  {problem}" for problem in problems]
    timing = f"read in {read_time:.0f} s, compared in {elapsed - read_time:.0f} s"
    if problems:
        summary.append(f"FAIL  mask list: {len(problems)} problem{'s' if len(problems) > 1 else ''} ({timing})")
    else:
        summary.append(f"PASS  mask list: {len(changed)} changed layer{'' if len(changed) == 1 else 's'}, "
                       f"all editable ({timing})")
    return text, summary, not problems


def main():
    parser = argparse.ArgumentParser(description="layers whose shapes differ between two GDS files, "
                                     "from a layer-by-layer XOR of their top cells")
    parser.add_argument("before", help="GDS of the release before the change")
    parser.add_argument("after", help="GDS of the release after the change")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file whose LEF/DEF layer map "
                        "the flow streams with")
    parser.add_argument("--editable", action="append", required=True,
                        help="layer names that the change may edit, separated by commas or spaces; each "
                        "also covers the label and pin datatypes of its layer")
    parser.add_argument("--top", help="top cell, if a file has more than one")
    parser.add_argument("--report", required=True, help="reStructuredText report")
    args = parser.parse_args()

    try:
        text, summary, passed = run(args)
    except CannotRun as error:
        text, summary, passed = None, [f"FAIL  mask list cannot run: {error}"], False
    if text:
        print(text)
        try:
            with open(args.report, "w") as report:
                report.write(text)
        except OSError as error:
            summary.append(f"FAIL  cannot write {args.report}: {error.strerror}")
            passed = False
    print("\n".join(summary))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

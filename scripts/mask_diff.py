#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of the block, with the masks that change.

usage: mask_diff.py --before GDS --after GDS --layers LYP --report FILE [--top mbd] [--threads 4] [--tile 200]

Every GDS layer and datatype that either file holds is compared on the flattened geometry of the
top cell. A layer's shape count is the number of polygons in the merged XOR. Its label count is the
number of texts that are in one file and not the other, matched by layer, string and position.
Layers are named from the kit's layer properties (LYP).

The metal stack is Metal1 to TopMetal2 with the vias between them, with every datatype on those
layer numbers. Its changes are reported. Every other layer counts as below Metal1, and a shape or
label that differs there fails. This includes the pin, label and boundary purposes and the TEXT and
prBoundary layers, which make no mask. In this block they come only from the cells' own layouts and
the outline, and they move only when a cell or the outline does. They get a table of their own.

Exits 1 if a layer below Metal1 differs, 2 if an input is missing or cannot be read or the
comparison cannot run.
"""
import argparse
import collections
import hashlib
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
NO_MASK_PURPOSES = {"label", "pin", "net", "boundary", "text", "res", "lvs", "nofill", "noqrc",
                    "iprobe", "diffprb"}
NO_MASK_LAYERS = {"TEXT", "prBoundary"}


class Unreadable(Exception):
    pass


def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"{path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if source and "." in name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    drawn = {name.split(".")[0]: key[0] for key, name in names.items() if name.endswith(".drawing")}
    absent = [layer for layer in METAL_STACK if layer not in drawn]
    if absent:
        raise Unreadable(f"{path}: no drawing layer for {', '.join(absent)}")
    stack_numbers = {drawn[layer] for layer in METAL_STACK}
    return names, stack_numbers


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"{path}: no cell {top_name}")
    return layout, top


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# Polygons

def xor_counts(before, after, keys, threads, tile):
    processor = db.TilingProcessor()
    processor.dbu = before[0].dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    scale = db.ICplxTrans(after[0].dbu / before[0].dbu)

    # Region objects must outlive the processor
    empty = db.Region()
    outputs = {}
    script = []
    for number, key in enumerate(keys):
        for tag, (layout, top), trans in (("a", before, db.ICplxTrans()), ("b", after, scale)):
            index = layer_keys(layout).get(key)
            if index is None:
                processor.input(f"{tag}{number}", empty)
            else:
                processor.input(f"{tag}{number}", top.begin_shapes_rec(index), trans)
        outputs[key] = db.Region()
        processor.output(f"x{number}", outputs[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("mask XOR")

    # Tiles cut the XOR at their edges, so merge before counting
    return {key: region.merged().count() for key, region in outputs.items()}


# Labels

def text_signatures(layout):
    """A digest per cell of every text in its subtree, or None where the subtree holds none.

    Two instances with equal digests and equal transformations place the same texts, so they
    cancel and only the rest need flattening.
    """
    infos = [(index, f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}")
             for index in layout.layer_indexes()]
    signatures = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        items = []
        for index, layer in infos:
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                text = shape.text
                items.append(f"{layer} {text.string!r} {text.x} {text.y}")
        for instance in cell.each_inst():
            child = signatures[instance.cell_index]
            if child is not None:
                items.append(f"{child} {instance_placement(instance)}")
        signatures[cell_index] = hashlib.sha1("\n".join(sorted(items)).encode()).hexdigest() if items else None
    return signatures


def instance_placement(instance):
    array = instance.cell_inst
    return f"{array.cplx_trans} {array.a} {array.b} {array.na} {array.nb}"


def flat_texts(layout, names, cell_index, trans, counter):
    shapes = db.RecursiveShapeIterator(layout, layout.cell(cell_index), list(names))
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(trans * shapes.trans())
        counter[(names[shapes.layer()], text.string, text.x, text.y)] += 1
        shapes.next()


def label_counts(before, after):
    scale = db.ICplxTrans(after[0].dbu / before[0].dbu)
    placed = []
    for layout, top in before, after:
        signatures = text_signatures(layout)
        instances = collections.defaultdict(list)
        for instance in top.each_inst():
            signature = signatures[instance.cell_index]
            if signature is not None:
                instances[(signature, instance_placement(instance))].append(instance)
        placed.append(instances)

    # Instances that both files place alike cancel, and only the rest are flattened
    texts = []
    for (layout, top), instances, other, trans in ((before, placed[0], placed[1], db.ICplxTrans()),
                                                    (after, placed[1], placed[0], scale)):
        names = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
                 for index in layout.layer_indexes()}
        counter = collections.Counter()
        for index, key in names.items():
            for shape in top.shapes(index).each(db.Shapes.STexts):
                text = shape.text.transformed(trans)
                counter[(key, text.string, text.x, text.y)] += 1
        for placement, members in instances.items():
            for instance in members[len(other.get(placement, [])):]:
                for member in instance.cell_inst.each_cplx_trans():
                    flat_texts(layout, names, instance.cell_index, trans * member, counter)
        texts.append(counter)

    counts = collections.Counter()
    for difference in (texts[0] - texts[1], texts[1] - texts[0]):
        for (key, _, _, _), count in difference.items():
            counts[key] += count
    return counts


# Report

def judge(keys, shapes, labels, names, stack_numbers):
    rows = []
    for key in keys:
        name = names.get(key, f"unnamed {key[0]}/{key[1]}")
        layer, _, purpose = name.partition(".")
        rows.append({
            "name": name,
            "gds": f"{key[0]}/{key[1]}",
            "stack": "metal" if key[0] in stack_numbers else "base",
            "mask": layer not in NO_MASK_LAYERS and purpose not in NO_MASK_PURPOSES,
            "shapes": shapes.get(key, 0),
            "labels": labels.get(key, 0),
        })
    for row in rows:
        changed = row["shapes"] or row["labels"]
        row["result"] = "same" if not changed else "FAIL" if row["stack"] == "base" else "changed"

    def position(row):
        layer, datatype = (int(part) for part in row["gds"].split("/"))
        if row["stack"] == "base":
            return (0, layer, datatype)
        name = row["name"].partition(".")[0]
        return (1, METAL_STACK.index(name) if name in METAL_STACK else len(METAL_STACK), datatype)

    return sorted(rows, key=position)


def table(rows):
    lines = [f"{'layer':<22}{'gds':<9}{'stack':<7}{'shapes':>9}{'labels':>9}  result"]
    for row in rows:
        lines.append(f"{row['name']:<22}{row['gds']:<9}{row['stack']:<7}{row['shapes']:>9}{row['labels']:>9}"
                     f"  {row['result']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="XOR of two GDS files of the block, layer by layer")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", default="mbd")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    args = parser.parse_args()

    # A stale report must never stand for this run
    if os.path.exists(args.report):
        os.remove(args.report)

    start = time.time()
    try:
        names, stack_numbers = read_layer_names(args.layers)
        before = read_gds(args.before, args.top)
        after = read_gds(args.after, args.top)
    except Unreadable as error:
        print(f"mask_diff: {error}", file=sys.stderr)
        return 2

    keys = sorted(set(layer_keys(before[0])) | set(layer_keys(after[0])))
    try:
        shapes = xor_counts(before, after, keys, args.threads, args.tile)
        labels = label_counts(before, after)
    except (RuntimeError, MemoryError) as error:
        print(f"mask_diff: comparison stopped: {error}", file=sys.stderr)
        return 2
    rows = judge(keys, shapes, labels, names, stack_numbers)
    seconds = time.time() - start
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024

    drawn = [row for row in rows if row["mask"]]
    marked = [row for row in rows if not row["mask"]]
    masks = [row["name"] for row in drawn if row["result"] != "same"]
    failing = [row for row in rows if row["result"] == "FAIL"]
    lines = [
        f"Mask comparison of {args.top}",
        f"before: {args.before}",
        f"after:  {args.after}",
        "",
        "Shapes are the polygons of the merged XOR of the flattened top cell. Labels are texts found in",
        "one file only, by layer, string and position. The metal stack (Metal1 to TopMetal2 and the vias",
        "between them) is reported. A difference on a base layer, below Metal1, fails.",
        "",
        "Drawn layers",
        *table(drawn),
        "",
        "Pin, label and boundary layers (no mask, judged as drawn layers are)",
        *table(marked),
        "",
        f"Masks that change: {', '.join(masks) if masks else 'none'}",
    ]
    for row in failing:
        lines.append(f"FAIL: {row['name']} ({row['gds']}) is below Metal1 and differs: "
                     f"shapes {row['shapes']}, labels {row['labels']}")
    if failing:
        lines.append(f"mask_diff: FAIL, layers below Metal1 that differ: {len(failing)}")
    else:
        lines.append(f"mask_diff: PASS, no layer below Metal1 differs, masks that change: {len(masks)}")
    lines.append(f"mask_diff: {len(keys)} layers compared in {seconds:.0f} s, peak memory {peak:.0f} MB, "
                 f"{args.threads} threads")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# compare_layers.py: per-layer XOR of two GDS layouts
# ==============================================================================

import argparse
import multiprocessing
import os
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

LAYER_MAP = "sky130A/libs.tech/klayout/tech/sky130A.lyp"

# The layout merge writes the DEF placement blockages on 15/0, a pair that
# the PDK layer properties leave unnamed.
FLOW_LAYERS = {(15, 0): "placement.blockage"}

# An allow list may name the met1 to met2 cut via1, which the PDK calls via.
ALIASES = {"via1": "via"}

# Cells that hold nothing but these layers are vias: their instances are
# routing, which the layer XOR judges exactly.
INTERCONNECT = {"li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"}

LABEL_KEY = "label"
SITE_WIDTH = 0.46


class CompareError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_layer_map(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read layer map {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        source = entry.findtext("source") or ""
        name = (entry.findtext("name") or "").split(" - ")[0].strip()
        numbers = source.split("@")[0].split("/")
        if len(numbers) == 2 and all(number.isdigit() for number in numbers) and name:
            names.setdefault((int(numbers[0]), int(numbers[1])), name)
    if not names:
        raise CompareError(f"no layers in {path}")
    for pair, name in FLOW_LAYERS.items():
        names.setdefault(pair, name)
    return names


def mask_of(name):
    return name.split(".")[0]


def load(path):
    if not os.path.isfile(path):
        raise CompareError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])})")
    return layout, tops[0]


def layer_pairs(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def wiring_cells(layout, pairs, names):
    mask = {index: mask_of(names.get(pair, "?")) for pair, index in pairs.items()}
    wiring = set()
    others = set()
    for cell in layout.each_cell():
        used = {mask[index] for index in mask if not cell.shapes(index).is_empty()}
        if cell.child_cells() == 0 and used and used <= INTERCONNECT:
            wiring.add(cell.name)
        else:
            others.add(cell.name)
    return wiring, others


# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

def layer_size(layout, index):
    size = 0
    texts = False
    for cell in layout.each_cell():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            size += shapes.size()
            texts = texts or next(iter(shapes.each(db.Shapes.STexts)), None) is not None
    return size, texts


def flat_region(cell, index, store):
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index), store)


def flat_labels(cell, index, store):
    if index is None:
        return db.Region()
    return db.Texts(cell.begin_shapes_rec(index), store).polygons(1, LABEL_KEY)


# Workers are forked after both layouts are read and share them.
JOB = {}


def compare_layer(pair):
    base_top, new_top, base_pairs, new_pairs, labelled = JOB["layers"]
    dbu = base_top.layout().dbu
    store = db.DeepShapeStore()
    store.threads = 1
    base_index = base_pairs.get(pair)
    new_index = new_pairs.get(pair)
    base = flat_region(base_top, base_index, store)
    new = flat_region(new_top, new_index, store)
    xor = (base ^ new).merged()
    row = {"pair": pair, "base": base.count(), "new": new.count(), "xor": xor.count(), "area": xor.area() * dbu * dbu,
           "base_labels": 0, "new_labels": 0, "labels": 0}
    if pair not in labelled:
        return row

    # Labels become 2 x 2 dbu squares carrying their text, so that a label
    # matches only one with the same text at the same place.
    base_labels = flat_labels(base_top, base_index, store)
    new_labels = flat_labels(new_top, new_index, store)
    same = db.PropertyConstraint.SamePropertiesConstraint
    row["base_labels"] = base_labels.count()
    row["new_labels"] = new_labels.count()
    row["labels"] = base_labels.not_(new_labels, same).count() + new_labels.not_(base_labels, same).count()
    return row


# ------------------------------------------------------------------------------
# Cells and instances
# ------------------------------------------------------------------------------

def instance_key(inst, cell_names):
    key = (cell_names[inst.cell_index], str(inst.dcplx_trans))
    if inst.is_regular_array():
        key += (str(inst.da), str(inst.db), inst.na, inst.nb)
    return key


def instances(cell, cell_names):
    return Counter(instance_key(inst, cell_names) for inst in cell.each_inst())


def cell_content(layout, cell, pairs):
    content = {}
    for pair, index in pairs.items():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        polygons = db.Region(shapes)
        labels = sorted((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                        for shape in shapes.each(db.Shapes.STexts))
        content[pair] = (polygons, labels)
    return content


def same_content(base, new):
    for pair in set(base) | set(new):
        if pair not in base or pair not in new:
            return False
        if not (base[pair][0] ^ new[pair][0]).is_empty() or base[pair][1] != new[pair][1]:
            return False
    return True


def compare_cells(base, new, base_pairs, new_pairs, wiring):
    base_names = {cell.cell_index(): cell.name for cell in base.each_cell()}
    new_names = {cell.cell_index(): cell.name for cell in new.each_cell()}
    top = base.top_cell().name
    changed = []
    for name in sorted((set(base_names.values()) | set(new_names.values())) - {top}):
        base_cell = base.cell(name)
        new_cell = new.cell(name)
        if base_cell is None:
            changed.append((name, "added"))
        elif new_cell is None:
            changed.append((name, "removed"))
        elif instances(base_cell, base_names) != instances(new_cell, new_names):
            changed.append((name, "instances differ"))
        elif not same_content(cell_content(base, base_cell, base_pairs), cell_content(new, new_cell, new_pairs)):
            changed.append((name, "shapes differ"))
    placed = [item for item in changed if item[0] not in wiring]
    routing = [item for item in changed if item[0] in wiring]
    return placed, routing


def compare_instances(base_top, new_top, wiring):
    base_names = {cell.cell_index(): cell.name for cell in base_top.layout().each_cell()}
    new_names = {cell.cell_index(): cell.name for cell in new_top.layout().each_cell()}
    base = instances(base_top, base_names)
    new = instances(new_top, new_names)
    removed = base - new
    added = new - base
    split = {}
    for kind, items in (("removed", removed), ("added", added)):
        split[kind] = (Counter({key: count for key, count in items.items() if key[0] not in wiring}),
                       Counter({key: count for key, count in items.items() if key[0] in wiring}))
    return sum(base.values()), sum(new.values()), split


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def parse_allow(text, names):
    masks = {mask_of(name) for name in names.values()}
    allow = set()
    for word in text.replace(",", " ").split():
        mask = ALIASES.get(word, word)
        if mask not in masks:
            raise CompareError(f"--allow names {word}, which is no layer of the layer map")
        allow.add(mask)
    return allow


def compare(args):
    started = time.time()
    names = read_layer_map(args.layer_map)
    allow = parse_allow(args.allow, names)
    base, base_top = load(args.base)
    new, new_top = load(args.new)
    if base_top.name != new_top.name:
        raise CompareError(f"top cells differ ({base_top.name} against {new_top.name})")
    if abs(base.dbu - new.dbu) > 1e-9:
        raise CompareError(f"database units differ ({base.dbu} against {new.dbu})")

    base_pairs = layer_pairs(base)
    new_pairs = layer_pairs(new)
    base_wiring, base_others = wiring_cells(base, base_pairs, names)
    new_wiring, new_others = wiring_cells(new, new_pairs, names)
    wiring = (base_wiring | new_wiring) - base_others - new_others
    read_done = time.time()

    sizes = {}
    labelled = set()
    for layout, pairs in ((base, base_pairs), (new, new_pairs)):
        for pair, index in pairs.items():
            size, texts = layer_size(layout, index)
            sizes[pair] = sizes.get(pair, 0) + size
            if texts:
                labelled.add(pair)
    JOB["layers"] = (base_top, new_top, base_pairs, new_pairs, labelled)
    order = sorted(sizes, key=lambda pair: -sizes[pair])
    with ProcessPoolExecutor(args.threads, mp_context=multiprocessing.get_context("fork")) as pool:
        rows = list(pool.map(compare_layer, order))
    rows.sort(key=lambda row: row["pair"])
    for row in rows:
        row["name"] = names.get(row["pair"])
        row["changed"] = row["xor"] > 0 or row["labels"] > 0
    layers_done = time.time()

    placed_cells, routing_cells = compare_cells(base, new, base_pairs, new_pairs, wiring)
    base_count, new_count, moved = compare_instances(base_top, new_top, wiring)
    return {
        "names": names, "allow": allow, "rows": rows, "top": base_top.name,
        "cells": (base.cells(), new.cells()), "placed_cells": placed_cells, "routing_cells": routing_cells,
        "instances": (base_count, new_count), "moved": moved,
        "times": (read_done - started, layers_done - read_done, time.time() - layers_done),
    }


def verdict(result):
    failures = []
    for row in result["rows"]:
        if row["name"] is None:
            failures.append(f"unknown layer {row['pair'][0]}/{row['pair'][1]}")
    changed = changed_masks(result["rows"])
    for mask, rows in changed.items():
        if mask not in result["allow"]:
            pairs = " ".join(f"{row['pair'][0]}/{row['pair'][1]}" for row in rows)
            failures.append(f"{mask} changed ({pairs})")
    removed = sum(result["moved"]["removed"][0].values())
    added = sum(result["moved"]["added"][0].values())
    if removed or added:
        failures.append(f"{removed} removed and {added} added cell instances in {result['top']}")
    for name, how in result["placed_cells"]:
        failures.append(f"cell {name} {how}")
    return failures, changed


def changed_masks(rows):
    changed = {}
    for row in rows:
        if row["changed"] and row["name"] is not None:
            changed.setdefault(mask_of(row["name"]), []).append(row)
    return changed


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def example_lines(counter, limit=10):
    lines = []
    for (name, trans, *array), count in sorted(counter.items())[:limit]:
        repeat = f" x{count}" if count > 1 else ""
        lines.append(f"    {name} {trans}{' array ' + ' '.join(map(str, array)) if array else ''}{repeat}")
    if len(counter) > limit:
        lines.append(f"    ... {len(counter) - limit} more")
    return lines


def write_report(args, result, failures, changed):
    lines = [f"base   {args.base}", f"new    {args.new}", f"top    {result['top']}",
             f"cells  {result['cells'][0]} in base, {result['cells'][1]} in new",
             f"allow  {' '.join(sorted(result['allow']))}", ""]

    header = (f"{'layer':<20} {'gds':>7} {'base shapes':>12} {'new shapes':>12} {'xor polygons':>12} "
              f"{'xor area um2':>14} {'base labels':>12} {'new labels':>12} {'label diff':>10}  status")
    lines += [header, "-" * len(header)]
    for row in result["rows"]:
        status = "changed" if row["changed"] else "same"
        if row["name"] is None:
            status += " (unknown layer)"
        lines.append(f"{row['name'] or '?':<20} {row['pair'][0]:>4}/{row['pair'][1]:<3}{row['base']:>12} "
                     f"{row['new']:>12} {row['xor']:>12} {row['area']:>14.4f} {row['base_labels']:>12} "
                     f"{row['new_labels']:>12} {row['labels']:>10}  {status}")

    lines += ["", "changed masks"]
    for mask, rows in changed.items():
        where = "allowed" if mask in result["allow"] else "NOT ALLOWED"
        lines.append(f"  {mask:<12} {mask_line(rows)}  {where}")
    if not changed:
        lines.append("  none")

    base_count, new_count = result["instances"]
    lines += ["", f"instances of {result['top']}: {base_count} in base, {new_count} in new"]
    for kind in ("removed", "added"):
        placed, routing = result["moved"][kind]
        lines.append(f"  cell instances {kind}: {sum(placed.values())}")
        lines += example_lines(placed)
        lines.append(f"  via instances {kind}: {sum(routing.values())}")
        lines += example_lines(routing, 5)
    lines.append(f"cell definitions changed: {len(result['placed_cells'])} cells, {len(result['routing_cells'])} vias")
    for name, how in result["placed_cells"] + result["routing_cells"]:
        lines.append(f"  {name} {how}")

    read_time, layer_time, cell_time = result["times"]
    lines += ["", f"run time {read_time:.0f} s to read, {layer_time:.0f} s for layers, "
              f"{cell_time:.0f} s for cells and instances", ""]
    lines.append(verdict_line(failures, changed))
    return lines


def mask_line(rows):
    pairs = " ".join(f"{row['pair'][0]}/{row['pair'][1]}" for row in rows)
    polygons = sum(row["xor"] for row in rows)
    area = sum(row["area"] for row in rows)
    labels = sum(row["labels"] for row in rows)
    return f"{pairs:<24} xor {polygons} polygons {area:.4f} um2, {labels} labels"


def verdict_line(failures, changed):
    masks = " ".join(changed) or "none"
    if failures:
        return f"compare_layers: FAIL, {', '.join(failures)}"
    return f"compare_layers: PASS, changed masks: {masks}"


def write_file(path, lines):
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Planted changes for the self-test
# ------------------------------------------------------------------------------

def shift(args):
    names = read_layer_map(args.layer_map)
    layout, top = load(args.base)
    distance = args.by
    if distance is None:
        distance = SITE_WIDTH if args.shift == "instance" else 0.1
    dbu_step = round(distance / layout.dbu)
    move = db.Trans(dbu_step, 0)
    wiring = wiring_cells(layout, layer_pairs(layout), names)[0]

    if args.shift == "instance":
        for inst in top.each_inst():
            cell = layout.cell(inst.cell_index)
            if cell.name not in wiring and cell.child_cells() == 0:
                before = str(inst.dcplx_trans)
                inst.transform(move)
                print(f"compare_layers: moved {cell.name} at {before} by {dbu_step * layout.dbu:g} um in x")
                break
        else:
            raise CompareError(f"no cell instance to move in {top.name}")
    else:
        target = ALIASES.get(args.shift, args.shift)
        index = next((index for pair, index in layer_pairs(layout).items() if names.get(pair) == f"{target}.drawing"), None)
        if index is None:
            raise CompareError(f"{args.base} has no {target}.drawing shapes")

        # Take the first top-cell shape whose move changes the merged layer.
        for shape in top.shapes(index).each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths):
            window = shape.bbox().enlarged(abs(dbu_step) + 1, abs(dbu_step) + 1)
            before = db.Region(top.begin_shapes_rec_touching(index, window)).merged()
            text = str(shape)
            shape.transform(move)
            after = db.Region(top.begin_shapes_rec_touching(index, window)).merged()
            if not (before ^ after).is_empty():
                print(f"compare_layers: moved {target} {text} by {dbu_step * layout.dbu:g} um in x")
                break
            shape.transform(move.inverted())
        else:
            raise CompareError(f"no {target} shape of {top.name} changes the layer when moved")

    os.makedirs(os.path.dirname(os.path.abspath(args.new)), exist_ok=True)
    layout.write(args.new)
    print(f"compare_layers: wrote {args.new}")
    return 0


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare two GDS layouts layer by layer.")
    parser.add_argument("base", help="reference GDS")
    parser.add_argument("new", help="GDS to check, or the copy to write with --shift")
    parser.add_argument("--allow", default="", help="masks that may change, comma or space separated")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--masks", help="list of changed masks")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), LAYER_MAP))
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--shift", metavar="MASK|instance",
                        help="write NEW as a copy of BASE with one top-cell shape or cell instance moved")
    parser.add_argument("--by", type=float, help="distance of --shift in um (0.1, or one site for instance)")
    args = parser.parse_args()

    if args.shift:
        try:
            return shift(args)
        except CompareError as error:
            print(f"compare_layers: FAIL, {error}")
            return 2

    for path in (args.report, args.masks):
        if path and os.path.exists(path):
            os.remove(path)
    try:
        result = compare(args)
    except CompareError as error:
        line = f"compare_layers: FAIL, {error}"
        write_file(args.report, [line])
        print(line)
        return 2
    except Exception as error:
        traceback.print_exc()
        line = f"compare_layers: FAIL, crashed ({type(error).__name__}: {error})"
        write_file(args.report, [line])
        print(line)
        return 3

    failures, changed = verdict(result)
    lines = write_report(args, result, failures, changed)
    write_file(args.report, lines)
    if args.masks:
        write_file(args.masks, [f"{mask:<12} {mask_line(rows)}" for mask, rows in changed.items()])
    for row in result["rows"]:
        if row["changed"] or row["name"] is None:
            print(f"compare_layers: {row['name'] or 'unknown'} {row['pair'][0]}/{row['pair'][1]} "
                  f"{'changed' if row['changed'] else 'same'}, "
                  f"xor {row['xor']} polygons {row['area']:.4f} um2, {row['labels']} labels")
    print(lines[-1])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

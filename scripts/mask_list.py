#!/usr/bin/env python3
# =============================================================================
# mask_list.py
# Layers and masks that differ between two GDS releases
# =============================================================================

import argparse
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

REPOSITORY = Path(os.path.abspath(__file__)).parents[1]
THREADS = min(8, os.cpu_count() or 1)

# Back-end layers outside the routing stack. They are never base layers, so
# a difference on them is listed and does not fail. The two markers make no
# mask of their own.
BACK_END = {"MIM", "Vmim", "Passiv", "dfpad", "Polimide", "NoMetFiller", "NoRCX"}
BACK_END_MARKERS = {"NoMetFiller", "NoRCX"}

# Front-end markers make no mask. A metal-only change keeps every cell and
# placement, so they are held to no difference like the base masks.
MARKERS = {"prBoundary", "TEXT", "DigiBnd", "DigiSub", "Recog", "RES", "SRAM", "TRANS", "NoDRC", "IC",
           "EXTBlock", "RadHard", "MemCap", "HeatTrans", "HeatRes", "EdgeSeal",
           "Exchange0", "Exchange1", "Exchange2", "Exchange3", "Exchange4"}

MASK_PURPOSES = {"drawing", "filler", "slit", "mask"}


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# Kit layer table
# -----------------------------------------------------------------------------

def read_kit():
    """Layer names by (layer, datatype) from the kit's layer properties, and the
    routing stack's metals and vias in order from its stream map."""
    if "PDK_ROOT" not in os.environ:
        raise CannotRun("PDK_ROOT is not set")
    tech = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech"
    properties = tech / "sg13g2.lyp"
    stream_map = tech / "sg13g2.map"
    for path in (properties, stream_map):
        if not path.is_file():
            raise CannotRun(f"the kit's {path.name} is missing")

    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if source and "." in name:
            names[(int(source.group(1)), int(source.group(2)))] = name

    stack, kinds = [], {}
    for line in stream_map.read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) != 4 or words[0] in ("NAME", "COMP", "DIEAREA"):
            continue
        if words[0] not in kinds:
            stack.append(words[0])
        kinds.setdefault(words[0], set()).update(words[1].split(","))
    metals = [name for name in stack if "NET" in kinds[name]]
    vias = [name for name in stack if "NET" not in kinds[name] and "VIA" in kinds[name]]
    if not names or not metals or not vias:
        raise CannotRun("the kit's layer table or stream map holds no layers")
    return names, metals, vias


def classify(name, metals, vias):
    layer, purpose = name.split(".", 1)
    if layer in metals:
        kind = "metal"
    elif layer in vias:
        kind = "via"
    elif layer in BACK_END:
        kind = "back-end"
    elif layer in MARKERS:
        kind = "marker"
    else:
        kind = "base"
    mask = purpose in MASK_PURPOSES and kind != "marker" and layer not in BACK_END_MARKERS
    return kind, mask


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

def read_layout(path, top_name):
    if not Path(path).is_file():
        raise CannotRun(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"{path} cannot be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{path} has no cell {top_name}")
    cells = {top.name: top}
    for index in top.called_cells():
        cells[layout.cell(index).name] = layout.cell(index)
    return layout, top, cells


def layer_index(layout, key):
    return layout.find_layer(db.LayerInfo(*key))


def used_layers(layout, top):
    keys = set()
    for index in layout.layer_indexes():
        if not top.bbox(index).empty():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


# -----------------------------------------------------------------------------
# Cell by cell compare
# -----------------------------------------------------------------------------

class Side:
    """One layout, with a cache of the layers that each cell carries."""

    def __init__(self, layout, top, cells):
        self.layout, self.top, self.cells = layout, top, cells
        self.carried = {}

    def index(self, key):
        return layer_index(self.layout, key)

    def shapes(self, cell, key):
        index = self.index(key)
        return None if cell is None or index is None else cell.shapes(index)

    def carries(self, name, keys):
        if name not in self.carried:
            cell = self.cells.get(name) or self.layout.cell(name)
            found = set()
            if cell is not None:
                for key in keys:
                    index = self.index(key)
                    if index is not None and not cell.bbox(index).empty():
                        found.add(key)
            self.carried[name] = found
        return self.carried[name]


def placement(instance):
    array = f" {instance.a} {instance.b} {instance.na} {instance.nb}" if instance.is_regular_array() else ""
    return f"{instance.cell.name} {instance.cplx_trans}{array}"


def placements(cell):
    return Counter(placement(instance) for instance in cell.each_inst())


def texts(shapes):
    if shapes is None:
        return Counter()
    return Counter((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))


# A cell below the top with a difference of its own, in shapes or
# placements, differs on every layer it carries, because each of its
# placements carries the change. The top's own differences count on their
# layers only.
def compare_cells(old, new, keys):
    """Differing layers, objects by layer, layers changed below the top, and
    windows around the top's own differences."""
    changed, below_top = set(), set()
    objects = Counter()
    windows = {key: db.Region() for key in keys}
    top_name = old.top.name

    for name in sorted(set(old.cells) & set(new.cells)):
        cell_old, cell_new = old.cells[name], new.cells[name]
        own = set()

        # Own shapes
        for key in keys:
            shapes_old, shapes_new = old.shapes(cell_old, key), new.shapes(cell_new, key)
            if not (shapes_old and shapes_old.size()) and not (shapes_new and shapes_new.size()):
                continue
            region_old = db.Region(shapes_old) if shapes_old is not None else db.Region()
            region_new = db.Region(shapes_new) if shapes_new is not None else db.Region()
            xor = region_old ^ region_new
            labels_old, labels_new = texts(shapes_old), texts(shapes_new)
            changed_texts = sum(((labels_old - labels_new) + (labels_new - labels_old)).values())
            if xor.is_empty() and not changed_texts:
                continue
            own.add(key)
            objects[key] += xor.count() + changed_texts
            if name == top_name:
                windows[key] += xor.extents()

        # Instance placements
        moved, differing = Counter(), Counter()
        if cell_old.child_instances() or cell_new.child_instances():
            before, after = placements(cell_old), placements(cell_new)
            differing = (before - after) + (after - before)
            for text, count in differing.items():
                moved[text.split(" ", 1)[0]] += count
        for child, count in moved.items():
            for key in old.carries(child, keys) | new.carries(child, keys):
                own.add(key)
                objects[key] += count

        if name != top_name and own:
            carried = old.carries(name, keys) | new.carries(name, keys)
            changed |= carried
            below_top |= carried
        elif own:
            changed |= own

        # Windows around the top's changed placements
        if name == top_name and moved:
            for side, cell in ((old, cell_old), (new, cell_new)):
                for instance in cell.each_inst():
                    if instance.cell.name in moved and placement(instance) in differing:
                        for key in side.carries(instance.cell.name, keys):
                            windows[key].insert(instance.bbox())

    return changed, objects, below_top, windows


# -----------------------------------------------------------------------------
# Exact XOR where a layer differs
# -----------------------------------------------------------------------------

def flat_in_windows(side, key, windows):
    index = side.index(key)
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(side.layout, side.top, index, windows, True)
    return db.Region(shapes) & windows


def deep(side, key, store):
    index = side.index(key)
    if index is None:
        return db.Region()
    return db.Region(side.top.begin_shapes_rec(index), store)


# A difference in the top cell's own shapes or placements is measured flat in
# windows around it. A difference below the top is measured on the whole
# layer in deep mode, because a changed cell can be placed thousands of times.
# A layer without a differing object has no XOR and is not measured.
def xor_area(old, new, key, below_top, windows, store):
    if key in below_top:
        xor = deep(old, key, store) ^ deep(new, key, store)
    else:
        merged = windows[key].merged()
        xor = flat_in_windows(old, key, merged) ^ flat_in_windows(new, key, merged)
    return xor.area() * old.layout.dbu ** 2


# -----------------------------------------------------------------------------
# Planted faults for the self-test
# -----------------------------------------------------------------------------

# A rectangle of 2 x 1 um on a kit layer at the top cell's centre, or the
# top's first standard cell with an active area moved by one site (0.48 um)
def plant(args, names):
    layout, top, _ = read_layout(args.base, args.top)
    keys = {name: key for key, name in names.items()}
    if args.plant == "shift":
        active = layout.find_layer(db.LayerInfo(*keys["Activ.drawing"]))
        for instance in top.each_inst():
            if (instance.cell.name.startswith("sg13g2_") and not instance.is_regular_array()
                    and active is not None and not instance.cell.bbox(active).empty()):
                instance.transform(db.DTrans(0.48, 0.0))
                print(f"plant: {instance.cell.name} moved by 0.48 um in {args.top}")
                break
        else:
            raise CannotRun(f"{args.top} places no standard cell with an active area")
    else:
        if args.plant not in keys:
            raise CannotRun(f"{args.plant} is not in the kit's layer table")
        centre = top.dbbox().center()
        box = db.DBox(-1.0, -0.5, 1.0, 0.5).moved(centre.x, centre.y)
        top.shapes(layout.layer(*keys[args.plant])).insert(box)
        print(f"plant: {args.plant} rectangle {box} in {args.top}")
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    return 0


# -----------------------------------------------------------------------------
# Compare and verdict
# -----------------------------------------------------------------------------

def describe(role, path):
    absolute = Path(os.path.abspath(path))
    if absolute.is_relative_to(REPOSITORY):
        return f"{role} {absolute.relative_to(REPOSITORY)}"
    return f"{role} {absolute.name} (outside the repository)"


def compare(args, names, metals, vias):
    started = time.time()
    old = Side(*read_layout(args.base, args.top))
    new = Side(*read_layout(args.new, args.top))
    if abs(old.layout.dbu - new.layout.dbu) > 1e-9:
        raise CannotRun(f"database units differ ({old.layout.dbu} and {new.layout.dbu} um)")

    keys = sorted(used_layers(old.layout, old.top) | used_layers(new.layout, new.top))
    unknown = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unknown:
        raise CannotRun(f"not in the kit's layer table: {', '.join(unknown)}")

    changed, objects, below_top, windows = compare_cells(old, new, keys)

    store = db.DeepShapeStore()
    store.threads = THREADS
    rows = []
    for key in keys:
        kind, mask = classify(names[key], metals, vias)
        differs = key in changed
        area = xor_area(old, new, key, below_top, windows, store) if objects[key] else 0.0
        rows.append((names[key], key, kind, mask, differs, objects[key], area))

    # CSV
    partial = Path(args.out + ".new")
    partial.parent.mkdir(parents=True, exist_ok=True)
    with open(partial, "w", newline="") as handle:
        handle.write(f"# Written by scripts/mask_list.py for {args.top} from {describe('base', args.base)} "
                     f"and {describe('new', args.new)}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["layer", "gds", "class", "mask", "differs", "objects", "xor_um2"])
        for name, (layer, datatype), kind, mask, differs, count, area in rows:
            writer.writerow([name, f"{layer}/{datatype}", kind, "yes" if mask else "no",
                             "yes" if differs else "no", count, f"{area:.4f}"])
    partial.replace(args.out)

    for name, (layer, datatype), kind, mask, differs, count, area in rows:
        if differs:
            print(f"differs {name:<20}{layer:>4}/{datatype:<4}{kind:<10}"
                  f"{count:>8} objects {area:>14.4f} um2")
    print(f"compared {len(keys)} layers of {args.top} in {time.time() - started:.0f} s, "
          f"{sum(1 for row in rows if row[4])} differ, {len(below_top & set(objects))} measured in deep mode")

    order = metals + vias
    remade = {name.split(".")[0] for name, _, kind, mask, differs, _, _ in rows if differs and mask and kind != "base"}
    remade = sorted(remade, key=lambda layer: (order.index(layer) if layer in order else len(order), layer))
    base = [f"{name} {layer}/{datatype}" for name, (layer, datatype), kind, _, differs, _, _ in rows
            if differs and kind in ("base", "marker")]
    if base:
        print(f"re-made masks: {', '.join(remade) or 'none'}")
        print(f"FAIL masks: base layers differ: {', '.join(base)}")
        return 1
    print(f"PASS masks: {', '.join(remade) or 'none'}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant")
    args = parser.parse_args()

    try:
        names, metals, vias = read_kit()
        if args.plant:
            return plant(args, names)
        if not args.new:
            raise CannotRun("--new is not given")
        return compare(args, names, metals, vias)
    except CannotRun as reason:
        print(f"FAIL masks: cannot run, {reason}")
    except Exception as error:
        print(f"FAIL masks: cannot run, {type(error).__name__}: {error}")
    if not args.plant and Path(args.out).exists():
        Path(args.out).unlink()
    return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Mask comparison of two layouts

import argparse
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

METAL_VIA = {"mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"}

FRONT_END = "front end"
METAL = "metal-via"

# Layouts shared with the worker processes, which are forked after reading
layouts = {}


class CompareError(Exception):
    pass


def log(message):
    print(f"mask_diff: {message}", flush=True)


def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        numbers = source.split("@")[0].split("/")
        if len(numbers) != 2 or not all(number.isdigit() for number in numbers):
            continue
        key = (int(numbers[0]), int(numbers[1]))
        names.setdefault(key, name.split(" - ")[0].strip())
    if not names:
        raise CompareError(f"no layer names found in {path}")
    return names


def layer_class(name):
    if name.split(".")[0] in METAL_VIA:
        return METAL
    return FRONT_END


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"missing file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        raise CompareError(f"{path} has no cell {top_name}")
    return layout


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


def shape_key(shape):
    if shape.is_box():
        return ("box", shape.box)
    if shape.is_path():
        return ("path", shape.path)
    if shape.is_polygon() or shape.is_simple_polygon():
        return ("polygon", shape.polygon)
    if shape.is_text():
        return ("text", shape.text)
    return ("other", str(shape), shape.bbox())


def key_box(key):
    if key[0] == "box":
        return key[1]
    if key[0] == "other":
        return key[2]
    return key[1].bbox()


class Side:
    """One layout with the per-cell data that the comparison needs."""

    def __init__(self, layout, top_name):
        self.layout = layout
        self.top = layout.cell(top_name)
        self.layers = layer_indexes(layout)
        self.names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        self.cells = {self.names[index]: index for index in self.top.called_cells()}
        self.cells[top_name] = self.top.cell_index()
        self.tree_layer_cache = {}

    def local_shapes(self, name):
        cell = self.layout.cell(self.cells[name])
        shapes = {}
        for key, index in self.layers.items():
            if cell.shapes(index).is_empty():
                continue
            shapes[key] = Counter(shape_key(shape) for shape in cell.shapes(index).each())
        return shapes

    def instances(self, name):
        cell = self.layout.cell(self.cells[name])
        instances = {}
        for instance in cell.each_inst():
            array = instance.cell_inst
            trans = array.cplx_trans if array.is_complex() else array.trans
            repeat = (array.a, array.b, array.na, array.nb) if array.is_regular_array() else None
            key = (self.names[array.cell_index], trans, repeat)
            instances.setdefault(key, []).append(array)
        return instances

    def tree_layers(self, cell_index):
        if cell_index not in self.tree_layer_cache:
            cell = self.layout.cell(cell_index)
            self.tree_layer_cache[cell_index] = [key for key, index in self.layers.items()
                                                 if not cell.bbox(index).empty()]
        return self.tree_layer_cache[cell_index]

    def array_box(self, array, key):
        return array.bbox(self.layout, self.layers[key])


class Change:
    """Where one layer of one cell may differ, and how many objects changed."""

    def __init__(self):
        self.boxes = []
        self.base_objects = 0
        self.eco_objects = 0


def compare_cell(base, eco, name, changed_layers):
    changes = {}

    def change(key):
        return changes.setdefault(key, Change())

    # Compare the cell's own shapes layer by layer
    base_shapes = base.local_shapes(name)
    eco_shapes = eco.local_shapes(name)
    for key in set(base_shapes) | set(eco_shapes):
        base_counter = base_shapes.get(key, Counter())
        eco_counter = eco_shapes.get(key, Counter())
        for shape, count in (base_counter - eco_counter).items():
            change(key).boxes.append(key_box(shape))
            change(key).base_objects += count
        for shape, count in (eco_counter - base_counter).items():
            change(key).boxes.append(key_box(shape))
            change(key).eco_objects += count

    # Compare the instance lists by cell name and placement
    base_instances = base.instances(name)
    eco_instances = eco.instances(name)
    shared_children = {key[0] for key in base_instances} & {key[0] for key in eco_instances}
    child_changes = {child: changed_layers(child) for child in shared_children}
    for key in set(base_instances) | set(eco_instances):
        base_arrays = base_instances.get(key, [])
        eco_arrays = eco_instances.get(key, [])
        matched = min(len(base_arrays), len(eco_arrays))
        for array in base_arrays[matched:]:
            for layer in base.tree_layers(array.cell_index):
                change(layer).boxes.append(base.array_box(array, layer))
                change(layer).base_objects += 1
        for array in eco_arrays[matched:]:
            for layer in eco.tree_layers(array.cell_index):
                change(layer).boxes.append(eco.array_box(array, layer))
                change(layer).eco_objects += 1
        if matched == 0:
            continue

        # Placements that match but whose cell changed inside
        for layer in child_changes[key[0]]:
            for array in base_arrays[:matched]:
                if layer in base.layers:
                    change(layer).boxes.append(base.array_box(array, layer))
                change(layer).base_objects += 1
            for array in eco_arrays[:matched]:
                if layer in eco.layers:
                    change(layer).boxes.append(eco.array_box(array, layer))
                change(layer).eco_objects += 1
    return changes


def find_changes(base, eco, top_name):
    layer_changes = {}

    def changed_layers(name):
        if name not in layer_changes:
            if name not in base.cells or name not in eco.cells:
                layer_changes[name] = set()
            else:
                layer_changes[name] = set(compare_cell(base, eco, name, changed_layers))
        return layer_changes[name]

    # Compare the subcells bottom-up first, so that recursion stays shallow
    for index in base.layout.each_cell_bottom_up():
        name = base.names[index]
        if name != top_name and name in base.cells:
            changed_layers(name)
    changed_cells = sorted(name for name, layers in layer_changes.items() if layers)
    only_base = sorted(set(base.cells) - set(eco.cells))
    only_eco = sorted(set(eco.cells) - set(base.cells))
    log(f"compared {len(layer_changes)} subcells by name: {len(changed_cells)} changed, "
        f"{len(only_base)} only in base, {len(only_eco)} only in eco")
    for name in changed_cells[:20]:
        log(f"  changed subcell {name}")
    return compare_cell(base, eco, top_name, changed_layers), changed_cells, only_base, only_eco


def clipped(side_name, key, window):
    side = layouts[side_name]
    if key not in side.layers:
        return db.Region(), Counter()
    def iterator():
        return db.RecursiveShapeIterator(side.layout, side.top, side.layers[key], window, False)

    region = db.Region(iterator()) & window
    texts = Counter((text.string, text.trans) for text in db.Texts(iterator()).each())
    return region, texts


def measure_layer(job):
    key, boxes = job
    started = time.time()
    window = db.Region()
    for left, bottom, right, top in boxes:
        # Grow each box by one unit, so that labels on its edge lie inside
        window.insert(db.Box(left - 1, bottom - 1, right + 1, top + 1))
    window.merge()
    base_region, base_texts = clipped("base", key, window)
    eco_region, eco_texts = clipped("eco", key, window)
    difference = base_region ^ eco_region
    labels = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
    return key, difference.area(), difference.count(), labels, window.area(), time.time() - started


def run_jobs(jobs, threads):
    if threads > 1 and len(jobs) > 1:
        with multiprocessing.get_context("fork").Pool(min(threads, len(jobs))) as pool:
            yield from pool.imap_unordered(measure_layer, jobs)
    else:
        for job in jobs:
            yield measure_layer(job)


def layer_label(names, key):
    return names.get(key, f"{key[0]}/{key[1]}")


def write_report(path, arguments, rows, notes):
    lines = ["Mask comparison written by eco/mask_diff.py", "",
             f"Base layout: {arguments.base}",
             f"ECO layout:  {arguments.eco}",
             f"Top cell:    {arguments.top}", ""]
    lines += notes + [""]
    header = ("Layer", "L/D", "Class", "Status", "XOR area (um2)", "XOR polygons", "Labels",
              "Changed objects base/eco")
    table = [header] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for number, row in enumerate(table):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    lines.append("")
    with open(path + ".new", "w") as report:
        report.write("\n".join(lines))
    os.replace(path + ".new", path)


def compare(arguments):
    started = time.time()
    names = read_layer_names(arguments.layer_properties)
    log(f"read {len(names)} layer names from {arguments.layer_properties}")

    # Read both layouts
    base_layout = read_layout(arguments.base, arguments.top)
    log(f"read {arguments.base} in {time.time() - started:.1f} s")
    eco_layout = read_layout(arguments.eco, arguments.top)
    log(f"read {arguments.eco} in {time.time() - started:.1f} s")
    notes = []
    if abs(eco_layout.dbu - base_layout.dbu) > 1e-12:
        # Scale the ECO layout to the base database unit, which can round coordinates
        notes.append(f"The database units differ ({base_layout.dbu} and {eco_layout.dbu} um), "
                     "so the ECO layout was scaled to the base unit before the comparison.")
        log(notes[-1])
        eco_layout.transform(db.ICplxTrans(eco_layout.dbu / base_layout.dbu))
        eco_layout.dbu = base_layout.dbu
    base = Side(base_layout, arguments.top)
    eco = Side(eco_layout, arguments.top)
    layouts["base"] = base
    layouts["eco"] = eco

    # Find the placements and shapes that differ
    changes, changed_cells, only_base, only_eco = find_changes(base, eco, arguments.top)
    log(f"compared the structure in {time.time() - started:.1f} s, "
        f"{len(changes)} layers have changed objects")
    if changed_cells:
        notes.append(f"Subcells that differ by content: {', '.join(changed_cells)}")
    if only_base:
        notes.append(f"Subcells only in the base layout: {', '.join(only_base)}")
    if only_eco:
        notes.append(f"Subcells only in the ECO layout: {', '.join(only_eco)}")

    # Measure the flat difference inside the changed areas only
    jobs = []
    for key, change in sorted(changes.items()):
        boxes = [(box.left, box.bottom, box.right, box.top) for box in change.boxes if not box.empty()]
        jobs.append((key, boxes))
    results = {}
    for key, area, polygons, labels, window, seconds in run_jobs(jobs, arguments.threads):
        results[key] = (area, polygons, labels)
        window_area = window * base_layout.dbu ** 2
        log(f"{layer_label(names, key)} ({key[0]}/{key[1]}): XOR {area * base_layout.dbu ** 2:.3f} um2 "
            f"in {polygons} polygons, {labels} labels, window {window_area:.1f} um2, {seconds:.1f} s")

    # Decide each layer
    rows = []
    failing = []
    all_layers = set(base.layers) | set(eco.layers)
    order = sorted(all_layers, key=lambda key: (layer_class(layer_label(names, key)) != FRONT_END, key))
    for key in order:
        label = layer_label(names, key)
        kind = layer_class(label)
        area, polygons, labels = results.get(key, (0, 0, 0))
        change = changes.get(key, Change())
        differs = area > 0 or labels > 0
        status = "differs" if differs else "same"
        if key not in eco.layers:
            status, differs = "only in base", True
        elif key not in base.layers:
            status, differs = "only in eco", True
        if differs and kind == FRONT_END:
            failing.append(f"{label} ({key[0]}/{key[1]})")
        rows.append((label, f"{key[0]}/{key[1]}", kind, status, f"{area * base_layout.dbu ** 2:.3f}",
                     str(polygons), str(labels), f"{change.base_objects}/{change.eco_objects}"))
    differing = [row[0] for row in rows if row[3] != "same"]
    verdict = (f"FAIL: front-end layers differ: {', '.join(failing)}" if failing
               else "PASS: every front-end layer is identical")
    notes.append(f"{len(rows)} layers compared, {len(differing)} differ. {verdict}")
    notes.append("Changed objects counts the top cell's shapes and placements that have no exact "
                 "counterpart in the other layout, on the layers that they carry.")
    write_report(arguments.out, arguments, rows, notes)
    log(f"layers that differ: {', '.join(differing) if differing else 'none'}")
    log(f"wrote {arguments.out} in {time.time() - started:.1f} s")
    log(verdict)
    return 1 if failing else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the masks of two GDS layouts layer by layer.")
    parser.add_argument("--base", required=True, help="GDS of the base revision")
    parser.add_argument("--eco", required=True, help="GDS of the ECO revision")
    parser.add_argument("--top", required=True, help="top cell name, the same in both files")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--threads", type=int, default=1, help="worker processes for the layer comparison")
    default_properties = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.tech/klayout/tech/sky130A.lyp")
    parser.add_argument("--layer-properties", default=default_properties,
                        help="KLayout layer properties file that names the layers")
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except CompareError as error:
        log(f"error: {error}")
        return 2
    except Exception as error:
        log(f"error: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())

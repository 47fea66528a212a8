#!/usr/bin/env python3
# Starting and final utilization

import argparse
import os
import re

import checklib

NAME = "utilization"
PHYSICAL = re.compile(r"__(fill|decap)_\d+$")
TAP = re.compile(r"__tapvpwrvgnd_\d+$")


def read_settings(paths):
    # Read the product's settings, then a derivative's over them
    settings = {}
    for path in paths:
        for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", open(path).read(), re.M):
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_sizes(paths):
    # Width and height of every LEF macro, and whether it is a block
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            block = re.search(r"CLASS\s+BLOCK", macro.group(2)) is not None
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


def read_core(path, drop_rows=0.0):
    # Core box from the rows of a DEF, in um, and the DEF's units
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise ValueError(f"{path} has no rows")
    if drop_rows:
        bottom = min(int(row[2]) for row in rows)
        top = max(int(row[2]) for row in rows)
        rows = [row for row in rows if int(row[2]) < bottom + (1 - drop_rows) * (top - bottom)]
        print(f"utilization: fault case, the rows in the top {100 * drop_rows:.0f}% of {path} left out")
    boxes = []
    for _, x, y, count_x, _, step_x, _ in rows:
        x, y, count_x, step_x = int(x), int(y), int(count_x), int(step_x)
        boxes.append((x, y, x + count_x * step_x))
    heights = sorted({box[1] for box in boxes})
    if len(heights) < 2:
        raise ValueError(f"{path} has a single row")
    height = heights[1] - heights[0]
    x1 = min(box[0] for box in boxes)
    y1 = min(box[1] for box in boxes)
    x2 = max(box[2] for box in boxes)
    y2 = max(box[1] for box in boxes) + height
    return tuple(value / units for value in (x1, y1, x2, y2)), units


def netlist_area(path, sizes):
    cells = 0.0
    macros = 0.0
    unknown = set()
    for master in re.findall(r"^\s*(sky130_\w+)\s+\S+\s*\(", open(path).read(), re.M):
        if master not in sizes:
            unknown.add(master)
            continue
        width, height, block = sizes[master]
        if block:
            macros += width * height
        else:
            cells += width * height
    return cells, macros, unknown


def layout_area(path, sizes):
    # Split the components of a DEF into cells, taps, macros and fill
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = dict.fromkeys(areas, 0)
    unknown = set()
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path} announces {section.group(1)} components, {len(components)} were read")
    for _, master in components:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height, block = sizes[master]
        kind = "macros" if block else "fill" if PHYSICAL.search(master) else "taps" if TAP.search(master) else "cells"
        areas[kind] += width * height
        counts[kind] += 1
    return areas, counts, unknown


def main():
    parser = argparse.ArgumentParser(description="Check the frozen core and report the starting and final utilization")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--final", required=True, help="DEF of the final stage")
    parser.add_argument("--settings", action="append", help="settings file, repeatable, later ones override")
    parser.add_argument("--drop-rows", type=float, default=0.0, help="fault case: leave out this share of the rows")
    checklib.add_arguments(parser)
    arguments = parser.parse_args()
    name = arguments.name or NAME
    expect = arguments.expect_fail

    arguments.settings = arguments.settings or ["flow/settings.tcl"]
    missing = checklib.require([arguments.synth, arguments.floorplan, arguments.final] + arguments.settings)
    if missing:
        return checklib.finish(name, missing, expect)
    settings = read_settings(arguments.settings)
    lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")]
    lefs += [os.path.join(settings["view_dir"], master + ".lef") for master in settings["sram_masters"]]
    missing = checklib.require(lefs)
    if missing:
        return checklib.finish(name, missing, expect)
    sizes = read_sizes(lefs)
    sized_for = 100 * float(settings["core_utilization"])
    frozen = (float(settings["core_width"]), float(settings["core_height"]))
    # Refuse inputs of different runs, such as a synthesis newer than the layout
    order = (arguments.synth, arguments.floorplan, arguments.final)
    for path in order:
        checklib.describe(path)
    for earlier, later in zip(order, order[1:]):
        if os.path.getmtime(earlier) > os.path.getmtime(later):
            return checklib.finish(name, f"{earlier} is newer than {later}, so they come from different runs", expect)

    # Starting utilization: synthesized cells and macros over the floorplan's core
    try:
        core, units = read_core(arguments.floorplan, arguments.drop_rows)
        final_core, _ = read_core(arguments.final)
        layout, counts, unknown_layout = layout_area(arguments.final, sizes)
    except ValueError as error:
        return checklib.finish(name, str(error), expect)
    cells, macros, unknown = netlist_area(arguments.synth, sizes)
    if unknown or unknown_layout:
        return checklib.finish(name, f"cells without a LEF: {sorted(unknown | unknown_layout)[:5]}", expect)
    core_size = (core[2] - core[0], core[3] - core[1])
    core_area = core_size[0] * core_size[1]
    start = 100 * (cells + macros) / core_area
    print(f"utilization: core {core_size[0]:.2f} x {core_size[1]:.2f} um, {core_area:.0f} um2, "
          f"frozen at {frozen[0]:.2f} x {frozen[1]:.2f} um")
    print(f"utilization: synthesized cells {cells:.0f} um2, macros {macros:.0f} um2")
    print(f"utilization: starting {start:.2f}%, outline sized for {sized_for:.0f}%")

    # Final utilization: cells, taps and macros of the routed layout
    final = 100 * (layout["cells"] + layout["taps"] + layout["macros"]) / core_area
    print(f"utilization: final layout {counts['cells']} cells {layout['cells']:.0f} um2, {counts['taps']} taps "
          f"{layout['taps']:.0f} um2, {counts['macros']} macros {layout['macros']:.0f} um2, "
          f"{counts['fill']} fill and decap cells left out")
    free = 100 * (layout["cells"] + layout["taps"]) / (core_area - layout["macros"])
    print(f"utilization: final {final:.2f}% (cells, taps and macros), cells and taps {free:.2f}% of the core "
          f"outside the macros")

    failure = None
    if any(round(size * units) != round(planned * units) for size, planned in zip(core_size, frozen)):
        failure = (f"floorplan core {core_size[0]:.3f} x {core_size[1]:.3f} um, "
                   f"frozen at {frozen[0]:.3f} x {frozen[1]:.3f} um")
    elif any(abs(a - b) > 0.01 for a, b in zip(core, final_core)):
        failure = f"the final core {final_core} differs from the floorplan's {core}"
    elif macros != layout["macros"]:
        failure = f"macro area {layout['macros']:.0f} um2 in the layout, {macros:.0f} um2 synthesized"
    return checklib.finish(name, failure, expect)


if __name__ == "__main__":
    checklib.main_guard(NAME, main)

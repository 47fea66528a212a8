#!/usr/bin/env python3
# Mask comparison test

import argparse
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

POLY = (66, 20)
DIFF = (65, 20)
LI1 = (67, 20)
LI1_LABEL = (67, 5)
MET1 = (68, 20)
VIA = (68, 44)
MET2 = (69, 20)
TOP = "chip"


def add_box(layout, cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.Box(left, bottom, right, top))


def build(path, edit=None):
    layout = db.Layout()
    layout.dbu = 0.001

    # Draw two logic cells and a via cell
    inverter = layout.create_cell("inverter")
    add_box(layout, inverter, DIFF, 100, 100, 900, 1900)
    add_box(layout, inverter, POLY, 400, 0, 550, 2000)
    add_box(layout, inverter, LI1, 0, 0, 1000, 300)
    add_box(layout, inverter, MET1, 0, 0, 1000, 480)
    inverter.shapes(layout.layer(*LI1_LABEL)).insert(db.Text("Y", db.Trans(800, 150)))
    nand = layout.create_cell("nand")
    add_box(layout, nand, DIFF, 100, 100, 1700, 1900)
    add_box(layout, nand, POLY, 400, 0, 550, 2000)
    add_box(layout, nand, POLY, 1000, 0, 1150, 2000)
    add_box(layout, nand, LI1, 0, 1700, 1800, 2000)
    add_box(layout, nand, MET1, 0, 1520, 1800, 2000)
    via = layout.create_cell("via12")
    add_box(layout, via, MET1, -130, -130, 130, 130)
    add_box(layout, via, VIA, -75, -75, 75, 75)
    add_box(layout, via, MET2, -130, -130, 130, 130)

    # Place the cells and route the top cell
    top = layout.create_cell(TOP)
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(nand.cell_index(), db.Trans(2000, 0)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Trans.M0, 5000, 4000)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 6000), db.Vector(1000, 0), db.Vector(0, 2000), 4, 2))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(500, 2500)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(3000, 2500)))
    top.shapes(layout.layer(*MET1)).insert(db.Path([db.Point(500, 2500), db.Point(500, 300)], 140))
    top.shapes(layout.layer(*MET2)).insert(db.Path([db.Point(500, 2500), db.Point(3000, 2500)], 140))
    if edit:
        edit(layout, top)
    layout.write(path)


def metal_edit(layout, top):
    top.shapes(layout.layer(*MET1)).insert(db.Path([db.Point(3000, 2500), db.Point(3000, 5000)], 140))
    add_box(layout, top, VIA, 2925, 4925, 3075, 5075)


def poly_edit(layout, top):
    add_box(layout, layout.cell("nand"), POLY, 1400, 0, 1550, 2000)


def move_edit(layout, top):
    for instance in top.each_inst():
        if instance.cell.name == "nand":
            instance.transform(db.Trans(200, 0))


def flatten_edit(layout, top):
    # Flatten one placement, which keeps the masks exactly as they are
    for instance in top.each_inst():
        if instance.cell.name == "nand":
            instance.flatten()
            return
    raise RuntimeError("no placement of nand to flatten")


def new_layer_edit(layout, top):
    add_box(layout, top, (81, 4), 0, 0, 4000, 2000)


def run_case(script, work, name, base, eco, expected_code, expected_status, changed_objects=()):
    report = os.path.join(work, f"{name}.txt")
    if os.path.exists(report):
        os.remove(report)
    command = [sys.executable, script, "--base", base, "--eco", eco, "--top", TOP, "--out", report]
    print(f"test_mask_diff: case {name}: {' '.join(command)}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    problems = []
    if result.returncode != expected_code:
        problems.append(f"exit code {result.returncode}, expected {expected_code}")
    statuses = {}
    objects = {}
    if expected_status:
        if not os.path.exists(report):
            problems.append(f"no report {report}")
        else:
            for line in open(report):
                columns = re.split(r"\s{2,}", line.strip())
                if len(columns) == 8 and re.fullmatch(r"\d+/\d+", columns[1]):
                    statuses[columns[1]] = columns[3]
                    objects[columns[1]] = columns[7]
            if not statuses:
                problems.append("the report has no layer table")
    for layer, status in (expected_status or {}).items():
        found = statuses.get(f"{layer[0]}/{layer[1]}", "missing")
        if found != status:
            problems.append(f"layer {layer[0]}/{layer[1]} is '{found}', expected '{status}'")

    # Require changed objects where the case changes the structure only
    for layer in changed_objects:
        if objects.get(f"{layer[0]}/{layer[1]}", "0/0") == "0/0":
            problems.append(f"layer {layer[0]}/{layer[1]} shows no changed objects")
    differing = sorted(key for key, status in statuses.items() if status != "same")
    listing = ", ".join(differing) or "none"
    print(f"test_mask_diff: case {name}: exit {result.returncode}, differing layers: {listing}")
    if problems:
        print(result.stdout + result.stderr)
        for problem in problems:
            print(f"test_mask_diff: FAIL {name}: {problem}")
    else:
        print(f"test_mask_diff: pass {name}")
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Check the mask comparison on small layouts.")
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--script", default=os.path.join(here, "..", "..", "eco", "mask_diff.py"))
    arguments = parser.parse_args()
    script = os.path.abspath(arguments.script)

    with tempfile.TemporaryDirectory(prefix="mask_diff_") as work:
        print(f"test_mask_diff: writing layouts to {work}")
        layouts = {}
        for name, edit in (("base", None), ("metal", metal_edit), ("poly", poly_edit), ("move", move_edit),
                           ("flatten", flatten_edit), ("new_layer", new_layer_edit)):
            layouts[name] = os.path.join(work, f"{name}.gds")
            build(layouts[name], edit)
        missing = os.path.join(work, "missing.gds")
        same = {layer: "same" for layer in (POLY, DIFF, LI1, LI1_LABEL, MET1, VIA, MET2)}

        cases = [
            ("identical", layouts["base"], layouts["base"], 0, same),
            ("metal", layouts["base"], layouts["metal"], 0, {**same, MET1: "differs", VIA: "differs"}),
            ("flatten", layouts["base"], layouts["flatten"], 0, same, (POLY, DIFF, LI1, MET1)),
            ("poly", layouts["base"], layouts["poly"], 1, {**same, POLY: "differs"}),
            ("move", layouts["base"], layouts["move"], 1,
             {**same, POLY: "differs", DIFF: "differs", LI1: "differs", MET1: "differs"}),
            ("new_layer", layouts["base"], layouts["new_layer"], 1, {**same, (81, 4): "only in eco"}),
            ("missing_file", layouts["base"], missing, 2, None),
        ]
        results = [run_case(script, work, *case) for case in cases]

        # Ask for a top cell that the files do not have
        report = os.path.join(work, "no_top.txt")
        command = [sys.executable, script, "--base", layouts["base"], "--eco", layouts["base"],
                   "--top", "absent", "--out", report]
        print(f"test_mask_diff: case no_top: {' '.join(command)}")
        code = subprocess.run(command, capture_output=True, text=True).returncode
        print(f"test_mask_diff: case no_top: exit {code}")
        if code != 2:
            print(f"test_mask_diff: FAIL no_top: exit code {code}, expected 2")
        results.append(code == 2)

    failed = results.count(False)
    if failed:
        print(f"test_mask_diff: FAILED {failed} of {len(results)} cases")
        return 1
    print(f"test_mask_diff: all {len(results)} cases pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

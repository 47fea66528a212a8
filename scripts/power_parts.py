#!/usr/bin/env python3
"""Power by part from sign-off's power results, as a table for the run record.

Each --run names a column and a sign-off output folder that holds report.json
and power/instances.tsv. The SRAM allowance is the limits' power per macro,
summed over the SRAM instances of the instance table, and the SRAM view is
those instances' own power in the table. Flops, clock tree and logic are
sign-off's sequential, clock and combinational groups. The script fails when
a figure is missing or the parts do not add up to sign-off's totals.
"""

import argparse
import csv
import json
import os
import sys
import tomllib

TOLERANCE_MW = 0.01


def read_run(folder, allowance_of):
    report_file = os.path.join(folder, "report.json")
    table_file = os.path.join(folder, "power", "instances.tsv")
    for path in (report_file, table_file):
        if not os.path.isfile(path):
            raise ValueError(f"no file {path}")
    with open(report_file) as handle:
        figures = json.load(handle).get("figures", {})
    names = ["power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw",
             "combinational_power_mw", "pad_power_mw"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ValueError(f"{report_file} has no figure {', '.join(missing)}")

    view = 0.0
    allowance = 0.0
    macros = 0
    with open(table_file, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] in allowance_of:
                view += 1e3 * float(row["total_w"])
                allowance += allowance_of[row["cell"]]
                macros += 1
    if macros == 0:
        raise ValueError(f"{table_file} lists no SRAM instance")

    parts = {
        "macros": macros,
        "allowance": allowance,
        "view": view,
        "flops": figures["sequential_power_mw"],
        "clock": figures["clock_power_mw"],
        "logic": figures["combinational_power_mw"],
        "cells": figures["power_mw"] - figures["macro_power_mw"],
        "total": figures["power_mw"],
    }
    if abs(allowance + view - figures["macro_power_mw"]) > TOLERANCE_MW:
        raise ValueError(f"{folder}: allowance {allowance:.3f} and view {view:.3f} mW do not make "
                         f"the macro power {figures['macro_power_mw']:.3f} mW")
    groups = parts["flops"] + parts["clock"] + parts["logic"] + figures["pad_power_mw"]
    if abs(groups - parts["cells"]) > TOLERANCE_MW:
        raise ValueError(f"{folder}: the groups make {groups:.3f} mW, the standard cells "
                         f"{parts['cells']:.3f} mW")
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="column label and sign-off output folder")
    arguments = parser.parse_args()

    try:
        with open(arguments.limits, "rb") as handle:
            allowance_of = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        if not allowance_of:
            raise ValueError(f"{arguments.limits} has no [power] macro_mw")
        columns = []
        for item in arguments.run:
            label, separator, folder = item.partition("=")
            if not separator:
                raise ValueError(f"--run {item} is not LABEL=FOLDER")
            columns.append((label, read_run(folder, allowance_of)))
    except (ValueError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"power parts: FAIL, {error}")
        return 1

    rows = [
        ("SRAM allowance (limits)", "allowance"),
        ("SRAM clock pins (view)", "view"),
        ("flops", "flops"),
        ("clock tree", "clock"),
        ("logic", "logic"),
        ("standard cells", "cells"),
        ("total", "total"),
    ]
    print(".. list-table::")
    print("   :header-rows: 1")
    print("")
    print("   * - mW")
    for label, _ in columns:
        print(f"     - {label}")
    for title, key in rows:
        print(f"   * - {title}")
        for _, parts in columns:
            print(f"     - {parts[key]:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

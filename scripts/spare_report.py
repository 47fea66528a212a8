#!/usr/bin/env python3
# Spare cell report

import argparse
import os
import re
import statistics
import sys

TARGET = 60.0
GATING_SIDE = 100.0
SIDES = (100.0, 50.0)
# The matcher's input register, whatever kind of flop synthesis mapped it to
MATCHER_REGISTER = re.compile(r"^u_matcher\.hit_valid\$_DFF_\w+_$")
REGISTER_PORT = re.compile(r"^u_regs\.")
READ_DATA = re.compile(r"^u_regs\.held_rdata\[\d+\]")
TIE_CELL = "conb_1"

SPARE = re.compile(r"^spare_(?P<island>[a-z]+\d*(?:_\d+)?)_(?:(?P<serial>\d+)_(?P<cell>[a-z]\w*)|tie(?P<tie>\d+))$")
FILL = re.compile(r"__(fill|decap)_\d+$")
TAP = re.compile(r"__tapvpwrvgnd_\d+$")
FLOP = re.compile(r"^(s|e|se)?df")
DIODE = re.compile(r"^diode_")
ROTATED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "FN", "FS"} | ROTATED
LOCATED = {"PLACED", "FIXED", "COVER"}
ISLAND_ORDER = {"m": 0, "r": 1, "c": 2, "s": 3, "g": 4}

sys.stdout.reconfigure(line_buffering=True)


class InputError(Exception):
    pass


def say(message):
    print(f"spares: {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def short_cell(master):
    return master.split("__", 1)[1] if "__" in master else master


def read_lefs(paths):
    # Size and class of every macro, and the size of every site
    macros = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no LEF {path}")
        say(f"reading {path}")
        owner = None
        kind = None
        nested = None
        size = None
        cell_class = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if owner is None:
                if words[0] in ("MACRO", "SITE") and len(words) >= 2:
                    owner, kind, nested, size, cell_class = words[1], words[0], None, None, None
                continue
            if nested is not None:
                # A pin ends with END and its name, an OBS block with a bare END
                if words[0] == "END" and words[1:] == ([nested] if nested else []):
                    nested = None
                continue
            if words[0] == "END" and words[1:2] == [owner]:
                if size is None:
                    raise InputError(f"{path}:{number}: {kind} {owner} has no SIZE")
                if kind == "MACRO":
                    macros[owner] = (size[0], size[1], cell_class == "BLOCK")
                else:
                    sites[owner] = size
                owner = None
            elif words[0] == "PIN" and len(words) >= 2:
                nested = words[1]
            elif words[0] == "OBS":
                nested = ""
            elif words[0] == "SIZE":
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: unreadable SIZE: {line.strip()}")
            elif words[0] == "CLASS" and len(words) >= 2:
                cell_class = words[1].rstrip(";")
        if owner is not None:
            raise InputError(f"{path}: {kind} {owner} has no END")
    return macros, sites


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"no DEF {path}")
    say(f"reading {path}")
    text = open(path).read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    design = design.group(1) if design else "(unnamed)"

    rows = []
    for match in re.finditer(r"^\s*ROW\s+(.*?);", text, re.M | re.S):
        words = match.group(1).split()
        try:
            if words[5] != "DO" or words[7] != "BY":
                raise ValueError
            x, y, count_x, count_y = int(words[2]), int(words[3]), int(words[6]), int(words[8])
            step_x, step_y = (int(words[10]), int(words[11])) if words[9:10] == ["STEP"] else (0, 0)
        except (IndexError, ValueError):
            raise InputError(f"{path}: unreadable ROW {' '.join(words)}")
        rows.append((words[1], x, y, count_x, count_y, step_x, step_y))

    start = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^\s*END\s+COMPONENTS\b", text[start.end():] if start else "", re.M)
    if not start or not end:
        raise InputError(f"{path} has no COMPONENTS section")
    declared = int(start.group(1))
    body = text[start.end():start.end() + end.start()]
    del text

    components = []
    statement = []
    for match in re.finditer(r'"[^"]*"|\S+', body):
        token = match.group()
        if token != ";":
            statement.append(token)
            continue
        components.append(read_component(path, statement, units))
        statement = []
    if statement:
        raise InputError(f"{path}: component without its closing ';': {' '.join(statement[:8])}")
    if len(components) != declared:
        raise InputError(f"{path} declares {declared} components, {len(components)} were read")
    return design, units, rows, components


def read_component(path, words, units):
    # - name cell [+ option ...], with the placement as one of the options
    if len(words) < 3 or words[0] != "-" or words[2] == "+":
        raise InputError(f"{path}: unreadable component: {' '.join(words[:8])}")
    name = unescape(words[1])
    cell = words[2]
    status = None
    x = y = None
    orient = "N"
    index = 3
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        keyword = words[index + 1] if index + 1 < len(words) else ""
        if keyword in LOCATED:
            place = words[index + 2:index + 7]
            try:
                if place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                    raise ValueError
                x, y, orient = int(place[1]) / units, int(place[2]) / units, place[4]
            except (IndexError, ValueError):
                raise InputError(f"{path}: unreadable placement of {name}: {' '.join(words[index:index + 7])}")
            status = keyword
            index += 7
        elif keyword == "UNPLACED":
            status = keyword
            index += 2
        else:
            index += 1
    return (name, cell, status or "UNPLACED", x, y, orient)


def core_box(rows, sites, units):
    # Bounding box of the rows in um. A site missing from the LEF takes the
    # row pitch as its height, which holds for rows of one height.
    if not rows:
        raise InputError("the DEF has no ROW statements")
    pitches = sorted({row[2] for row in rows})
    pitch = min((b - a for a, b in zip(pitches, pitches[1:])), default=0)
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site in sites:
            width, height = sites[site][0] * units, sites[site][1] * units
        elif pitch > 0:
            width, height = step_x, pitch
        else:
            raise InputError(f"site {site} is not in the LEF and the DEF has a single row height")
        x0, y0 = min(x0, x), min(y0, y)
        x1 = max(x1, x + (count_x - 1) * step_x + width)
        y1 = max(y1, y + (count_y - 1) * step_y + height)
    return tuple(value / units for value in (x0, y0, x1, y1))


def island_key(island):
    numbers = tuple(int(value) for value in re.findall(r"\d+", island))
    return (ISLAND_ORDER.get(island[0], len(ISLAND_ORDER)), island[0], numbers, island)


def format_table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(text) for text in column) for column in zip(headers, *cells)]
    numeric = [cells != [] and all(re.fullmatch(r"-|-?[\d.]+%?", row[i]) for row in cells) for i in range(len(headers))]

    def line(values):
        return "  ".join(value.rjust(width) if number else value.ljust(width)
                         for value, width, number in zip(values, widths, numeric)).rstrip()

    return [line(headers), line(["-" * width for width in widths])] + [line(row) for row in cells]


def overlap(low_a, high_a, low_b, high_b):
    return max(0.0, min(high_a, high_b) - max(low_a, low_b))


def window_figures(placed, centre, side, core):
    # Cell and macro area inside a square window, clipped to the core
    x0 = max(centre[0] - side / 2, core[0])
    y0 = max(centre[1] - side / 2, core[1])
    x1 = min(centre[0] + side / 2, core[2])
    y1 = min(centre[1] + side / 2, core[3])
    if x1 <= x0 or y1 <= y0:
        raise InputError(f"the {side:.0f} um window at {centre[0]:.1f} {centre[1]:.1f} lies outside the core")
    cells = macros = spares = 0.0
    count = spare_count = 0
    for kind, left, bottom, right, top in placed:
        width = overlap(left, right, x0, x1)
        height = overlap(bottom, top, y0, y1)
        if width <= 0 or height <= 0:
            continue
        if kind == "block":
            macros += width * height
        else:
            cells += width * height
            count += 1
        if kind == "spare":
            spares += width * height
            spare_count += 1
    area = (x1 - x0) * (y1 - y0)
    free = area - macros
    if free <= 0:
        raise InputError(f"the {side:.0f} um window at {centre[0]:.1f} {centre[1]:.1f} holds no standard cell area")
    return {"area": area, "macros": macros, "cells": cells, "count": count, "spares": spares,
            "spare_count": spare_count, "utilization": 100 * cells / free, "without": 100 * (cells - spares) / free}


def read_trial(path):
    # Cell count of each module of the trial netlist; a generate loop of N
    # turns counts its instances N times
    counts = {}
    module = None
    repeat = 1
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read the trial netlist {path}: {error}")
    for line in text.splitlines():
        match = re.match(r"^\s*module\s+trial_(\w+)", line)
        if match:
            module = match.group(1)
            counts[module] = {}
            continue
        match = re.search(r"for\s*\(\s*\w+\s*=\s*0\s*;\s*\w+\s*<\s*(\d+)\s*;", line)
        if match:
            repeat = int(match.group(1))
            continue
        if re.match(r"^\s*end\s*$", line):
            repeat = 1
            continue
        match = re.match(r"^\s*sky130_fd_sc_hd__(\w+)\s+u_\w+\s*\(", line)
        if match:
            if module is None:
                raise InputError(f"{path}: instance outside a module")
            counts[module][match.group(1)] = counts[module].get(match.group(1), 0) + repeat
    if not counts or not any(counts.values()):
        raise InputError(f"{path} holds no trial module with cells")
    return counts


def trial_kind(island):
    if island == "m":
        return "matcher"
    if island == "r":
        return "read"
    if island == "e":
        return "enable"
    if re.fullmatch(r"s\d+", island):
        return "stop"
    return None


def main():
    parser = argparse.ArgumentParser(description="Report the spare cells of a layout and the density around them")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell or macro sizes (repeatable)")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--trial", help="trial netlist; each island of a kind must hold twice its count of each cell")
    arguments = parser.parse_args()

    # Remove an earlier report, so that a run that cannot finish leaves none
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    macros, sites = read_lefs(arguments.lef)
    design, units, rows, components = read_def(arguments.def_path)
    core = core_box(rows, sites, units)
    say(f"{design}: {len(components)} components, {len(rows)} rows, core {core[0]:.2f} {core[1]:.2f} "
        f"{core[2]:.2f} {core[3]:.2f} um, {len(macros)} LEF macros")

    missing = sorted({cell for _, cell, *_ in components if cell not in macros})
    if missing:
        raise InputError(f"{len(missing)} cells of the DEF are not in the LEF: {' '.join(missing[:10])}")

    # Sort the components into spares, logic cells and the rest
    spares = []
    logic_count = 0
    placed = []
    boxes = {}
    failures = []
    for name, cell, status, x, y, orient in components:
        width, height, block = macros[cell]
        if orient in ROTATED:
            width, height = height, width
        if x is not None:
            boxes[name] = (x, y, x + width, y + height)
        physical = FILL.search(cell) is not None
        if x is not None and not physical:
            kind = "block" if block else "spare" if name.startswith("spare_") else "cell"
            placed.append((kind, x, y, x + width, y + height))
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match:
                raise InputError(f"spare name {name} does not read as spare_<island>_<serial>_<cell> "
                                 f"or spare_<island>_tie<N>")
            tie = match.group("tie") is not None
            if tie and short_cell(cell) != TIE_CELL:
                failures.append(f"{name} is a {cell}, not a tie cell {TIE_CELL}")
            if not tie and short_cell(cell) != match.group("cell"):
                failures.append(f"{name} is a {cell}, not the cell its name gives")
            spares.append({"name": name, "cell": short_cell(cell), "island": match.group("island"), "tie": tie,
                           "status": status, "x": x, "y": y, "area": width * height})
        elif not block and not physical and not TAP.search(cell):
            logic_count += 1
    if not spares:
        raise InputError("the DEF has no spare cells (no component named spare_*)")
    if logic_count == 0:
        raise InputError("the DEF has no logic cells")
    say(f"{len(spares)} spare cells, {logic_count} logic cells")

    # Window centres
    def centre(name):
        x0, y0, x1, y1 = boxes[name]
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    def median_centre(pattern, label):
        centres = [centre(name) for name in boxes if pattern.search(name)]
        if not centres:
            raise InputError(f"no placed instance matches {label}")
        return (statistics.median(x for x, _ in centres), statistics.median(y for _, y in centres)), len(centres)

    matcher_register = [name for name in boxes if MATCHER_REGISTER.match(name)]
    if not matcher_register:
        raise InputError("no placed instance u_matcher.hit_valid$_DFF_*_")
    if len(matcher_register) > 1:
        raise InputError(f"{len(matcher_register)} placed instances of the register u_matcher.hit_valid")
    matcher_register = matcher_register[0]
    port_centre, port_count = median_centre(REGISTER_PORT, "u_regs.*")
    read_centre, read_count = median_centre(READ_DATA, "u_regs.held_rdata[*]")
    windows = [("matcher input register", f"{matcher_register}, cell centre", centre(matcher_register)),
               ("register port", f"median of {port_count} u_regs.* instances", port_centre),
               ("read-data registers", f"median of {read_count} u_regs.held_rdata[*] instances", read_centre)]

    # Islands
    islands = {}
    for spare in spares:
        islands.setdefault(spare["island"], []).append(spare)
    order = sorted(islands, key=island_key)
    for island in order:
        islands[island].sort(key=lambda spare: (spare["tie"], spare["name"]))
    flops = sorted({spare["cell"] for spare in spares if not spare["tie"] and FLOP.match(spare["cell"])})
    say(f"{len(order)} islands: {' '.join(order)}")

    lines = [f"Spare cells of {design}",
             f"Written by scripts/spare_report.py from {arguments.def_path}",
             "",
             "Islands",
             "=======",
             "",
             "Cells are the spare cells without the tie cells. The centre is the median of the",
             "lower-left corners of the island's cells, in um.",
             ""]
    table = []
    totals = {"cells": 0, "ties": 0, "area": 0.0}
    for island in order:
        members = islands[island]
        cells = [spare for spare in members if not spare["tie"]]
        located = [spare for spare in members if spare["x"] is not None]
        row = [island,
               f"{statistics.median(s['x'] for s in located):.1f}" if located else "-",
               f"{statistics.median(s['y'] for s in located):.1f}" if located else "-",
               len(cells), len(members) - len(cells)]
        row += [sum(spare["cell"] == flop for spare in cells) for flop in flops]
        area = sum(spare["area"] for spare in members)
        row.append(f"{area:.1f}")
        table.append(row)
        totals["cells"] += len(cells)
        totals["ties"] += len(members) - len(cells)
        totals["area"] += area
    flop_totals = [sum(spare["cell"] == flop for spare in spares if not spare["tie"]) for flop in flops]
    table.append(["all", "-", "-", totals["cells"], totals["ties"]] + flop_totals + [f"{totals['area']:.1f}"])
    lines += format_table(["Island", "x", "y", "Cells", "Tie cells"] + flops + ["Area (um2)"], table)

    flop_count = sum(flop_totals)
    total = totals["cells"] + totals["ties"]
    lines += ["",
              "Totals",
              "------",
              ""]
    lines += format_table(["Item", "Count"], [
        ["Spare cells without tie cells", totals["cells"]],
        [f"Tie cells ({TIE_CELL})", totals["ties"]],
        ["Spare flops", flop_count]] +
        [[f"Spare flops {flop}", count] for flop, count in zip(flops, flop_totals)] + [
        ["Logic cells (not spare, SRAM, tap, fill or decap)", logic_count],
        ["Spare cells without tie cells, share of logic cells", f"{100 * totals['cells'] / logic_count:.2f}%"],
        ["Spare cells with tie cells, share of logic cells", f"{100 * total / logic_count:.2f}%"]])

    # Contents, with islands of the same contents on one line
    groups = {}
    for island in order:
        counts = {}
        for spare in islands[island]:
            counts[spare["cell"]] = counts.get(spare["cell"], 0) + 1
        contents = ", ".join(f"{cell} {counts[cell]}" for cell in sorted(counts))
        groups.setdefault(contents, []).append(island)
    lines += ["",
              "Cell types by island",
              "--------------------",
              ""]
    for contents, members in groups.items():
        lines.append(f"{' '.join(members)}:")
        lines.append(f"    {contents}")

    # Types over all islands
    by_type = {}
    for spare in spares:
        entry = by_type.setdefault(spare["cell"], {"count": 0, "islands": set(), "area": 0.0})
        entry["count"] += 1
        entry["islands"].add(spare["island"])
        entry["area"] += spare["area"]
    lines += ["",
              "Cell types",
              "==========",
              ""]
    lines += format_table(["Cell", "Kind", "Count", "Islands", "Area (um2)"], [
        [cell, "tie" if cell == TIE_CELL else "flop" if FLOP.match(cell) else "diode" if DIODE.match(cell) else "gate",
         entry["count"], len(entry["islands"]), f"{entry['area']:.1f}"]
        for cell, entry in sorted(by_type.items())])

    # Contents against the trial netlist
    if arguments.trial:
        trial = read_trial(arguments.trial)
        lines += ["",
                  "Islands against the trial netlist",
                  "=================================",
                  "",
                  f"Each island must hold at least twice the count of each cell type of its module in {arguments.trial}.",
                  ""]
        trial_rows = []
        kinds_seen = set()
        for island in order:
            kind = trial_kind(island)
            if kind is None:
                continue
            if kind not in trial:
                raise InputError(f"the trial netlist has no module trial_{kind} for island {island}")
            kinds_seen.add(kind)
            held = {}
            for spare in islands[island]:
                held[spare["cell"]] = held.get(spare["cell"], 0) + 1
            for cell, count in sorted(trial[kind].items()):
                enough = held.get(cell, 0) >= 2 * count
                trial_rows.append([island, kind, cell, count, held.get(cell, 0), "PASS" if enough else "FAIL"])
                if not enough:
                    failures.append(f"island {island} holds {held.get(cell, 0)} {cell}, "
                                    f"under twice the trial's {count}")
        for kind in sorted(set(trial) - kinds_seen):
            failures.append(f"no island of the trial module trial_{kind}")
        lines += format_table(["Island", "Module", "Cell", "Trial", "Held", "Verdict"], trial_rows)
        short = [row for row in trial_rows if row[-1] == "FAIL"]
        lines += ["", f"{'FAIL' if short else 'PASS'}: {len(trial_rows) - len(short)} of {len(trial_rows)} "
                  "cell types hold twice the trial count"]
        say(lines[-1])

    # Listing and placement status. The DEF writer stores both LOCKED and
    # FIRM as FIXED, so FIXED is the locked state as far as a DEF can tell.
    unlocked = [spare for spare in spares if spare["status"] != "FIXED"]
    lines += ["",
              "Spare cells",
              "===========",
              "",
              "Positions are lower-left corners in um. A DEF records a locked instance as FIXED.",
              ""]
    lines += format_table(["Name", "Cell", "Island", "x", "y", "Status"], [
        [spare["name"], spare["cell"], island,
         "-" if spare["x"] is None else f"{spare['x']:.3f}", "-" if spare["y"] is None else f"{spare['y']:.3f}",
         spare["status"]]
        for island in order for spare in islands[island]])
    lines.append("")
    if unlocked:
        message = f"spare cells not locked (FIXED), {len(unlocked)} of {len(spares)}: " + \
            " ".join(f"{spare['name']} {spare['status']}" for spare in unlocked[:10])
        lines.append(f"FAIL: {message}")
        failures.append(message)
    else:
        lines.append(f"PASS: all {len(spares)} spare cells are FIXED")
    say(lines[-1])

    # Density around the registers
    lines += ["",
              "Local density",
              "=============",
              "",
              "Utilization is the area of every standard cell except fill and decap cells (taps",
              "and spare cells included) inside a square window, over the window's area inside",
              "the core minus the SRAM area inside it. Cells that cross the edge count with",
              "their part inside. Spares and spare area are the spare cells among them, and the",
              "utilization without spares leaves their area out. Sizes are in um and areas in um2.",
              f"The target is below {TARGET:.0f}% in the {GATING_SIDE:.0f} um windows, and the "
              f"{SIDES[1]:.0f} um windows are given",
              "for information.",
              ""]
    density_rows = []
    verdicts = []
    for label, anchor, point in windows:
        lines.append(f"{label}: {anchor}, at {point[0]:.3f} {point[1]:.3f}")
    lines.append("")
    for side in SIDES:
        for label, anchor, point in windows:
            figures = window_figures(placed, point, side, core)
            utilization = figures["utilization"]
            below = utilization < TARGET
            finding = f"{side:.0f} um window at the {label}: {utilization:.1f}% " + \
                ("below" if below else "at or above") + f" {TARGET:.0f}%"
            if side == GATING_SIDE:
                verdict = "PASS" if below else "FAIL"
                text = f"{verdict}: {finding}"
                if not below:
                    failures.append(finding)
            else:
                verdict = "info"
                text = f"info: {finding}, not a pass condition"
            verdicts.append(text)
            say(text)
            density_rows.append([label, f"{side:.0f}", f"{point[0]:.1f}", f"{point[1]:.1f}", figures["count"],
                                 figures["spare_count"], f"{figures['cells']:.1f}", f"{figures['spares']:.1f}",
                                 f"{figures['macros']:.1f}", f"{figures['area']:.1f}", f"{utilization:.1f}%",
                                 f"{figures['without']:.1f}%", verdict])
    lines += format_table(["Window", "Side", "x", "y", "Cells", "Spares", "Cell area", "Spare area", "SRAM area",
                           "Area in core", "Utilization", "Without spares", "Verdict"], density_rows)
    lines.append("")
    lines += verdicts

    lines += ["",
              "Result",
              "======",
              ""]
    if failures:
        lines += [f"FAIL: {failure}" for failure in failures]
    else:
        lines.append(f"PASS: every spare cell is locked and every {GATING_SIDE:.0f} um window is below {TARGET:.0f}%")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {arguments.out}")
    for failure in failures:
        say(f"FAIL: {failure}")
    say("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        say(f"ERROR: {error}")
        sys.exit(2)
    except Exception as error:
        # A crash is no verdict, so it takes the status of unreadable input
        say(f"ERROR: {type(error).__name__}: {error}")
        sys.exit(2)

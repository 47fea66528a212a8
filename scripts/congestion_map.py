#!/usr/bin/env python3
# Congestion map from route guides

import argparse
import collections
import math
import os
import struct
import sys
import time
import zlib

NAME = "congestion_map"
DIRECTIONS = {"met1": "horizontal", "met2": "vertical", "met3": "horizontal", "met4": "vertical"}
SIGNAL_LAYERS = tuple(DIRECTIONS)
GUIDE_LAYERS = ("li1",) + SIGNAL_LAYERS + ("met5",)
# A horizontal layer's tracks are the rows of TRACKS Y, a vertical layer's the columns of TRACKS X
TRACK_AXIS = {"horizontal": "Y", "vertical": "X"}
DEFAULT_ADJUST = "met1=0.45,met2=0.35,met3=0.10,met4=0.10"
ROTATED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "FN", "FS"} | ROTATED
LOCATED = {"PLACED", "FIXED", "COVER"}
PERCENTILE = 95

IMAGE_WIDTH = 1200
BORDER = 2
BLACK = (0, 0, 0)
MACRO_GREY = (128, 128, 128)
NO_TRACKS = (255, 255, 255)
OVERFLOW = (255, 0, 255)
COLOUR_STOPS = ((0, (0, 0, 110)), (25, (0, 90, 230)), (50, (0, 180, 0)), (75, (240, 220, 0)), (100, (220, 0, 0)))

sys.stdout.reconfigure(line_buffering=True)


class InputError(Exception):
    pass


def say(message):
    print(f"{NAME}: {message}")


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def parse_adjust(text):
    adjust = {}
    for item in text.split(","):
        layer, equals, value = item.strip().partition("=")
        try:
            number = float(value)
        except ValueError:
            number = math.nan
        if not equals or layer not in DIRECTIONS or not 0 <= number < 1:
            raise InputError(f"--adjust item '{item}' is not LAYER=VALUE with LAYER one of "
                             f"{', '.join(SIGNAL_LAYERS)} and 0 <= VALUE < 1")
        adjust[layer] = number
    missing = [layer for layer in SIGNAL_LAYERS if layer not in adjust]
    if missing:
        raise InputError(f"--adjust gives no value for {', '.join(missing)}")
    return adjust


def parse_region(text):
    name, equals, box = text.partition("=")
    try:
        values = [float(value) for value in box.split(",")]
    except ValueError:
        values = []
    if (not equals or not name or len(values) != 4 or not all(math.isfinite(value) for value in values)
            or values[0] >= values[2] or values[1] >= values[3]):
        raise InputError(f"--region '{text}' is not NAME=x0,y0,x1,y1 in um with x0 < x1 and y0 < y1")
    return name, tuple(values)


def read_lefs(paths):
    # Read macro sizes and classes
    macros = {}
    for path in paths:
        say(f"reading {path}")
        owner = None
        header = False
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    owner = words[1]
                    header = True
                    macros[owner] = [None, None, False]
                elif owner is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == owner:
                    if macros[owner][0] is None:
                        raise InputError(f"{path} line {number}: macro {owner} has no SIZE")
                    owner = None
                elif words[0] in ("PIN", "OBS"):
                    header = False
                elif header and words[0] == "CLASS" and len(words) > 1:
                    macros[owner][2] = words[1].rstrip(";") == "BLOCK"
                elif header and words[0] == "SIZE":
                    try:
                        macros[owner][0] = float(words[1])
                        macros[owner][1] = float(words[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path} line {number}: unreadable SIZE of macro {owner}") from None
        if owner is not None:
            raise InputError(f"{path} ends inside macro {owner}")
    return {name: tuple(entry) for name, entry in macros.items()}


def def_statements(path):
    # Yield DEF statements up to END COMPONENTS
    words = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if not words and tokens[0] == "END":
                yield number, tokens
                if tokens[1:2] == ["COMPONENTS"]:
                    return
                continue
            words.extend(tokens)
            if words[-1].endswith(";"):
                yield number, words
                words = []


def integers_after(path, number, words, keyword, count):
    try:
        index = words.index(keyword)
        return [int(word) for word in words[index + 1:index + 1 + count]]
    except ValueError:
        raise InputError(f"{path} line {number}: unreadable {words[0]} statement") from None


def place_macro(path, number, words, width, height, units):
    # Find the macro outline in dbu
    located = [index for index, word in enumerate(words) if word in LOCATED]
    if not located:
        raise InputError(f"{path} line {number}: macro {words[1]} ({words[2]}) is not placed")
    index = located[0]
    place = words[index + 1:index + 6]
    if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
        raise InputError(f"{path} line {number}: unreadable placement of macro {words[1]}")
    try:
        x, y = int(place[1]), int(place[2])
    except ValueError:
        raise InputError(f"{path} line {number}: unreadable placement of macro {words[1]}") from None
    size_x, size_y = round(width * units), round(height * units)
    if place[4] in ROTATED:
        size_x, size_y = size_y, size_x
    return words[1], words[2], (x, y, x + size_x, y + size_y)


def read_def(path, lef):
    say(f"reading {path}")
    units = None
    die = None
    rows = []
    tracks = collections.defaultdict(list)
    macros = []
    unknown = {}
    components = 0
    section = None
    for number, words in def_statements(path):
        key = words[0]
        if section == "COMPONENTS":
            if key == "END":
                section = "done"
                break
            if key != "-" or len(words) < 3:
                raise InputError(f"{path} line {number}: unreadable component statement")
            components += 1
            if words[2] not in lef:
                unknown.setdefault(words[2], words[1])
                continue
            width, height, block = lef[words[2]]
            if block:
                macros.append(place_macro(path, number, words, width, height, units))
        elif key == "UNITS":
            units = integers_after(path, number, words, "MICRONS", 1)[0]
        elif key == "DIEAREA":
            try:
                points = [int(word) for word in words[1:] if word not in ("(", ")", ";")]
            except ValueError:
                raise InputError(f"{path} line {number}: unreadable DIEAREA") from None
            if len(points) < 4 or len(points) % 2:
                raise InputError(f"{path} line {number}: unreadable DIEAREA")
            die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        elif key == "ROW":
            try:
                x, y = int(words[3]), int(words[4])
            except (IndexError, ValueError):
                raise InputError(f"{path} line {number}: unreadable ROW") from None
            count, step = (integers_after(path, number, words, "DO", 1)[0],
                           integers_after(path, number, words, "STEP", 1)[0]) if "DO" in words else (1, 0)
            rows.append((x, y, x + count * step))
        elif key == "TRACKS":
            start = integers_after(path, number, words, words[1], 1)
            count = integers_after(path, number, words, "DO", 1)
            step = integers_after(path, number, words, "STEP", 1)
            if "LAYER" not in words or len(start + count + step) != 3 or words[1] not in ("X", "Y") or step[0] <= 0:
                raise InputError(f"{path} line {number}: unreadable TRACKS statement")
            for layer in words[words.index("LAYER") + 1:]:
                if layer in (";", "MASK"):
                    break
                tracks[layer, words[1]].append((start[0], count[0], step[0]))
        elif key == "COMPONENTS":
            if units is None:
                raise InputError(f"{path}: COMPONENTS come before UNITS DISTANCE MICRONS")
            section = "COMPONENTS"
    if units is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    if die is None:
        raise InputError(f"{path} has no DIEAREA")
    if section != "done":
        raise InputError(f"{path} has no complete COMPONENTS section")
    if unknown:
        master, component = sorted(unknown.items())[0]
        raise InputError(f"no LEF holds {len(unknown)} master(s) used in {path}, such as {master} of {component}")
    if not rows:
        raise InputError(f"{path} has no ROW statements, so its core is unknown")
    heights = sorted({row[1] for row in rows})
    if len(heights) < 2:
        raise InputError(f"{path} has rows at a single height, so the row height is unknown")
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + height)
    for layer, direction in DIRECTIONS.items():
        if (layer, TRACK_AXIS[direction]) not in tracks:
            raise InputError(f"{path} has no TRACKS {TRACK_AXIS[direction]} for {layer}, "
                             f"which routes {direction}")
    say(f"read {plural(components, 'component')}, {plural(len(macros), 'macro')}, {plural(len(rows), 'row')}")
    return units, die, core, tracks, macros


def guide_nets(path):
    # Yield guide nets with their boxes
    name = None
    boxes = None
    known = set(GUIDE_LAYERS)
    with open(path) as guide:
        for number, line in enumerate(guide, 1):
            words = line.split()
            if not words:
                continue
            reason = None
            if boxes is not None and len(words) == 5:
                try:
                    x0, y0, x1, y1 = int(words[0]), int(words[1]), int(words[2]), int(words[3])
                except ValueError:
                    reason = "expected x0 y0 x1 y1 LAYER"
                else:
                    if words[4] not in known:
                        reason = f"unknown layer {words[4]}"
                    elif x0 >= x1 or y0 >= y1:
                        reason = "empty box"
                    else:
                        boxes.append((x0, y0, x1, y1, words[4], number))
            elif boxes is not None:
                if words == [")"]:
                    yield name, boxes
                    name = None
                    boxes = None
                else:
                    reason = "expected x0 y0 x1 y1 LAYER"
            elif name is None and len(words) == 1 and words[0] not in ("(", ")"):
                name = words[0]
            elif name is not None and words == ["("]:
                boxes = []
            else:
                reason = "expected a net name and then '('"
            if reason:
                raise InputError(f"{path} line {number} does not parse ({reason}): {line.strip()!r}")
    if name is not None:
        raise InputError(f"{path} ends inside the guide of net {name}")


def common_gcell(path):
    # Take the most common box side as the gcell size
    sides = collections.Counter()
    for _, boxes in guide_nets(path):
        for x0, y0, x1, y1, _, _ in boxes:
            sides[x1 - x0] += 1
            sides[y1 - y0] += 1
    if not sides:
        raise InputError(f"{path} holds no guide boxes")
    return sides.most_common(1)[0][0]


def gcell_span(low, high, origin, size, count, edge):
    # Map a box side to gcells
    # The router stretches the last gcell to the die edge, so a box may end there.
    first, offset = divmod(low - origin, size)
    if high == edge:
        last, rest = count, 0
    else:
        last, rest = divmod(high - origin, size)
    if offset or rest or not 0 <= first < last <= count or (last == count and high != edge):
        return None
    return first, last


def read_demand(path, grid):
    # Count nets per gcell and layer
    origin_x, origin_y, edge_x, edge_y, size, columns, rows = grid
    demand = {layer: [0] * (columns * rows) for layer in SIGNAL_LAYERS}
    boxes_by_layer = collections.Counter()
    nets_by_layer = collections.Counter()
    nets = 0
    for name, boxes in guide_nets(path):
        nets += 1
        covered = collections.defaultdict(set)
        layers = set()
        for x0, y0, x1, y1, layer, number in boxes:
            span_x = gcell_span(x0, x1, origin_x, size, columns, edge_x)
            span_y = gcell_span(y0, y1, origin_y, size, rows, edge_y)
            if span_x is None or span_y is None:
                raise InputError(f"{path} line {number}: box {x0} {y0} {x1} {y1} of net {name} is off the grid "
                                 f"of {size} dbu gcells inside the die")
            boxes_by_layer[layer] += 1
            layers.add(layer)
            if layer in demand:
                cells = covered[layer]
                for row in range(*span_y):
                    cells.update(range(row * columns + span_x[0], row * columns + span_x[1]))
        nets_by_layer.update(layers)
        for layer, cells in covered.items():
            counts = demand[layer]
            for cell in cells:
                counts[cell] += 1
        if nets % 20000 == 0:
            say(f"read {nets} nets")
    if not nets:
        raise InputError(f"{path} holds no nets")
    say(f"read {nets} nets, {sum(boxes_by_layer.values())} boxes")
    return demand, boxes_by_layer, nets_by_layer, nets


def track_counts(edges, lines):
    # Count tracks per gcell, lower edge included
    counts = []
    for lower, upper in zip(edges, edges[1:]):
        total = 0
        for start, count, step in lines:
            first = max(0, -((start - lower) // step))
            last = min(count - 1, -((start - upper) // step) - 1)
            total += max(0, last - first + 1)
        counts.append(total)
    return counts


def centres_inside(edges, low, high):
    # Find gcells by their centre
    # Compare doubled coordinates, so that the centres stay integer.
    return [index for index, (lower, upper) in enumerate(zip(edges, edges[1:])) if 2 * low <= lower + upper < 2 * high]


def cells_inside(box, edges_x, edges_y):
    columns = len(edges_x) - 1
    xs = centres_inside(edges_x, box[0], box[2])
    return {row * columns + column for row in centres_inside(edges_y, box[1], box[3]) for column in xs}


def summarize(values):
    ordered = sorted(values)
    count = len(ordered)
    if not count:
        return None
    return {
        "count": count,
        "mean": sum(ordered) / count,
        "percentile": ordered[math.ceil(PERCENTILE / 100 * count) - 1],
        "max": ordered[-1],
        "over100": sum(1 for value in ordered if value > 100),
        "over90": sum(1 for value in ordered if value > 90),
    }


def colour_table():
    # Build the colour scale in half-percent steps
    table = []
    for index in range(201):
        percent = index / 2
        for (low, low_colour), (high, high_colour) in zip(COLOUR_STOPS, COLOUR_STOPS[1:]):
            if percent <= high:
                share = (percent - low) / (high - low)
                table.append(bytes(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour)))
                break
    return table


def png_bytes(width, height, lines):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    raw = b"".join(b"\x00" + line for line in lines)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b"")


def draw_map(usage, blocked, columns, rows):
    # Lay the panels out two by two, met1 and met2 on top, north up
    scale = max(1, round((IMAGE_WIDTH - 3 * BORDER) / (2 * columns)))
    table = colour_table()
    grey, white, magenta, black = (bytes(colour) for colour in (MACRO_GREY, NO_TRACKS, OVERFLOW, BLACK))
    panels = []
    for layer in SIGNAL_LAYERS:
        values = usage[layer]
        panel = []
        for row in reversed(range(rows)):
            pixels = []
            for cell in range(row * columns, (row + 1) * columns):
                value = values[cell]
                if cell in blocked:
                    colour = grey
                elif value is None:
                    colour = white
                elif value > 100:
                    colour = magenta
                else:
                    colour = table[int(value * 2)]
                pixels.append(colour * scale)
            panel.append(b"".join(pixels))
        panels.append(panel)
    width = 2 * columns * scale + 3 * BORDER
    height = 2 * rows * scale + 3 * BORDER
    edge = black * BORDER
    border_lines = [black * width] * BORDER
    lines = list(border_lines)
    for left, right in ((panels[0], panels[1]), (panels[2], panels[3])):
        for left_line, right_line in zip(left, right):
            lines.extend([edge + left_line + edge + right_line + edge] * scale)
        lines.extend(border_lines)
    return png_bytes(width, height, lines), width, height, scale


def um(value, units):
    return f"{value / units:.2f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Map routing congestion by layer from the global router's guides")
    parser.add_argument("--guide", required=True, help="route guides of the global router")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of the same layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell and macro sizes (repeatable)")
    parser.add_argument("--adjust", default=DEFAULT_ADJUST, help="capacity reduction per layer, LAYER=VALUE,...")
    parser.add_argument("--region", action="append", default=[], help="NAME=x0,y0,x1,y1 in um (repeatable)")
    parser.add_argument("--gcell-um", type=float, help="gcell size in um; taken from the guides if left out")
    parser.add_argument("--out", required=True, help="text report to write")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--title", default="Congestion map by routing layer")
    arguments = parser.parse_args()
    started = time.monotonic()

    # Remove earlier outputs, so that a run that cannot finish leaves none
    for path in (arguments.out, arguments.png):
        if os.path.exists(path):
            os.remove(path)
            say(f"removed the earlier {path}")

    # Check the options and inputs
    adjust = parse_adjust(arguments.adjust)
    regions = [parse_region(text) for text in arguments.region]
    names = [name for name, _ in regions]
    if "core" in names or len(set(names)) != len(names):
        raise InputError("region names must differ from each other and from 'core'")
    for path in [arguments.guide, arguments.def_path] + arguments.lef:
        if not os.path.isfile(path):
            raise InputError(f"missing input {path}")
    for path in (arguments.out, arguments.png):
        if not os.path.isdir(os.path.dirname(os.path.abspath(path))):
            raise InputError(f"no folder for the output {path}")

    # Read the layout
    lef = read_lefs(arguments.lef)
    units, die, core, tracks, macros = read_def(arguments.def_path, lef)
    region_boxes = []
    for name, box in regions:
        scaled = tuple(round(value * units) for value in box)
        if scaled[0] < die[0] or scaled[1] < die[1] or scaled[2] > die[2] or scaled[3] > die[3]:
            raise InputError(f"region {name} ({','.join(f'{value:g}' for value in box)} um) reaches outside the die "
                             f"({','.join(um(value, units) for value in die)} um)")
        region_boxes.append((name, scaled))

    # Set up the gcell grid from the die origin
    if arguments.gcell_um is not None:
        size = round(arguments.gcell_um * units)
        source = "given with --gcell-um"
    else:
        say(f"reading {arguments.guide} for the gcell size")
        size = common_gcell(arguments.guide)
        source = "the most common box side in the guides"
    if size <= 0:
        raise InputError(f"gcell size {size} dbu is not positive")
    columns = (die[2] - die[0]) // size
    rows = (die[3] - die[1]) // size
    if columns < 1 or rows < 1:
        raise InputError(f"the die is smaller than one gcell of {size} dbu")
    edges_x = [die[0] + index * size for index in range(columns)] + [die[2]]
    edges_y = [die[1] + index * size for index in range(rows)] + [die[3]]
    grid = (die[0], die[1], die[2], die[3], size, columns, rows)
    say(f"gcell {um(size, units)} um ({source}), grid {columns} x {rows}")

    # Count the demand
    say(f"reading {arguments.guide}")
    demand, boxes_by_layer, nets_by_layer, nets = read_demand(arguments.guide, grid)

    # Block the gcells whose centre lies inside a macro
    blocked = set()
    for _, _, box in macros:
        blocked |= cells_inside(box, edges_x, edges_y)

    # Work out capacity and usage
    capacity = {}
    usage = {}
    track_rows = {}
    for layer, direction in DIRECTIONS.items():
        axis = TRACK_AXIS[direction]
        counts = track_counts(edges_y if axis == "Y" else edges_x, tracks[layer, axis])
        track_rows[layer] = counts
        keep = 1 - adjust[layer]
        values = []
        layer_usage = []
        for cell in range(columns * rows):
            row, column = divmod(cell, columns)
            tracks_here = counts[row] if axis == "Y" else counts[column]
            value = 0.0 if cell in blocked else tracks_here * keep
            values.append(value)
            layer_usage.append(round(100 * demand[layer][cell] / value, 9) if value > 0 else None)
        capacity[layer] = values
        usage[layer] = layer_usage

    # Gather the statistics per layer and region
    areas = [("core", cells_inside(core, edges_x, edges_y) - blocked)]
    areas += [(name, cells_inside(box, edges_x, edges_y) - blocked) for name, box in region_boxes]
    tables = {}
    hottest = {}
    untracked = {}
    for layer in SIGNAL_LAYERS:
        tables[layer] = []
        for name, cells in areas:
            values = [usage[layer][cell] for cell in cells if usage[layer][cell] is not None]
            untracked[layer, name] = len(cells) - len(values)
            tables[layer].append((name, summarize(values)))
        ranked = [cell for cell in sorted(areas[0][1]) if usage[layer][cell] is not None]
        if ranked:
            top = max(usage[layer][cell] for cell in ranked)
            first = next(cell for cell in ranked if usage[layer][cell] == top)
            hottest[layer] = (first, sum(1 for cell in ranked if usage[layer][cell] == top))
        summary = tables[layer][0][1]
        if summary:
            say(f"{layer}: core mean {summary['mean']:.1f} %, max {summary['max']:.1f} %, "
                f"{plural(summary['over100'], 'gcell')} over 100 %")

    # Draw the picture
    image, width, height, scale = draw_map(usage, blocked, columns, rows)

    # Write the report
    lines = [
        arguments.title,
        "",
        f"Guides: {arguments.guide}",
        f"DEF: {arguments.def_path}",
    ]
    lines += [f"LEF: {path}" for path in arguments.lef]
    lines += [
        "",
        "Method: the demand of a gcell on a layer is the number of nets whose route guides cover it on that layer, "
        "counted once per net, and its usage is that demand over the gcell's capacity on the layer.",
        "Usage is an estimate from the route guides, not the global router's own edge usage.",
        "Capacity: the layer's tracks in its preferred direction that cross the gcell (DEF TRACKS, a track on the "
        "lower or left gcell edge counts, one on the upper or right edge does not), times 1 minus the adjustment; "
        "zero under macros, which block met1 to met4.",
        f"Gcells: {um(size, units)} um ({source}), {columns} x {rows} from the die origin; the last column and row "
        "reach the die edge.",
        f"Die: {', '.join(um(value, units) for value in die)} um. Core (bounding box of the rows): "
        f"{', '.join(um(value, units) for value in core)} um.",
        "Counted gcells: centre inside the core or the region and outside every macro; gcells without tracks on a "
        "layer are left out and named under its table.",
        f"Statistics: usage in percent; p{PERCENTILE} is the nearest-rank percentile; '>90 %' includes the gcells "
        "over 100 %.",
        f"Nets: {nets}. Boxes by layer: "
        + ", ".join(f"{layer} {boxes_by_layer[layer]} ({plural(nets_by_layer[layer], 'net')})"
                    for layer in GUIDE_LAYERS) + ".",
        "li1 boxes are pin access and met5 carries no signals here: both are counted above and left out of the "
        "map.",
        f"Macros ({len(macros)}): "
        + "; ".join(f"{name} {master} at {um(box[0], units)}, {um(box[1], units)} um" for name, master, box in macros),
        "",
        "Layer  direction   track step  adjustment  tracks per gcell  capacity per gcell  "
        "demand under macros (net-gcells)",
    ]
    for layer, direction in DIRECTIONS.items():
        steps = sorted({step for _, _, step in tracks[layer, TRACK_AXIS[direction]]})
        inner = track_rows[layer][:-1] or track_rows[layer]
        spread = sorted(set(inner))
        low, high = spread[0], spread[-1]
        under = sum(demand[layer][cell] for cell in blocked)
        keep = 1 - adjust[layer]
        lines.append(f"{layer:<6} {direction:<11} {'/'.join(um(step, units) for step in steps) + ' um':<11} "
                     f"{adjust[layer]:<11.2f} {f'{low}-{high}' if low != high else str(low):<17} "
                     f"{f'{low * keep:.2f}-{high * keep:.2f}' if low != high else f'{low * keep:.2f}':<19} {under}")
    lines.append("Tracks per gcell leave out the last, wider gcell at the die edge.")
    for layer, direction in DIRECTIONS.items():
        lines += [
            "",
            f"{layer} ({direction}, adjustment {adjust[layer]:.2f})",
            f"{'region':<12} {'gcells':>7} {'mean %':>8} {f'p{PERCENTILE} %':>8} {'max %':>8} {'>100 %':>7} "
            f"{'>90 %':>7}",
        ]
        for name, summary in tables[layer]:
            if summary is None:
                lines.append(f"{name:<12} {0:>7} {'-':>8} {'-':>8} {'-':>8} {'-':>7} {'-':>7}")
                continue
            lines.append(f"{name:<12} {summary['count']:>7} {summary['mean']:>8.1f} {summary['percentile']:>8.1f} "
                         f"{summary['max']:>8.1f} {summary['over100']:>7} {summary['over90']:>7}")
        for name, _ in areas:
            if untracked[layer, name]:
                lines.append(f"{name}: {untracked[layer, name]} gcells without {layer} tracks left out")
        if layer in hottest:
            cell, ties = hottest[layer]
            row, column = divmod(cell, columns)
            share = f", one of {ties} gcells at this usage" if ties > 1 else ""
            lines.append(f"hottest core gcell: {plural(demand[layer][cell], 'net')} over capacity "
                         f"{capacity[layer][cell]:.2f} = {usage[layer][cell]:.1f} % at x {um(edges_x[column], units)}-"
                         f"{um(edges_x[column + 1], units)} um, y {um(edges_y[row], units)}-"
                         f"{um(edges_y[row + 1], units)} um{share}")
        else:
            lines.append("hottest core gcell: none, no core gcell has tracks")
    lines += [
        "",
        f"Picture: {arguments.png}, {width} x {height} px, {scale} px per gcell, north up. Panels: met1 top left, "
        "met2 top right, met3 bottom left, met4 bottom right, with black borders.",
        "Colours: dark blue 0 %, blue 25 %, green 50 %, yellow 75 %, red 100 %, magenta over 100 %; macro gcells "
        "grey, gcells without tracks white. The picture also shows the gcells outside the core.",
    ]

    # Write to temporary names, then rename both
    pending = [(arguments.out + ".part", "\n".join(lines) + "\n", "w"), (arguments.png + ".part", image, "wb")]
    try:
        for path, content, mode in pending:
            with open(path, mode) as handle:
                handle.write(content)
    except OSError as error:
        for path, _, _ in pending:
            if os.path.exists(path):
                os.remove(path)
        raise InputError(f"cannot write the outputs: {error}") from None
    os.replace(pending[0][0], arguments.out)
    os.replace(pending[1][0], arguments.png)
    say(f"wrote {arguments.out}")
    say(f"wrote {arguments.png} ({width} x {height} px)")
    say(f"done in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        say(f"ERROR: {error}")
        sys.exit(2)
    except OSError as error:
        say(f"ERROR: {error}")
        sys.exit(2)

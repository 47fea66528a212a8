#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib

failures = []


def check(condition, message):
    print(("pass: " if condition else "FAIL: ") + message)
    if not condition:
        failures.append(message)


def read_settings(paths):
    # Read the product's settings, then a derivative's over them
    settings = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
            value = match.group(2)
            if value.startswith("{"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def expand_ports(names):
    ports = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if not match:
            ports.append(name)
            continue
        first, last = int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        ports += [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]
    return ports


def read_lef(paths):
    cells = {}
    for path in paths:
        text = open(os.path.expandvars(path)).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                rect = re.search(r"RECT\s+([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "rect": tuple(map(float, rect.groups())) if rect else None,
                }
            cells[macro.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": re.search(r"CLASS BLOCK", body) is not None,
                "pins": pins,
            }
    return cells


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        return []
    return [statement.strip() for statement in re.split(r"^\s*- ", match.group(1), flags=re.M) if statement.strip()]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = {}
    for statement in section(text, "COMPONENTS"):
        tokens = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[tokens[0]] = {
            "master": tokens[1],
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for statement in section(text, "PINS"):
        name = statement.split()[0]
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "special": "+ SPECIAL" in statement,
        }
    nets = {}
    routed_layers = {}
    for statement in section(text, "NETS"):
        name = statement.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        routed_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    special = {}
    for statement in section(text, "SPECIALNETS"):
        name = statement.split()[0]
        shapes = []
        for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)", statement):
            layer, width = match.group(1), int(match.group(2)) / units
            x1, y1 = int(match.group(3)) / units, int(match.group(4)) / units
            x2 = x1 if match.group(5) == "*" else int(match.group(5)) / units
            y2 = y1 if match.group(6) == "*" else int(match.group(6)) / units
            shapes.append((layer, width, x1, y1, x2, y2))
        special[name] = shapes
    core = [tuple(map(int, row)) for row in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    return {"units": units, "die": die, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers, "special": special, "rows": core}


def transform_side(side, orient):
    # Sides of a pin after the macro is turned, for the orientations in use
    flips = {
        "N": {}, "S": {"south": "north", "north": "south", "east": "west", "west": "east"},
        "FN": {"east": "west", "west": "east"}, "FS": {"south": "north", "north": "south"},
    }
    if orient not in flips:
        return None
    return flips[orient].get(side, side)


def pin_side(rect, width, height):
    x1, y1, x2, y2 = rect
    distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", action="append", required=True, help="settings file, repeatable, later ones override")
    parser.add_argument("--chains")
    parser.add_argument("--signoff")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef")
    lefs = [os.path.join(platform, "sky130_fd_sc_hd_merged.lef")]
    lefs += [os.path.join(settings["view_dir"], master + ".lef") for master in settings["sram_masters"]]
    cells = read_lef(lefs)
    layout = read_def(arguments.def_file)
    print(f"check_floorplan: {arguments.def_file}, {len(layout['components'])} components, {len(layout['pins'])} pins")

    # Outline
    units = layout["units"]
    rows = layout["rows"]
    site_step = rows[0][3]
    heights = sorted({y for _, y, _, _ in rows})
    row_step = heights[1] - heights[0]
    core = (min(x for x, _, _, _ in rows), heights[0],
            max(x + count * step for x, _, count, step in rows), heights[-1] + row_step)
    die = [round(value * units) for value in layout["die"]]
    core_x, core_y = core[0] / units, core[1] / units
    core_width, core_height = (core[2] - core[0]) / units, (core[3] - core[1]) / units
    die_width, die_height = layout["die"][2] - layout["die"][0], layout["die"][3] - layout["die"][1]
    print(f"core {core_width:.2f} x {core_height:.2f} um at ({core_x:.2f}, {core_y:.2f}), "
          f"die {die_width:.2f} x {die_height:.2f} um")
    frozen = (round(float(settings["core_width"]) * units), round(float(settings["core_height"]) * units))
    check((core[2] - core[0], core[3] - core[1]) == frozen,
          f"core {core_width:.3f} x {core_height:.3f} um, frozen at {frozen[0] / units:.3f} x {frozen[1] / units:.3f} um")
    margin = float(settings["core_margin"]) * units
    margin_x = math.ceil(margin / site_step) * site_step
    margin_y = math.ceil(margin / row_step) * row_step
    planned = (frozen[0] + 2 * margin_x, frozen[1] + 2 * margin_y)
    check((die[2] - die[0], die[3] - die[1]) == planned and (core[0] - die[0], core[1] - die[1]) == (margin_x, margin_y),
          f"die {die_width:.3f} x {die_height:.3f} um with the core at ({core_x:.3f}, {core_y:.3f}), planned "
          f"{planned[0] / units:.3f} x {planned[1] / units:.3f} with margins of {margin_x / units:.3f} "
          f"and {margin_y / units:.3f} um")
    aspect = float(settings["core_aspect"])
    check(abs(core_width / core_height - aspect) <= 0.005 * aspect,
          f"core aspect {core_width / core_height:.4f}, target {aspect} within 0.5%")
    check(core_width > core_height, "long edge of the core runs north")

    # Utilization of the synthesized netlist over the core, for information
    area = 0.0
    instances = 0
    for match in re.finditer(r"^\s*(sky130_\w+)\s+\S+\s*\(", open(arguments.netlist).read(), re.M):
        cell = cells.get(match.group(1))
        if cell is None:
            check(False, f"netlist cell {match.group(1)} has no LEF")
            continue
        area += cell["width"] * cell["height"]
        instances += 1
    utilization = area / (core_width * core_height)
    print(f"synthesized netlist: {instances} instances, {area:.0f} um2, utilization at floorplan "
          f"{100 * utilization:.2f}% (outline sized for {100 * float(settings['core_utilization']):.0f}%)")

    # Macros
    channel = float(settings["macro_channel"])
    edge = float(settings["macro_edge"])
    macros = {}
    for name, component in layout["components"].items():
        cell = cells.get(component["master"])
        if cell and cell["block"]:
            macros[name.replace("\\", "")] = dict(component, width=cell["width"], height=cell["height"], cell=cell)
    patterns = settings["macro_row_a"] + settings["macro_row_b"] + settings["head_macros"]
    for pattern in patterns:
        found = [name for name in macros if fnmatch.fnmatchcase(name, pattern)]
        check(len(found) == 1, f"macro {pattern} found once ({len(found)})")
    check(len(macros) == len(patterns), f"{len(macros)} macros in the layout, {len(patterns)} planned")

    def box(macro):
        return macro["x"], macro["y"], macro["x"] + macro["width"], macro["y"] + macro["height"]

    core_box = (core_x, core_y, core_x + core_width, core_y + core_height)
    for name, macro in sorted(macros.items()):
        x1, y1, x2, y2 = box(macro)
        clearance = min(x1 - core_box[0], y1 - core_box[1], core_box[2] - x2, core_box[3] - y2)
        check(clearance >= edge - 1e-6, f"{name} keeps {clearance:.2f} um to the core edge, at least {edge:.0f}")
        on_grid = all(abs(value * 1000 - round(value * 200) * 5) < 1e-6 for value in (macro["x"], macro["y"]))
        check(on_grid, f"{name} lies on the 5 nm grid")
        sides = {"port 0": set(), "port 1": set()}
        for pin, shape in macro["cell"]["pins"].items():
            port = re.match(r"(din|dout|addr|wmask|csb|web|clk)(\d)", pin)
            if not port or shape["rect"] is None:
                continue
            side = transform_side(pin_side(shape["rect"], macro["width"], macro["height"]), macro["orient"])
            sides["port " + port.group(2)].add(side)
        check(macro["orient"] == "N", f"{name} orientation {macro['orient']}, planned N")
        check(sides["port 0"] <= {"south", "west"}, f"{name} port 0 pins face {sorted(sides['port 0'])}, planned south and west")
        check("north" in sides["port 1"] and "east" in sides["port 1"],
              f"{name} port 1 pins face {sorted(sides['port 1'])}, planned north and east")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = box(macros[first]), box(macros[second])
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            check(gap >= channel - 1e-6, f"channel {gap:.2f} um between {first} and {second}, at least {channel:.0f}")

    # Macro rows and the head islands
    def named(pattern):
        return next(macros[name] for name in macros if fnmatch.fnmatchcase(name, pattern))

    if len(macros) != len(patterns):
        print(f"check_floorplan: {len(failures)} failures, macro rows and pins not checked")
        return 1
    row_a = [named(pattern) for pattern in settings["macro_row_a"]]
    row_b = [named(pattern) for pattern in settings["macro_row_b"]]
    heads = [named(pattern) for pattern in settings["head_macros"]]
    check(all(abs(macro["y"] - row_a[0]["y"]) < 1e-6 for macro in row_a), "row A macros share one height")
    check(all(abs(macro["y"] - row_b[0]["y"]) < 1e-6 for macro in row_b), "row B macros share one height")
    check(row_b[0]["y"] > row_a[0]["y"], "row B lies above row A")
    check(abs(row_a[0]["x"] - core_x - edge) < 1.0 and abs(row_a[0]["y"] - core_y - edge) < 3.0,
          "charge RAM of row A sits in the south-west corner")
    check(all(row[0]["x"] < row[1]["x"] < row[2]["x"] for row in (row_a, row_b)), "rows run west to east in planned order")
    band_bottom = max(box(macro)[3] for macro in row_b) + channel
    band_middle = (band_bottom + core_box[3]) / 2
    for pattern, macro in zip(settings["head_macros"], heads):
        centre = macro["y"] + macro["height"] / 2
        check(macro["y"] >= band_bottom - 1e-6 and centre <= band_middle,
              f"{pattern} centre at {centre:.1f} um, in the lower half of the logic band ({band_bottom:.1f} to {core_box[3]:.1f})")

    # Pins
    north = expand_ports(settings["north_hit_ports"]) + expand_ports(settings["north_cand_ports"])
    west = expand_ports(settings["west_ports"])
    signal_pins = {name: pin for name, pin in layout["pins"].items() if not pin["special"]}
    check(set(signal_pins) == set(north) | set(west),
          f"{len(signal_pins)} signal pins, {len(set(north) | set(west))} planned")
    north_pins = [signal_pins.get(name) for name in north]
    west_pins = [signal_pins.get(name) for name in west]
    if all(north_pins) and all(west_pins):
        top = layout["die"][3]
        check(all(abs(pin["y"] - top) < 2.0 for pin in north_pins), "north ports lie on the north edge")
        check(all(pin["layer"] == settings["north_pin_layer"] for pin in north_pins), f"north ports on {settings['north_pin_layer']}")
        check(all(a["x"] < b["x"] for a, b in zip(north_pins, north_pins[1:])), "north ports run west to east in port order")
        check(all(abs(pin["x"] - layout["die"][0]) < 2.0 for pin in west_pins), "west ports lie on the west edge")
        check(all(pin["layer"] == settings["west_pin_layer"] for pin in west_pins), f"west ports on {settings['west_pin_layer']}")
        check(all(a["y"] > b["y"] for a, b in zip(west_pins, west_pins[1:])), "west ports run north to south in port order")
        check(min(pin["y"] for pin in west_pins) > band_bottom, "west ports lie along the logic band")
        for group, centre_name in (("north_hit_ports", "hit_pins_centre"), ("north_cand_ports", "cand_pins_centre")):
            xs = [signal_pins[name]["x"] for name in expand_ports(settings[group])]
            centre = (min(xs) + max(xs)) / 2
            planned = core_x + float(settings[centre_name]) * core_width
            check(abs(centre - planned) < 0.02 * core_width, f"{group} centred at {centre:.0f} um, planned {planned:.0f}")

    # Routing layers
    top_signal = settings["signal_layers"].split("-")[1]
    check(top_signal == "met4", f"signal routing ends at {top_signal}")
    check(settings["clock_layers"].split("-")[1] in ("met3", "met4"), f"clock routing ends at {settings['clock_layers']}")
    high = [name for name, layers in layout["routed_layers"].items() if "met5" in layers]
    check(not high, f"{len(high)} signal nets routed on met5")
    check(all(pin["layer"] in ("met1", "met2", "met3", "met4") for pin in signal_pins.values()), "signal pins on met1 to met4")
    check(set(layout["special"]) == {"VDD", "VSS"}, f"supply nets {sorted(layout['special'])}")

    # Supply feed points of the sign-off configuration
    if arguments.signoff:
        sources = {}
        pending = [arguments.signoff]
        while pending:
            config = tomllib.load(open(pending.pop(), "rb"))
            sources.update(config.get("power", {}).get("sources", {}))
            included = config.get("include", [])
            pending += [included] if isinstance(included, str) else included
        check(set(sources) == {"VDD", "VSS"}, f"power sources named for {sorted(sources)}")
        for net, points in sources.items():
            straps = [shape for shape in layout["special"].get(net, []) if shape[0] == "met5"]
            missing = [point for point in points
                       if not any(point[0] == layer and min(x1, x2) - 1e-6 <= point[1] <= max(x1, x2) + 1e-6
                                  and abs(point[2] - y1) <= width / 2 for layer, width, x1, y1, x2, y2 in straps)]
            check(points and not missing, f"{len(points)} {net} sources on its met5 straps, {len(missing)} off them")

    # Scan chains
    flops = {name: component for name, component in layout["components"].items()
             if re.match(r"sky130_fd_sc_hd__(s?df|s?edf)", component["master"])}
    plain = [name for name, component in flops.items() if not component["master"].startswith("sky130_fd_sc_hd__sdf")]
    check(not plain, f"{len(plain)} flops without scan")
    if arguments.chains:
        traced = trace_chains(layout, cells, flops)
        expected = int(settings["scan_core_chains"]) + 1
        check(len(traced) == expected, f"{len(traced)} chains traced, {expected} planned")
        core_lengths = [len(traced.get(index, [])) for index in range(int(settings["scan_core_chains"]))]
        check(core_lengths and max(core_lengths) - min(core_lengths) <= 1, f"clk_core chain lengths {core_lengths}, balanced within one")
        in_chains = [name for chain in traced.values() for name in chain]
        check(len(in_chains) == len(set(in_chains)) == len(flops), f"{len(set(in_chains))} of {len(flops)} scan flops in chains")
        clocks = clock_ports(layout, cells, flops)
        for index, chain in sorted(traced.items()):
            domains = {clocks.get(name) for name in chain}
            planned = "clk_cfg" if index == int(settings["scan_cfg_chain"]) else "clk_core"
            check(domains == {planned}, f"chain {index} ({len(chain)} flops) clocked by {sorted(map(str, domains))}, planned {planned}")
            last = chain[-1] if chain else ""
            check(not any(fnmatch.fnmatchcase(last.replace("\\", ""), pattern) for pattern in settings["scan_no_end"]),
                  f"chain {index} ends on {last}, no synchronizer flop")
        recorded = {int(line.split()[1]): int(line.split()[3]) for line in open(arguments.chains) if line.startswith("chain")}
        check(recorded == {index: len(chain) for index, chain in traced.items()}, "traced chains match the stitch record")

    print(f"check_floorplan: {len(failures)} failures")
    return 1 if failures else 0


def net_of(layout):
    pins = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            pins[(instance, pin)] = net
    return pins


def trace_chains(layout, cells, flops):
    pins = net_of(layout)
    loads = {}
    for net, connections in layout["nets"].items():
        loads[net] = connections
    chains = {}
    port_nets = {pin: pins.get(("PIN", pin)) for pin in layout["pins"]}
    for port, net in port_nets.items():
        match = re.fullmatch(r"scan_in\\?\[(\d+)\\?\]", port)
        if not match or net is None:
            continue
        index = int(match.group(1))
        chain = []
        for _ in range(len(flops) + 1):
            following = next_scan_step(net, loads, layout, pins)
            if following is None:
                break
            if following == "PORT":
                break
            chain.append(following)
            net = pins.get((following, "Q"))
            if net is None:
                break
        chains[index] = chain
        end = next_scan_step(net, loads, layout, pins, want_port=True) if net else None
        check(end == f"scan_out[{index}]", f"chain {index} from scan_in[{index}] ends at {end}")
    return chains


def next_scan_step(net, loads, layout, pins, want_port=False, depth=0):
    # Follow a net through buffers and inverters to the next scan input, or to a scan_out port
    for instance, pin in loads.get(net, []):
        if instance == "PIN" and re.fullmatch(r"scan_out\\?\[\d+\\?\]", pin):
            return pin.replace("\\", "") if want_port else "PORT"
        if instance != "PIN" and pin == "SCD" and not want_port:
            return instance
    if depth > 16:
        return None
    for instance, pin in loads.get(net, []):
        if instance == "PIN" or pin != "A":
            continue
        master = layout["components"][instance]["master"]
        kind = re.search(r"__(buf|bufbuf|bufinv|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|inv|clkinv)_", master)
        if kind:
            output = pins.get((instance, "Y" if "inv" in kind.group(1) else "X"))
            found = next_scan_step(output, loads, layout, pins, want_port, depth + 1) if output else None
            if found:
                return found
    return None


def clock_ports(layout, cells, flops):
    pins = net_of(layout)
    drivers = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if layout["pins"].get(pin, {}) is not None:
                    drivers.setdefault(net, ("PIN", pin))
                continue
            master = layout["components"][instance]["master"]
            if cells[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (instance, pin)
    domains = {}
    for name in flops:
        net = pins.get((name, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                break
            if driver[0] == "PIN":
                domains[name] = driver[1]
                break
            master = layout["components"][driver[0]]["master"]
            if "sdlclkp" in master:
                net = pins.get((driver[0], "CLK"))
            elif re.search(r"__(clk)?(buf|inv)_", master):
                net = pins.get((driver[0], "A"))
            else:
                break
    return domains


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Fan-in cones of the ECO netlist"""

import argparse
import fnmatch
import re
import sys

REGISTER = re.compile(r"__(s?df|s?edf|dl|sdl)")
INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)")
INPUT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+ |\w+)\s*;", re.M)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def output_pins(lef_path):
    """Output pins of every cell in the LEF."""
    outputs = {}
    text = open(lef_path).read()
    for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
        pins = set()
        for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", macro.group(2), re.S | re.M):
            if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                pins.add(pin.group(1))
        outputs[macro.group(1)] = pins
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        self.outputs = outputs
        self.cells = {}
        self.driver = {}
        self.ports = set()
        for match in INPUT.finditer(text):
            name = unescape(match.group(3))
            if match.group(1) is None:
                self.ports.add(name)
            else:
                for bit in range(int(match.group(2)), int(match.group(1)) + 1):
                    self.ports.add("%s[%d]" % (name, bit))
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
            pins = {pin: unescape(net) for pin, net in CONNECTION.findall(body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
        print("cones: %d cells read from %s" % (len(self.cells), path))

    def is_register(self, name):
        return REGISTER.search(self.cells[name][0]) is not None

    def source(self, net):
        """A net at the edge of a cone: a register output or an input port."""
        if net in self.driver:
            name, pin = self.driver[net]
            if self.is_register(name):
                return ["register", name, pin]
            return None
        if net in self.ports:
            return ["port", net]
        raise SystemExit("cones: net %s has no driver" % net)

    def cone(self, net, cells):
        """Collect the gates that drive net, back to registers and ports."""
        if self.source(net) is not None:
            return
        name, _ = self.driver[net]
        if name in cells:
            return
        cells.add(name)
        master, pins = self.cells[name]
        for pin, other in pins.items():
            if pin not in self.outputs[master]:
                self.cone(other, cells)


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, list):
        return tcl_list(item)
    return "{" + item + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--register", action="append", default=[],
                        help="new register, copied with the cone of its D pin")
    args = parser.parse_args()
    netlist = Netlist(args.netlist, output_pins(args.lef))

    # Collect the new registers and the cones of their data inputs
    cells = set()
    registers = []
    for pattern in args.register:
        found = sorted(name for name in netlist.cells if fnmatch.fnmatchcase(name, pattern))
        if not found:
            raise SystemExit("cones: no register matches %s" % pattern)
        for name in found:
            registers.append(name)
            netlist.cone(netlist.cells[name][1]["D"], cells)

    # Name the copies, and map the edge nets to the registers and ports that drive them
    def net_of(net):
        edge = netlist.source(net)
        return edge if edge is not None else ["net", "eco_" + net]

    lines = ["# cones from %s" % args.netlist]
    rows = []
    for name in sorted(cells):
        master, pins = netlist.cells[name]
        rows.append(["eco_" + name, master, [[pin, *net_of(net)] for pin, net in sorted(pins.items())]])
    lines.append("set eco_cells " + tcl_list(rows))
    rows = []
    for name in registers:
        master, pins = netlist.cells[name]
        rows.append([name, master, [["D", *net_of(pins["D"])], ["Q", "net", pins["Q"]]]])
    lines.append("set eco_registers " + tcl_list(rows))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("cones: %d registers and %d gates written to %s" % (len(registers), len(cells), args.out))


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Compare the registers of two word-level references of the RTL: the name and
# width of every register's output, its kind (plain, or with an asynchronous
# reset and its value), and the net of its clock where both references name
# it. Passes when both designs hold the same registers, and prints the first
# differences otherwise.

import argparse
import re
import sys

CELL = re.compile(r"^\s*\\\$(\w+)\s+#\((.*?)\)\s*(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?:,|\s*$)", re.S)
PARAMETER = re.compile(r"\.(\w+)\(([^()]*)\)")


def registers(path):
    text = open(path, errors="replace").read()
    found = {}
    kinds = {}
    for kind, parameters, _, pins in CELL.findall(text):
        kinds[kind] = kinds.get(kind, 0) + 1
        if "dff" not in kind and "latch" not in kind and "sr" != kind:
            continue
        values = dict(PARAMETER.findall(parameters))
        connections = {name: " ".join(net.split()) for name, net in PIN.findall(pins.strip())}
        if "Q" not in connections:
            raise SystemExit(f"register_names: a {kind} cell in {path} has no Q pin")
        output = connections["Q"]
        width = values.get("WIDTH", "?")
        reset = values.get("ARST_VALUE", "")
        key = output
        if key in found:
            raise SystemExit(f"register_names: {output} is written twice in {path}")
        clock = connections.get("CLK", "")
        # A clock that the reference names by a number of its own (a gated
        # clock) is compared as such, since the numbers differ between texts
        if re.fullmatch(r"_\d+_", clock):
            clock = "an unnamed net"
        found[key] = (kind, width, reset, clock)
    if not found:
        raise SystemExit(f"register_names: no register found in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the product's reference")
    parser.add_argument("other", help="the reference to compare with it")
    parser.add_argument("--name", default="register-names")
    arguments = parser.parse_args()
    first = registers(arguments.reference)
    second = registers(arguments.other)
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    def differs(a, b):
        # Clocks are compared where both references name them
        if "an unnamed net" in (a[3], b[3]):
            return a[:3] != b[:3]
        return a != b

    changed = sorted(key for key in set(first) & set(second) if differs(first[key], second[key]))
    bits = sum(int(value[1].replace("32'd", "")) if value[1].startswith("32'd") else 1 for value in first.values())
    print(f"{arguments.name}: {len(first)} registers ({bits} bits) in {arguments.reference}, "
          f"{len(second)} in {arguments.other}")
    for label, keys in (("only in the first", only_first), ("only in the second", only_second),
                        ("of another kind or width", changed)):
        for key in keys[:10]:
            detail = f" {first.get(key)} against {second.get(key)}" if label.startswith("of") else ""
            print(f"  {label}: {key}{detail}")
        if len(keys) > 10:
            print(f"  ... and {len(keys) - 10} more {label}")
    if only_first or only_second or changed:
        print(f"CHECK {arguments.name} FAIL: {len(only_first)} registers only in the first, "
              f"{len(only_second)} only in the second, {len(changed)} changed")
        return 1
    print(f"CHECK {arguments.name} PASS: the same registers by name, width, kind, reset value and clock net")
    return 0


if __name__ == "__main__":
    sys.exit(main())

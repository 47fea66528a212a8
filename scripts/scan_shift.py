#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import re

import checklib

NAME = "scan-shift"

# Cells that pass the scan data on, with their output pin and polarity
PASSING_CELL = re.compile(r"__(buf|clkbuf|bufbuf|bufinv|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|inv|clkinv|clkinvlp)_\d+$")

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
CHAIN_LINE = re.compile(r"chain (\d+) length (\d+) first (\S+) last (\S+)")


def plain(name):
    # Compare instance names without DEF or Verilog escapes
    return name.replace("\\", "").strip()


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.fullmatch(line.strip())
        if not match:
            raise ValueError(f"{path} line {number} is not understood: {line.strip()}")
        chains[int(match.group(1))] = {"length": int(match.group(2)), "first": plain(match.group(3)),
                                       "last": plain(match.group(4))}
    if not chains or sorted(chains) != list(range(len(chains))):
        raise ValueError(f"{path} lists chains {sorted(chains)}, not 0 to n-1")
    return chains


def read_netlist(text):
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        name = plain(match.group(2))
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        cells[name] = {"master": match.group(1), "pins": pins, "span": match.span()}
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return cells, loads


def next_flop(net, cells, loads, port, depth=0):
    # Follow a net through buffers and inverters to the next scan input or to the port
    if net == port:
        return "port", 0
    for instance, pin in loads.get(net, []):
        if pin == "SCD" and cells[instance]["master"].startswith("sky130_fd_sc_hd__sdf"):
            return instance, 0
    if depth > 32:
        return None, 0
    for instance, pin in loads.get(net, []):
        kind = PASSING_CELL.search(cells[instance]["master"])
        if pin != "A" or not kind:
            continue
        inverting = "inv" in kind.group(1)
        output = cells[instance]["pins"].get("Y" if inverting else "X")
        found, inversions = next_flop(output, cells, loads, port, depth + 1)
        if found:
            return found, inversions + inverting
    return None, 0


def trace(chain, cells, loads, limit):
    # List the flops of one chain from scan_in to scan_out
    port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    while len(flops) <= limit:
        found, inverted = next_flop(net, cells, loads, port)
        inversions += inverted
        if found is None:
            return flops, inversions, f"chain {chain} breaks after {flops[-1] if flops else f'scan_in[{chain}]'}"
        if found == "port":
            return flops, inversions, None
        flops.append(found)
        net = cells[found]["pins"].get("Q")
    return flops, inversions, f"chain {chain} does not end within {limit} flops"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--extra", type=int, default=64, help="bits shifted beyond the chain length")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut-chain", type=int, help="tie the scan input of a flop in the middle of this chain low")
    checklib.add_arguments(parser, timeout=900)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command, {netlist} for the netlist")
    arguments = parser.parse_args()
    name = arguments.name or NAME
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    missing = checklib.require([arguments.netlist, arguments.chains])
    if missing or not command:
        return checklib.finish(name, missing or "no simulator command given", arguments.expect_fail)

    # Take both inputs of one layout run
    chains_file = checklib.snapshot(arguments.chains, arguments.work)
    netlist = checklib.logic_netlist(arguments.netlist, os.path.join(arguments.work, "netlist.v"))
    try:
        chains = read_chains(chains_file)
    except ValueError as error:
        return checklib.finish(name, str(error), arguments.expect_fail)
    text = open(netlist).read()
    cells, loads = read_netlist(text)
    flops = [cell for cell in cells.values() if cell["master"].startswith("sky130_fd_sc_hd__sdf")]
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    print(f"scan: {len(cells)} cells, {len(flops)} scan flops, {len(chains)} chains listed")

    # Hold the chain list to the netlist
    problems = []
    if not width or int(width.group(1)) + 1 != len(chains):
        problems.append(f"scan_in has {int(width.group(1)) + 1 if width else 'no'} bits for {len(chains)} chains")
    total = sum(chain["length"] for chain in chains.values())
    if total != len(flops):
        problems.append(f"the chain list holds {total} flops, the netlist {len(flops)}")
    traced = {}
    inverting = {}
    for index, chain in sorted(chains.items()):
        members, inversions, broken = trace(index, cells, loads, len(flops))
        traced[index] = members
        inverting[index] = inversions % 2
        if broken:
            problems.append(broken)
        elif len(members) != chain["length"] or members[0] != chain["first"] or members[-1] != chain["last"]:
            problems.append(f"chain {index} traces {len(members)} flops from {members[0]} to {members[-1]}, "
                            f"the list {chain['length']} from {chain['first']} to {chain['last']}")
        print(f"scan: chain {index} traced, {len(members)} flops, {inversions} inverters on the path")
    if problems:
        for problem in problems:
            print(f"scan: {problem}")
        return checklib.finish(name, "netlist and chain list disagree: " + problems[0], arguments.expect_fail)

    # Cut one chain in the copy, for the fault case
    if arguments.cut_chain is not None:
        victim = traced[arguments.cut_chain][len(traced[arguments.cut_chain]) // 2]
        start, end = cells[victim]["span"]
        statement = re.sub(r"\.SCD\(\s*(\\\S+|[^()\s]+)\s*\)", ".SCD(1'b0)", text[start:end])
        text = text[:start] + statement + text[end:]
        with open(netlist, "w") as output:
            output.write(text)
        print(f"scan: chain {arguments.cut_chain} cut at {victim}, position "
              f"{len(traced[arguments.cut_chain]) // 2}, scan input tied low")

    # Shift every chain in simulation
    plusargs = [f"+length{index}={chain['length']}" for index, chain in sorted(chains.items())]
    plusargs += [f"+invert{index}={inverting[index]}" for index in sorted(chains)]
    plusargs += [f"+extra={arguments.extra}", f"+seed={arguments.seed}"]
    log = os.path.join(arguments.work, "simulation.log")
    status, _ = checklib.run(checklib.substitute(command, {"netlist": netlist}) + plusargs, log,
                                   arguments.timeout, show=r"^(scan:|RESULT)")
    failure = checklib.bench_verdict(log, status, arguments.timeout)
    return checklib.finish(name, failure, arguments.expect_fail)


if __name__ == "__main__":
    checklib.main_guard(NAME, main)

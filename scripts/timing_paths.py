#!/usr/bin/env python3
"""List the failing endpoints of one clock from nextpnr's SDF and routed netlist, grouped by unit."""
import argparse
import collections
import json
import re
import sys

TRIPLE = r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)"


def fail(message):
    sys.exit("timing_paths: " + message)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Lines of nextpnr's SDF that carry no delay. Every delay is read in ps.
SDF_FRAME = re.compile(r'^(\(DELAYFILE|\(SDFVERSION "[^"]*"\)|\(DESIGN "[^"]*"\)|\(VENDOR "[^"]*"\)'
                       r'|\(PROGRAM "[^"]*"\)|\(VERSION "[^"]*"\)|\(DIVIDER [./]\)|\(TIMESCALE 1 ?ps\)'
                       r'|\(CELL|\(DELAY|\(ABSOLUTE|\(TIMINGCHECK|\(HOLD .*\)|\)+)$')


def parse_sdf(path, strict=False):
    """Interconnect arcs, cell arcs and setup times, all as worst-case delays in ps.

    With strict set, a line that is neither one of these nor a known frame line fails.
    """
    arcs = collections.defaultdict(list)          # node -> [(successor, delay)]
    setup = {}
    clock_to_out = {}
    cell_type = {}
    instance = None
    kind = None
    with open(path) as sdf:
        for line in sdf:
            line = line.strip()
            if line.startswith("(CELLTYPE"):
                kind = line.split('"')[1]
            elif line.startswith("(INSTANCE"):
                instance = unescape(line[len("(INSTANCE"):-1].strip())
                cell_type[instance] = kind
            elif line.startswith("(INTERCONNECT"):
                match = re.match(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE, line)
                if not match:
                    fail("unparsed line: " + line[:120])
                source, sink = unescape(match.group(1)), unescape(match.group(2))
                arcs[source].append((sink, float(match.group(5))))
            elif line.startswith("(IOPATH"):
                match = re.match(r"\(IOPATH (?:\((?:posedge|negedge) )?(\S+?)\)? (\S+) " + TRIPLE, line)
                if not match:
                    fail("unparsed line: " + line[:120])
                pin_in, pin_out, delay = match.group(1), match.group(2), float(match.group(5))
                if pin_in.startswith("CLK"):
                    clock_to_out[(instance, pin_out)] = max(delay, clock_to_out.get((instance, pin_out), 0.0))
                else:
                    arcs[instance + "/" + pin_in].append((instance + "/" + pin_out, delay))
            elif line.startswith("(SETUPHOLD"):
                match = re.match(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) "
                                 + TRIPLE + " " + TRIPLE, line)
                if not match:
                    fail("unparsed line: " + line[:120])
                key = instance + "/" + match.group(1)
                setup[key] = max(setup.get(key, 0.0), float(match.group(5)))
            elif strict and line and not SDF_FRAME.match(line):
                fail("unparsed line: " + line[:120])
    if not arcs or not clock_to_out:
        fail(f"{path} has no interconnect or clock-to-output arcs")
    return arcs, setup, clock_to_out, cell_type


CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "CLKW", "CLKR")


def clock_nets(routed):
    """Clock net name of every clock port, per cell."""
    module = next(iter(json.load(open(routed))["modules"].values()))
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    clocks = {}
    for name, cell in module["cells"].items():
        for port in CLOCK_PORTS:
            bits = cell["connections"].get(port)
            if bits and isinstance(bits[0], int):
                clocks.setdefault(name, {})[port] = names.get(bits[0], str(bits[0]))
    return clocks


def clock_of_cells(routed):
    return {cell: next(net for port, net in sorted(ports.items(), key=lambda item: CLOCK_PORTS.index(item[0])))
            for cell, ports in clock_nets(routed).items()}


def longest_paths(arcs, starts):
    """Latest arrival at every node reached from starts (node -> arrival), with its predecessor."""
    arrival, previous = dict(starts), {}
    # Longest path over a graph cut at the register inputs; relaxation in topological order.
    indegree = collections.Counter()
    reach, stack = set(starts), list(starts)
    while stack:
        node = stack.pop()
        for successor, _ in arcs.get(node, ()):
            indegree[successor] += 1
            if successor not in reach:
                reach.add(successor)
                stack.append(successor)
    ready = [node for node in starts if indegree[node] == 0]
    ordered = 0
    while ready:
        node = ready.pop()
        ordered += 1
        for successor, delay in arcs.get(node, ()):
            value = arrival.get(node, 0.0) + delay
            if value > arrival.get(successor, -1.0):
                arrival[successor] = value
                previous[successor] = node
            indegree[successor] -= 1
            if indegree[successor] == 0:
                ready.append(successor)
    if ordered != len(reach):
        fail(f"combinational loop: {len(reach) - ordered} nodes not ordered")
    return arrival, previous


def unit_of(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("routed")
    parser.add_argument("--clock", required=True, help="substring of the clock net name")
    parser.add_argument("--period", type=float, required=True, help="ns")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels per group")
    parser.add_argument("--paths", type=int, default=8, help="worst paths printed")
    args = parser.parse_args()

    arcs, setup, clock_to_out, cell_type = parse_sdf(args.sdf)
    clocks = clock_of_cells(args.routed)
    in_clock = {cell for cell, net in clocks.items() if args.clock in net}
    if not in_clock:
        fail("no cell on a clock matching " + args.clock)

    # ARRIVAL TIMES
    starts = {cell + "/" + pin: delay for (cell, pin), delay in clock_to_out.items() if cell in in_clock}
    arrival, previous = longest_paths(arcs, starts)

    # ENDPOINTS
    period = args.period * 1000.0
    endpoints = []
    for node, time in arrival.items():
        if node in setup and node.rsplit("/", 1)[0] in in_clock:
            slack = period - time - setup[node]
            endpoints.append((slack, node))
    if not endpoints:
        fail("no timed endpoint")
    endpoints.sort()
    failing = [entry for entry in endpoints if entry[0] < 0]
    print(f"{len(endpoints)} endpoints on {args.clock}, {len(failing)} failing, worst slack "
          f"{endpoints[0][0] / 1000:.2f} ns")

    groups = collections.defaultdict(list)
    for slack, node in failing:
        start = node
        while start in previous:
            start = previous[start]
        groups[(unit_of(start.rsplit('/', 1)[0], args.depth), unit_of(node.rsplit('/', 1)[0], args.depth))].append(slack)
    print("\nFailing endpoints by start unit -> end unit (count, worst slack ns)")
    for (start, end), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"  {len(slacks):6d} {min(slacks) / 1000:7.2f}  {start} -> {end}")

    print("\nWorst paths")
    shown = set()
    for slack, node in endpoints:
        if len(shown) >= args.paths:
            break
        chain = [node]
        while chain[-1] in previous:
            chain.append(previous[chain[-1]])
        key = (chain[-1].rsplit("/", 1)[0], unit_of(node, args.depth))
        if key in shown:
            continue
        shown.add(key)
        print(f"slack {slack / 1000:.2f} ns")
        for step in reversed(chain):
            print(f"  {arrival[step] / 1000:6.2f}  {step[:150]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

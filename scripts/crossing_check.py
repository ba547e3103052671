#!/usr/bin/env python3
"""Check every routed clock crossing against the bound of its row."""
import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import timing_paths  # noqa: E402

ROWS = Path(__file__).resolve().parents[1] / "flow" / "crossing_rows.toml"
AGREEMENT_PS = 5                 # SDF against nextpnr's own path delay
SHOWN = 3                        # paths listed per row over its bound
CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "CLKW", "CLKR", "WCK")
PORT_SIDE = {"A": "CLKA", "B": "CLKB"}

# Clock buffers for which nextpnr writes no delay arc, with their input and output pins
CLOCK_BUFFERS = {"ECLKSYNCB": ("ECLKI", "ECLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"),
                 "CLKDIVF": ("CLKI", "CDIVX"), "DCCA": ("CLKI", "CLKO")}
CLOCK_ROOTS = ("EHXPLLL", "TRELLIS_IO")
# Control inputs of clock cells, endpoints without a setup check
CLOCK_CONTROLS = {"EHXPLLL": ("RST", "STDBY", "PHASESTEP", "PHASELOADREG", "PHASEDIR", "PHASESEL0", "PHASESEL1",
                              "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3"),
                  "CLKDIVF": ("RST", "ALIGNWD"), "ECLKSYNCB": ("STOP",), "DCCA": ("CE",)}


def fail(message):
    sys.exit("crossing_check: " + message)


# ROWS

def load_rows(paths):
    clocks, sources, sinks, entries = {}, {}, {}, []
    for path in paths:
        try:
            with open(path, "rb") as handle:
                data = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {path}: {error}")
        for table, target in (("clocks", clocks), ("sources", sources), ("sinks", sinks)):
            for name, pattern in data.get(table, {}).items():
                if name in clocks or name in sources or name in sinks:
                    fail(f"{path}: {name} is named twice")
                target[name] = re.compile(pattern)
        for kind in ("row", "exception", "memory"):
            for entry in data.get(kind, []):
                needed = {"name", "launch", "capture", "from" if kind != "memory" else "cell"}
                needed |= {"row": {"bound"}, "exception": {"reason"}, "memory": {"order"}}[kind]
                missing = needed - set(entry)
                if missing:
                    fail(f"{kind} {entry.get('name', '?')} lacks {sorted(missing)}")
                if kind != "memory" and "to" not in entry:
                    fail(f"{kind} {entry['name']} lacks ['to']")
                entries.append(dict(entry, kind=kind))
    if not clocks:
        fail("the rows name no clock")
    names = set()
    for entry in entries:
        if entry["name"] in names:
            fail(f"two entries are named {entry['name']}")
        names.add(entry["name"])
        launches = set(clocks) | set(sources)
        captures = set(clocks) | set(sinks)
        if entry["launch"] not in launches:
            fail(f"{entry['kind']} {entry['name']}: unknown launch domain {entry['launch']}")
        if entry["capture"] not in captures:
            fail(f"{entry['kind']} {entry['name']}: unknown capture domain {entry['capture']}")
        for key in ("from", "to", "cell"):
            if key in entry:
                entry["match_" + key] = re.compile(entry[key])
        if entry.get("window") and entry["launch"] not in sources:
            fail(f"row {entry['name']}: a window row starts at a source")
    return clocks, sources, sinks, entries


# SDF

def read_sdf(path):
    """Arcs, launch points, setup checks and cell types of nextpnr's SDF, delays in ps at the slow corner."""
    arcs = collections.defaultdict(list)          # node -> [(successor, delay)]
    launches = {}                                 # node -> (clock pin, clock-to-out)
    checks = {}                                   # node -> (clock pin, edge, setup)
    cell_type = {}
    instance = kind = None
    with open(path) as sdf:
        for line in sdf:
            line = line.strip()
            if line.startswith("(CELLTYPE"):
                kind = line.split('"')[1]
            elif line.startswith("(INSTANCE"):
                instance = timing_paths.unescape(line[len("(INSTANCE"):-1].strip())
                cell_type[instance] = kind
            elif line.startswith("(INTERCONNECT"):
                match = re.match(r"\(INTERCONNECT (\S+) (\S+) " + timing_paths.TRIPLE, line)
                if not match:
                    fail("unparsed line: " + line[:120])
                source, sink = timing_paths.unescape(match.group(1)), timing_paths.unescape(match.group(2))
                arcs[source].append((sink, float(match.group(5))))
            elif line.startswith("(IOPATH"):
                match = re.match(r"\(IOPATH (?:\((?:posedge|negedge) )?(\S+?)\)? (\S+) " + timing_paths.TRIPLE, line)
                if not match:
                    fail("unparsed line: " + line[:120])
                pin_in, pin_out, delay = match.group(1), match.group(2), float(match.group(5))
                node = instance + "/" + pin_out
                if pin_in in CLOCK_PORTS:
                    launches[node] = (pin_in, max(delay, launches.get(node, (pin_in, 0.0))[1]))
                else:
                    arcs[instance + "/" + pin_in].append((node, delay))
            elif line.startswith("(SETUPHOLD"):
                match = re.match(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                                 + timing_paths.TRIPLE + " " + timing_paths.TRIPLE, line)
                if not match:
                    fail("unparsed line: " + line[:120])
                node = instance + "/" + match.group(1)
                setup = max(checks.get(node, (None, None, 0.0))[2], float(match.group(6)))
                checks[node] = (match.group(3), match.group(2), setup)
            elif line and not timing_paths.SDF_FRAME.match(line):
                fail("unparsed line: " + line[:120])
    if not arcs or not launches or not checks:
        fail(f"{path} has no interconnect, clock-to-output or setup section")
    return arcs, launches, checks, cell_type


# ROUTED NETLIST

def read_routed(path):
    """Clock net of every clock port and the type of every cell."""
    try:
        modules = json.load(open(path))["modules"]
        module = next(iter(modules.values()))
        netnames, cells = module["netnames"], module["cells"]
    except (OSError, json.JSONDecodeError, KeyError, StopIteration, TypeError) as error:
        fail(f"{path} has no module with netnames and cells ({error!r})")
    names = {}
    for name, net in netnames.items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    clock_nets, types = {}, {}
    for name, cell in cells.items():
        types[name] = cell["type"]
        for port in CLOCK_PORTS:
            bits = cell["connections"].get(port)
            if bits and isinstance(bits[0], int):
                clock_nets[(name, port)] = names.get(bits[0], str(bits[0]))
    return clock_nets, types


# CLOCK ARRIVAL

def clock_tree(arcs, cell_type):
    """Driver of every clock-tree node, with the bridges through buffers that carry no arc."""
    driver = {}
    for source, successors in arcs.items():
        for sink, delay in successors:
            driver.setdefault(sink, (source, delay))
    for cell, kind in cell_type.items():
        if kind in CLOCK_BUFFERS:
            pin_in, pin_out = CLOCK_BUFFERS[kind]
            driver.setdefault(cell + "/" + pin_out, (cell + "/" + pin_in, 0.0))
    return driver


def clock_arrival(node, driver, cell_type):
    """Root of a clock pin (a PLL output or a pin) and the SDF delay from it."""
    arrival, seen = 0.0, set()
    while True:
        cell = node.rsplit("/", 1)[0]
        if cell_type.get(cell) in CLOCK_ROOTS and node != cell + "/CLKI":
            return node, arrival
        if node in seen or node not in driver:
            fail(f"clock traced back to {node}, which is neither a PLL output nor a pin")
        seen.add(node)
        node, delay = driver[node]
        arrival += delay


def reference_offset(root, driver, cell_type):
    """Time of a PLL output against the PLL's reference pin, taking the routed feedback as compensated."""
    cell = root.rsplit("/", 1)[0]
    if cell_type.get(cell) != "EHXPLLL":
        return root, 0.0
    if cell + "/CLKFB" not in driver or cell + "/CLKI" not in driver:
        fail(f"{cell} has no routed reference or feedback in the SDF")
    pin, to_reference = clock_arrival(cell + "/CLKI", driver, cell_type)
    feedback = driver[cell + "/CLKFB"][1]
    return pin, to_reference - feedback


# CROSSING PATHS

def reachable(arcs, starts):
    seen, stack = set(starts), list(starts)
    while stack:
        for successor, _ in arcs.get(stack.pop(), ()):
            if successor not in seen:
                seen.add(successor)
                stack.append(successor)
    return seen


def unit(name, depth=3):
    parts = re.split(r"\.(?![^\[]*\])", name.split("/")[0])
    return ".".join(parts[:-1][:depth]) or parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a routed run")
    parser.add_argument("--top", default="l0du_top", help="name of the SDF file without .sdf")
    parser.add_argument("--rows", action="append", help="rows file, repeated for more (default: the image's)")
    args = parser.parse_args()

    run = Path(args.run)
    row_files = [Path(name) for name in args.rows or [ROWS]]
    sdf, routed, report = run / f"{args.top}.sdf", run / "routed.json", run / "report.json"
    for path in (sdf, routed, report, *row_files):
        if not path.is_file():
            fail(f"missing {path}")

    clocks, sources, sinks, entries = load_rows(row_files)
    arcs, launches, checks, cell_type = read_sdf(sdf)
    clock_nets, types = read_routed(routed)

    # CLOCK DOMAINS
    # A domain is one clock net, named by the first pattern that matches it.
    clock_of_net, seen = {}, collections.Counter()
    for net in sorted(set(clock_nets.values())):
        found = [name for name, pattern in clocks.items() if pattern.search(net)]
        if len(found) != 1:
            fail(f"clock net {net} matches {'no clock' if not found else 'clocks ' + ', '.join(found)}")
        clock_of_net[net] = found[0]
    for (cell, _), net in clock_nets.items():
        seen[clock_of_net[net]] += 1
    for name in clocks:
        if not seen[name]:
            fail(f"no register on the {name} clock")

    driver = clock_tree(arcs, cell_type)
    arrival_cache = {}

    def arrival(cell, port):
        key = (cell, port)
        if key not in arrival_cache:
            arrival_cache[key] = clock_arrival(cell + "/" + port, driver, cell_type)
        return arrival_cache[key]

    # LAUNCH POINTS AND ENDPOINTS
    # Each node carries its domain, net (or its own name), cell, clock port and delay. Distributed RAM
    # launches from its read output on its write clock, because nextpnr writes no arc from WCK.
    start_of, end_of = {}, {}
    for node, (port, delay) in launches.items():
        cell = node.rsplit("/", 1)[0]
        net = clock_nets.get((cell, port))
        if net is None and node in arcs:
            fail(f"{node} drives a net but {cell} has no clock on {port}")
        if net is not None:
            start_of[node] = (clock_of_net[net], net, cell, port, delay)
    for (cell, port), net in clock_nets.items():
        if port == "WCK" and types.get(cell) == "TRELLIS_COMB":
            start_of[cell + "/F"] = (clock_of_net[net], net, cell, port, 0.0)
    for name, pattern in sources.items():
        nodes = [node for node in arcs if pattern.search(node)]
        if not nodes:
            fail(f"no SDF node for the source {name}")
        for node in nodes:
            start_of[node] = (name, node, node, None, 0.0)
    predecessors = collections.defaultdict(list)
    for node, successors in arcs.items():
        for sink, delay in successors:
            predecessors[sink].append((node, delay))
    for node, (port, _, setup) in checks.items():
        cell = node.rsplit("/", 1)[0]
        net = clock_nets.get((cell, port))
        if net is None and node in predecessors:
            fail(f"{node} is driven but {cell} has no clock on {port}")
        if net is not None:
            end_of[node] = (clock_of_net[net], net, cell, port, setup)
    control_pins = {cell + "/" + pin for cell, kind in cell_type.items() for pin in CLOCK_CONTROLS.get(kind, ())}
    for node in control_pins:
        found = [name for name, pattern in sinks.items() if pattern.search(node)]
        end_of[node] = (found[0] if found else "unnamed", node, node, None, 0.0)

    # CROSSING ENDPOINTS
    by_net = collections.defaultdict(list)
    for node, start in start_of.items():
        by_net[start[1]].append(node)
    crossing_ends = set()
    for net, nodes in by_net.items():
        for node in reachable(arcs, nodes):
            if node in end_of and end_of[node][1] != net:
                crossing_ends.add(node)

    # CROSSING PATHS
    # Each crossing endpoint is followed backwards, and every launch point of another net that it
    # finds gives a path with its own longest delay.
    paths = {}                                       # (launch cell, capture cell) -> path
    for endpoint in sorted(crossing_ends):
        capture_domain, capture_net, capture_cell, capture_port, setup = end_of[endpoint]
        tail, _ = timing_paths.longest_paths(predecessors, {endpoint: 0.0})
        for node, delay in tail.items():
            start = start_of.get(node)
            if start is None or start[1] == capture_net:
                continue
            launch_domain, launch_net, launch_cell, launch_port, clock_to_out = start
            data = clock_to_out + delay + setup
            key = (launch_cell, capture_cell)
            if key not in paths or data > paths[key]["data"]:
                paths[key] = {"launch": launch_domain, "capture": capture_domain, "data": data,
                              "start": node, "endpoint": endpoint, "launch_port": launch_port,
                              "capture_port": capture_port, "launch_net": launch_net, "capture_net": capture_net}

    # CLOCK ARRIVALS
    # Arrivals count only between two outputs of one PLL. Elsewhere the two clocks have no phase to
    # refer to, so the figure is the data path alone. A window row measures the sample against the
    # source pin, through the PLL with its routed feedback taken as compensated.
    for path in paths.values():
        launch_root, launch_arrival = ("", 0.0)
        capture_root, capture_arrival = ("", 0.0)
        if path["launch_port"]:
            launch_root, launch_arrival = arrival(path["start"].rsplit("/", 1)[0], path["launch_port"])
        if path["capture_port"]:
            capture_root, capture_arrival = arrival(path["endpoint"].rsplit("/", 1)[0], path["capture_port"])
        path["arrivals"] = (launch_arrival, capture_arrival)
        related = (launch_root and capture_root and launch_root.rsplit("/", 1)[0] == capture_root.rsplit("/", 1)[0]
                   and cell_type.get(launch_root.rsplit("/", 1)[0]) == "EHXPLLL")
        path["figure"] = path["data"] + (launch_arrival - capture_arrival if related else 0.0)
        path["skewed"] = path["data"] + launch_arrival - capture_arrival
        if not path["launch_port"] and capture_root:
            pin, offset = reference_offset(capture_root, driver, cell_type)
            path["sample"] = (pin, path["data"] - path["arrivals"][1] - offset)

    # MEMORY CROSSINGS
    memories = []
    for cell, kind in sorted(types.items()):
        nets = {port: clock_nets[(cell, port)] for port in CLOCK_PORTS if (cell, port) in clock_nets}
        if kind == "DP16KD" and len(set(nets.values())) > 1:
            memories.append((cell, clock_of_net[nets["CLKA"]], clock_of_net[nets["CLKB"]]))

    # CLASSIFICATION
    problems = []
    members = collections.defaultdict(list)
    unmatched = collections.defaultdict(list)
    for (launch_cell, capture_cell), path in sorted(paths.items()):
        matches = [entry for entry in entries if entry["kind"] != "memory"
                   and entry["launch"] == path["launch"] and entry["capture"] == path["capture"]
                   and entry["match_from"].search(launch_cell) and entry["match_to"].search(capture_cell)]
        if not matches:
            unmatched[(path["launch"], path["capture"], unit(launch_cell), unit(path["endpoint"]))].append(path)
            continue
        if len(matches) > 1:
            problems.append(f"{path['launch']} -> {path['capture']} {launch_cell} -> {path['endpoint']} matches "
                            + ", ".join(match["name"] for match in matches))
            continue
        members[matches[0]["name"]].append(path)
    for cell, write, read in memories:
        matches = [entry for entry in entries if entry["kind"] == "memory" and entry["match_cell"].search(cell)
                   and {entry["launch"], entry["capture"]} == {write, read}]
        if len(matches) != 1:
            what = "matches no memory row" if not matches else "matches " + ", ".join(m["name"] for m in matches)
            problems.append(f"block RAM {cell} between {write} and {read} {what}")
        else:
            members[matches[0]["name"]].append(cell)
    for (launch, capture, launch_unit, capture_unit), group in sorted(unmatched.items()):
        worst = max(group, key=lambda path: path["figure"])
        problems.append(f"{launch} -> {capture} {launch_unit} -> {capture_unit}: {len(group)} paths match no row, "
                        f"worst {worst['start']} -> {worst['endpoint']} {worst['figure'] / 1000:.2f} ns")

    # CROSS-CHECK WITH NEXTPNR
    try:
        data = json.load(open(report))
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {report}: {error}")
    if "critical_paths" not in data:
        fail(f"{report} has no critical_paths section")
    reported = {}
    for entry in data["critical_paths"]:
        ends = []
        for side in ("from", "to"):
            match = re.match(r"^(?:posedge|negedge) (\S+)$|^<async>$", entry.get(side, ""))
            if not match:
                fail(f"{report}: unparsed clock '{entry.get(side)}'")
            ends.append(match.group(1))
        if None in ends or ends[0] == ends[1]:
            continue
        try:
            steps = entry["path"]
            start, end = steps[0]["from"]["cell"], steps[-1]["to"]["cell"]
            delay = sum(step["delay"] for step in steps) * 1000.0
        except (KeyError, IndexError, TypeError):
            fail(f"{report}: unparsed path {entry.get('from')} -> {entry.get('to')}")
        reported[(start, end)] = (tuple(ends), delay)
    pairs = {(path["launch_net"], path["capture_net"]) for path in paths.values()
             if path["launch_port"] and path["capture_port"]}
    for pair in sorted(pairs - {ends for ends, _ in reported.values()}):
        problems.append(f"nextpnr reports no path from {pair[0]} to {pair[1]}")
    for (launch_cell, capture_cell), (ends, delay) in sorted(reported.items()):
        ours = paths.get((launch_cell, capture_cell))
        if ours is None:
            problems.append(f"nextpnr path {launch_cell} -> {capture_cell} ({ends[0]} -> {ends[1]}) not found in the SDF")
        elif abs(ours["data"] - delay) > AGREEMENT_PS:
            problems.append(f"nextpnr gives {delay / 1000:.3f} ns for {launch_cell} -> {capture_cell}, "
                            f"the SDF {ours['data'] / 1000:.3f} ns")

    # TABLE
    print(f"{'Row':48s} {'Paths':>6s} {'Worst':>7s} {'Bound':>7s} {'Slack':>7s} {'Skew':>6s} {'Launch':>7s} "
          f"{'Capture':>7s}")
    for entry in entries:
        found = members.get(entry["name"], [])
        if entry["kind"] != "row":
            continue
        if not found:
            problems.append(f"row {entry['name']} matches no {entry['launch']} -> {entry['capture']} path")
            print(f"{entry['name'][:48]:48s} {0:6d} {'-':>7s} {entry['bound']:7.2f}   matches nothing")
            continue
        if entry.get("window"):
            figures = sorted(((path["sample"][1], path) for path in found), key=lambda item: abs(item[0]))
            worst, path = figures[-1]
            slack = entry["bound"] * 1000.0 - abs(worst)
        else:
            worst, path = max(((path["figure"], path) for path in found), key=lambda item: item[0])
            slack = entry["bound"] * 1000.0 - worst
        skew = ""
        if "skew" in entry:
            spread = max(p["skewed"] for p in found) - min(p["skewed"] for p in found)
            skew = f"{spread / 1000:6.2f}"
            if spread > entry["skew"] * 1000.0:
                problems.append(f"row {entry['name']}: skew {spread / 1000:.2f} ns over {entry['skew']:.2f} ns")
        print(f"{entry['name'][:48]:48s} {len(found):6d} {worst / 1000:7.2f} {entry['bound']:7.2f} {slack / 1000:7.2f} "
              f"{skew:>6s} {path['arrivals'][0] / 1000:7.2f} {path['arrivals'][1] / 1000:7.2f}")
        print(f"    {path['start']} -> {path['endpoint']}")
        if entry.get("window") and path["sample"][0] != path["start"]:
            problems.append(f"row {entry['name']}: the sample clock refers to {path['sample'][0]}, not {path['start']}")
        over = sorted(((abs(other["sample"][1]) if entry.get("window") else other["figure"], other) for other in found
                       if (abs(other["sample"][1]) if entry.get("window") else other["figure"]) > entry["bound"] * 1000.0),
                      key=lambda item: -item[0])
        for figure, other in over[:SHOWN]:
            problems.append(f"row {entry['name']}: {other['start']} -> {other['endpoint']} "
                            f"{figure / 1000:.2f} ns over {entry['bound']:.2f} ns")
        if len(over) > SHOWN:
            problems.append(f"row {entry['name']}: {len(over) - SHOWN} more paths over {entry['bound']:.2f} ns")

    print(f"\n{'Block RAM':48s} {'Cells':>6s}  Order")
    for entry in entries:
        if entry["kind"] == "memory":
            found = members.get(entry["name"], [])
            if not found:
                problems.append(f"memory row {entry['name']} matches no block RAM: no DP16KD named "
                                f"'{entry['cell']}' has one port on the {entry['launch']} clock and one on "
                                f"the {entry['capture']} clock")
            print(f"{entry['name'][:48]:48s} {len(found):6d}  {entry['order'] if found else 'matches nothing'}")

    print(f"\n{'Exception':48s} {'Paths':>6s} {'Worst':>7s}")
    for entry in entries:
        if entry["kind"] == "exception":
            found = members.get(entry["name"], [])
            if not found:
                problems.append(f"exception {entry['name']} matches no {entry['launch']} -> {entry['capture']} path")
            worst = f"{max(path['figure'] for path in found) / 1000:7.2f}" if found else f"{'-':>7s}"
            print(f"{entry['name'][:48]:48s} {len(found):6d} {worst}")
            print(f"    {entry['reason']}")

    # The global networks carry no delay in nextpnr's SDF, so these are the fixed figures of the
    # clock entry points plus any fabric routing of a clock that is not on a global network.
    print(f"\n{'Clock':10s} {'Net':40s} {'Root':30s} {'Arrival':>15s} {'From pin':>9s}")
    spans = collections.defaultdict(list)
    for (cell, port), net in clock_nets.items():
        if (cell + "/" + port) in driver:
            spans[net].append(arrival(cell, port))
    for net in sorted(spans, key=lambda net: (clock_of_net[net], net)):
        roots = {root for root, _ in spans[net]}
        if len(roots) != 1:
            fail(f"clock net {net} has registers on roots {sorted(roots)}")
        root = roots.pop()
        low, high = min(value for _, value in spans[net]), max(value for _, value in spans[net])
        pin, offset = reference_offset(root, driver, cell_type)
        print(f"{clock_of_net[net]:10s} {net[:40]:40s} {root[:30]:30s} {low / 1000:6.2f} to {high / 1000:5.2f} "
              f"{(offset + high) / 1000:9.2f}")

    print(f"\n{len(paths)} crossing paths, {len(memories)} dual-clock block RAMs, "
          f"{len(reported)} nextpnr cross-clock paths compared")
    for problem in problems:
        print("FAIL " + problem)
    if problems:
        return 1
    print("crossing check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

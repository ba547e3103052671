#!/usr/bin/env python3
"""Check every routed transfer between the crossing clocks against the bound of its row."""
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


def fail(message):
    sys.exit("crossing_check: " + message)


def load_rows(path):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    clocks = {domain: re.compile(pattern) for domain, pattern in data.get("clocks", {}).items()}
    sources = {domain: re.compile(pattern) for domain, pattern in data.get("sources", {}).items()}
    if not clocks:
        fail(f"{path} names no clock")
    entries = []
    for kind in ("row", "exception"):
        for entry in data.get(kind, []):
            missing = {"name", "launch", "capture", "from", "to"} - set(entry)
            missing |= {"bound" if kind == "row" else "reason"} - set(entry)
            if missing:
                fail(f"{kind} {entry.get('name', '?')} lacks {sorted(missing)}")
            for end in ("launch", "capture"):
                if entry[end] not in clocks and not (end == "launch" and entry[end] in sources):
                    fail(f"{kind} {entry['name']}: unknown {end} domain {entry[end]}")
            entries.append(dict(entry, kind=kind, match_from=re.compile(entry["from"]),
                                match_to=re.compile(entry["to"])))
    return clocks, sources, entries


def domains_of_cells(routed, clocks):
    """Checked clock domain of every register, and the clock nets seen per domain."""
    domains, seen = {}, collections.defaultdict(set)
    for cell, ports in timing_paths.clock_nets(routed).items():
        found = set()
        for net in ports.values():
            for domain, pattern in clocks.items():
                if pattern.search(net):
                    found.add(domain)
                    seen[domain].add(net)
        if len(found) > 1:
            fail(f"{cell} has clock ports on {sorted(found)}")
        if found:
            domains[cell] = found.pop()
    return domains, seen


def nextpnr_paths(report, clocks):
    """Worst path between two checked clocks as nextpnr times it: (launch, capture) -> ps."""
    try:
        data = json.load(open(report))
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {report}: {error}")
    if "critical_paths" not in data:
        fail(f"{report} has no critical_paths section")
    paths = {}
    for entry in data["critical_paths"]:
        ends = []
        for side in ("from", "to"):
            match = re.match(r"^(?:posedge|negedge) (\S+)$|^<async>$", entry.get(side, ""))
            if not match:
                fail(f"{report}: unparsed clock '{entry.get(side)}'")
            net = match.group(1) or ""
            ends.append(next((domain for domain, pattern in clocks.items() if net and pattern.search(net)), None))
        if None in ends or ends[0] == ends[1]:
            continue
        try:
            steps = entry["path"]
            start, end = steps[0]["from"]["cell"], steps[-1]["to"]["cell"]
            delay = sum(step["delay"] for step in steps) * 1000.0
        except (KeyError, IndexError, TypeError):
            fail(f"{report}: unparsed path {entry.get('from')} -> {entry.get('to')}")
        paths[(start, end)] = (tuple(ends), delay)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a routed run")
    parser.add_argument("--top", default="l0du_top", help="name of the SDF file without .sdf")
    parser.add_argument("--rows", default=str(ROWS))
    args = parser.parse_args()

    run = Path(args.run)
    sdf, routed, report = run / f"{args.top}.sdf", run / "routed.json", run / "report.json"
    for path in (sdf, routed, report, Path(args.rows)):
        if not path.is_file():
            fail(f"missing {path}")

    clocks, sources, entries = load_rows(args.rows)
    arcs, setup, clock_to_out, _ = timing_paths.parse_sdf(sdf, strict=True)
    domains, seen = domains_of_cells(routed, clocks)
    for domain in clocks:
        if domain not in seen:
            fail(f"no register on the {domain} clock")

    # LAUNCH POINTS
    starts = collections.defaultdict(dict)          # domain -> {node: arrival}
    for (cell, pin), delay in clock_to_out.items():
        if cell in domains:
            starts[domains[cell]][cell + "/" + pin] = delay
    nodes = set(arcs) | {sink for successors in arcs.values() for sink, _ in successors}
    for domain, pattern in sources.items():
        for node in nodes:
            if pattern.search(node):
                starts[domain][node] = 0.0
        if not starts[domain]:
            fail(f"no SDF node for the source {domain}")

    predecessors = collections.defaultdict(list)
    for node, successors in arcs.items():
        for sink, delay in successors:
            predecessors[sink].append((node, delay))

    # CROSSING PATHS
    # Endpoints reached from another domain, then each launching register of that domain found
    # backwards from the endpoint with its own longest delay.
    endpoints = [node for node in setup if node.rsplit("/", 1)[0] in domains]
    paths = {}                                       # (launch cell, capture cell) -> path
    tails = {}
    for launch_domain, launch_nodes in starts.items():
        arrival, _ = timing_paths.longest_paths(arcs, launch_nodes)
        for endpoint in endpoints:
            capture_cell = endpoint.rsplit("/", 1)[0]
            if endpoint not in arrival or domains[capture_cell] == launch_domain:
                continue
            if endpoint not in tails:
                tails[endpoint] = timing_paths.longest_paths(predecessors, {endpoint: 0.0})[0]
            tail = tails[endpoint]
            for node, start in launch_nodes.items():
                if node not in tail:
                    continue
                delay = start + tail[node] + setup[endpoint]
                launch_cell = node.rsplit("/", 1)[0] if launch_domain in domains.values() else node
                key = (launch_cell, capture_cell)
                if key not in paths or delay > paths[key]["delay"]:
                    paths[key] = {"launch": launch_domain, "capture": domains[capture_cell],
                                  "delay": delay, "endpoint": endpoint}

    # CLASSIFICATION
    problems = []
    members = collections.defaultdict(list)
    for (launch_cell, capture_cell), path in sorted(paths.items()):
        matches = [entry for entry in entries
                   if entry["launch"] == path["launch"] and entry["capture"] == path["capture"]
                   and entry["match_from"].search(launch_cell) and entry["match_to"].search(capture_cell)]
        if len(matches) != 1:
            what = "matches no row" if not matches else "matches " + ", ".join(m["name"] for m in matches)
            problems.append(f"{path['launch']} -> {path['capture']} {launch_cell} -> {path['endpoint']} {what}")
            continue
        members[matches[0]["name"]].append((path["delay"], launch_cell, path["endpoint"]))

    # CROSS-CHECK WITH NEXTPNR
    reported = nextpnr_paths(report, clocks)
    pairs = {(path["launch"], path["capture"]) for path in paths.values() if path["launch"] in clocks}
    for pair in sorted(pairs - {ends for ends, _ in reported.values()}):
        problems.append(f"nextpnr reports no path from {pair[0]} to {pair[1]}")
    for (launch_cell, capture_cell), (ends, delay) in sorted(reported.items()):
        ours = paths.get((launch_cell, capture_cell))
        if ours is None:
            problems.append(f"nextpnr path {launch_cell} -> {capture_cell} ({ends[0]} -> {ends[1]}) "
                            "not found in the SDF")
        elif abs(ours["delay"] - delay) > AGREEMENT_PS:
            problems.append(f"nextpnr gives {delay / 1000:.3f} ns for {launch_cell} -> {capture_cell}, "
                            f"the SDF {ours['delay'] / 1000:.3f} ns")

    # TABLE
    clock_route = {}
    for node, incoming in predecessors.items():
        cell, pin = node.rsplit("/", 1)
        if pin in timing_paths.CLOCK_PORTS and cell in domains:
            clock_route[cell] = max(delay for _, delay in incoming)

    # The clock columns give the SDF delay to the clock pins of the worst path's two registers,
    # which is zero on a global network.
    print(f"{'Row':44s} {'Paths':>6s} {'Worst':>7s} {'Bound':>7s} {'Slack':>7s} {'Launch clock':>13s} "
          f"{'Capture clock':>14s}")
    for entry in entries:
        found = sorted(members.get(entry["name"], []), reverse=True)
        if entry["kind"] == "exception":
            continue
        if not found:
            problems.append(f"row {entry['name']} has no path")
            print(f"{entry['name'][:44]:44s} {0:6d} {'-':>7s} {entry['bound']:7.2f} {'-':>7s} {'-':>13s} {'-':>14s}")
            continue
        worst, launch_cell, endpoint = found[0]
        slack = entry["bound"] * 1000.0 - worst
        routes = [clock_route.get(launch_cell, 0.0), clock_route.get(endpoint.rsplit("/", 1)[0], 0.0)]
        print(f"{entry['name'][:44]:44s} {len(found):6d} {worst / 1000:7.2f} {entry['bound']:7.2f} "
              f"{slack / 1000:7.2f} {routes[0] / 1000:13.2f} {routes[1] / 1000:14.2f}")
        for delay, launch, end in found:
            if delay > entry["bound"] * 1000.0:
                problems.append(f"row {entry['name']}: {launch} -> {end} {delay / 1000:.2f} ns "
                                f"over {entry['bound']:.2f} ns")
        print(f"    {launch_cell} -> {endpoint}")

    print(f"\n{'Exception':44s} {'Paths':>6s} {'Worst':>7s}")
    for entry in entries:
        if entry["kind"] == "exception":
            found = sorted(members.get(entry["name"], []), reverse=True)
            worst = f"{found[0][0] / 1000:7.2f}" if found else f"{'-':>7s}"
            print(f"{entry['name'][:44]:44s} {len(found):6d} {worst}")
            print(f"    {entry['reason']}")

    print(f"\n{len(paths)} crossing paths, {len(reported)} nextpnr cross-clock paths compared")
    for problem in problems:
        print("FAIL " + problem)
    if problems:
        return 1
    print("crossing check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

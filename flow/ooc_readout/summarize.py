#!/usr/bin/env python3
"""Routed Fmax and worst path per clock and seed from the nextpnr logs of the readout harnesses."""
import os
import re
import sys

FMAX = re.compile(r"^(?:Info|Warning): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz "
                  r"\((PASS|FAIL) at ([\d.]+) MHz\)", re.M)
REPORT = re.compile(r"^Info: Critical path report for clock '([^']+)' \((\w+) -> (\w+)\):\n(.*?)\n"
                    r"Info: ([\d.]+) ns logic, ([\d.]+) ns routing", re.M | re.S)


def clock_name(net):
    return re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net)


def register(cell):
    # Cut a packed cell name back to the register or memory it comes from.
    cell = cell.rsplit(".", 1)[0]
    cut = re.sub(r"(_TRELLIS_FF_Q|_LUT4|_CCU2C|_DP16KD|_PDPW16KD|\$).*$", "", cell)
    return cut if cut and not cut.endswith(".") else cell


def parse(log, clocks):
    text = open(log).read()
    if "Info: Program finished normally." not in text:
        raise ValueError("not finished")
    # The placer's estimate comes first; the routed figures are the last of each clock.
    fmax = {}
    for net, mhz, verdict, target in FMAX.findall(text):
        fmax[clock_name(net)] = (float(mhz), verdict, float(target))
    paths = {}
    for net, launch, capture, body, logic, routing in REPORT.findall(text):
        names = re.findall(r"(?:Source|Sink) (\S+)", body)
        hops = len(re.findall(r"^Info:\s+routing\s", body, re.M))
        paths[(clock_name(net), launch, capture)] = (register(names[0]), register(names[-1]),
                                                     float(logic), float(routing), hops)
    rows = []
    for clock in clocks:
        if clock not in fmax:
            raise ValueError("no routed Fmax for " + clock)
        edges = sorted(k for k in paths if k[0] == clock)
        if not edges:
            raise ValueError("no critical path for " + clock)
        worst = max(edges, key=lambda k: paths[k][2] + paths[k][3])
        rows.append((clock, fmax[clock], "%s->%s" % worst[1:], paths[worst]))
    return rows


def main():
    if len(sys.argv) < 3:
        sys.exit("summarize: usage: summarize.py FOLDER HARNESS:CLOCK,CLOCK ...")
    folder = sys.argv[1]
    failed = False
    print("%-9s %4s %-10s %8s %7s %4s %6s %6s %4s  %s" % (
        "harness", "seed", "clock", "Fmax", "target", "", "logic", "route", "hops", "worst path"))
    for spec in sys.argv[2:]:
        harness, clocks = spec.split(":")
        seeds = sorted(d for d in os.listdir(os.path.join(folder, harness)) if d.startswith("seed"))
        if not seeds:
            print("%-9s no seed was run" % harness)
            failed = True
        for seed in seeds:
            log = os.path.join(folder, harness, seed, "nextpnr.log")
            try:
                rows = parse(log, clocks.split(","))
            except (OSError, ValueError) as error:
                print("%-9s %4s %s" % (harness, seed[4:], error))
                failed = True
                continue
            for clock, (mhz, verdict, target), edges, (start, end, logic, routing, hops) in rows:
                print("%-9s %4s %-10s %8.2f %7.2f %4s %6.2f %6.2f %4d  %s -> %s (%s)" % (
                    harness, seed[4:], clock, mhz, target, verdict, logic, routing, hops, start, end,
                    edges))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Summarize a nextpnr run: utilization, Fmax per clock, hold, clock crossings, worst paths."""
import json
import pathlib
import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL",
             "TRELLIS_IO", "IOLOGIC", "DCCA", "CLKDIVF", "ECLKSYNCB", "DELAYF"]


def fail(message):
    sys.exit("pnr_report: " + message)


def clock_name(name):
    name = name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return name


def path_lines(path, limit):
    lines = []
    total = 0.0
    for step in path["path"]:
        total += step["delay"]
        if step["type"] in ("routing", "logic", "clk-to-q", "setup"):
            net = step.get("net", "")
            lines.append(f"  {step['type']:9s} {step['delay']:6.2f} {total:7.2f}  "
                         f"{step['to']['cell'][:70]} {net[:40]}")
    return lines[:limit] if len(lines) <= limit else lines[:limit // 2] + ["  ..."] + lines[-limit // 2:]


def main():
    if len(sys.argv) != 2:
        fail("usage: pnr_report.py RUN_DIR")
    run = pathlib.Path(sys.argv[1])
    report_path = run / "report.json"
    log_path = run / "nextpnr.log"
    for path in (report_path, log_path):
        if not path.is_file():
            fail(f"missing {path}")
    report = json.loads(report_path.read_text())
    log = log_path.read_text()
    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report or not report[section]:
            fail(f"report.json has no {section} section")
    if "Info: Routing complete" not in log and "Routing complete" not in log:
        fail("routing did not complete")

    out = []
    met = True

    # UTILIZATION
    out.append("Utilization")
    for name in RESOURCES:
        entry = report["utilization"].get(name)
        if entry:
            share = 100.0 * entry["used"] / entry["available"] if entry["available"] else 0.0
            out.append(f"  {name:14s} {entry['used']:7d} / {entry['available']:7d}  {share:5.1f}%")

    # CLOCKS
    out.append("")
    out.append("Clocks (MHz)")
    for name, entry in sorted(report["fmax"].items()):
        achieved, constraint = entry["achieved"], entry["constraint"]
        slack = 1000.0 / constraint - 1000.0 / achieved
        verdict = "met" if achieved >= constraint else "FAILED"
        met &= achieved >= constraint
        out.append(f"  {clock_name(name):42s} {achieved:8.2f} against {constraint:7.2f}, "
                   f"slack {slack:6.2f} ns  {verdict}")

    # HOLD
    # nextpnr prints its count of hold violations only when there are some, so a zero needs
    # the timing report of the routed design to be present.
    routed = log[log.rfind("Routing complete"):]
    if "Max frequency for clock" not in routed:
        fail("no timing report after routing")
    hold = re.findall(r"(\d+) Hold/min time violations", routed)
    hold_count = sum(int(value) for value in hold)
    out.append("")
    out.append(f"Hold and minimum-delay violations in the routed timing report: {hold_count}")
    met &= hold_count == 0

    # CLOCK CROSSINGS
    crossings = re.findall(r"Info: Max delay (.+?)\s+->\s+(.+?)\s*:\s*([\d.]+) ns", routed)
    out.append("")
    out.append("Routed delay of paths between clocks (not timed by nextpnr)")
    for source, destination, delay in crossings:
        out.append(f"  {clock_name(source):45s} -> {clock_name(destination):45s} {float(delay):6.2f} ns")

    # WORST PATHS
    out.append("")
    out.append("Worst path per clock")
    for path in report["critical_paths"]:
        delay = sum(step["delay"] for step in path["path"])
        out.append(f"{clock_name(path['from'])} -> {clock_name(path['to'])}: {delay:.2f} ns")
        out.extend(path_lines(path, 12))

    text = "\n".join(out) + "\n"
    (run / "summary.txt").write_text(text)
    print(text)
    print("timing met" if met else "timing NOT met")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())

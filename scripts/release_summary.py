#!/usr/bin/env python3
"""Summarize the release seeds; fails unless the committed seed and one other meet every clock."""
import pathlib
import re
import sys

# The same structure closes at grade 7 only if its core clock reaches about this at grade 8.
GRADE7_READING_MHZ = 140.0

# nextpnr's closing lines for each clock, also written when a seed fails without a report
FMAX = re.compile(r"Max frequency for clock +'(?P<clock>[^']+)': (?P<fmax>[0-9.]+) MHz "
                  r"\((?P<verdict>PASS|FAIL) at (?P<target>[0-9.]+) MHz\)")


def log_clocks(log):
    """Last Fmax line of every clock in a nextpnr log, the figures after routing."""
    clocks = {}
    for line in log.read_text(errors="replace").splitlines():
        match = FMAX.search(line)
        if match:
            clocks[match.group("clock")] = match
    return clocks


def seed_result(run, grade):
    summary = run / "summary.txt"
    log = run / "nextpnr.log"
    if summary.is_file():
        lines = summary.read_text().splitlines()
        clocks = [line for line in lines if " against " in line]
        if not clocks:
            sys.exit(f"release_summary: {summary} lists no clock")
        failed = [line.split()[0] for line in clocks if line.rstrip().endswith("FAILED")]
        hold = [line for line in lines if line.startswith("Hold and minimum-delay violations")]
        if len(hold) != 1:
            sys.exit(f"release_summary: {summary} has no hold line")
        hold_count = int(hold[0].rsplit(":", 1)[1])
        core = [line for line in clocks if line.split()[0] == "clk_core"]
        if len(core) != 1:
            sys.exit(f"release_summary: {summary} has no clk_core line")
        core_mhz = float(core[0].split()[1])
        met = not failed and hold_count == 0
        detail = "every clock met" if met else f"failed {', '.join(failed) or 'none'}, hold {hold_count}"
    elif log.is_file():
        clocks = log_clocks(log)
        routed = "Routing complete" in log.read_text(errors="replace")
        if not clocks or not routed:
            return False, None, "no summary, placement or routing did not finish"
        failed = [name for name, match in clocks.items() if match.group("verdict") == "FAIL"]
        core = [match for name, match in clocks.items() if name.endswith("clk_core")]
        core_mhz = float(core[0].group("fmax")) if core else None
        met = False
        detail = f"no summary, nextpnr failed {', '.join(failed) or 'no clock (other error)'}"
    else:
        return False, None, "no summary and no nextpnr log"

    crossing = run / "crossing_check.txt"
    if not crossing.is_file():
        met = False
        detail += ", crossing check not run"
    else:
        text = crossing.read_text()
        if "crossing check passed" not in text:
            met = False
            detail += ", crossing check failed"
        else:
            detail += ", crossing check passed"
    if core_mhz is not None:
        detail += f", core {core_mhz:.2f} MHz"
        if grade == "8":
            verdict = "reaches" if core_mhz >= GRADE7_READING_MHZ else "below"
            detail += f" ({verdict} the {GRADE7_READING_MHZ:.0f} MHz reading for grade 7)"
    return met, core_mhz, detail


def main():
    if len(sys.argv) < 5:
        sys.exit("release_summary: usage: release_summary.py PNR_DIR GRADE SEED SEEDS...")
    root, grade, committed = pathlib.Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    seeds = sys.argv[4].split() if len(sys.argv) == 5 else sys.argv[4:]
    met = {}
    for seed in seeds:
        met[seed], _, detail = seed_result(root / f"grade{grade}_seed{seed}", grade)
        print(f"seed {seed}: {detail}")
    others = [seed for seed in seeds if seed != committed and met.get(seed)]
    if met.get(committed) and others:
        print(f"release timing met on seed {committed} and {len(others)} other seed(s)")
        return 0
    print("release timing NOT met")
    return 1


if __name__ == "__main__":
    sys.exit(main())

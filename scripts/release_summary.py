#!/usr/bin/env python3
"""Summarize the release seeds; fails unless the committed seed and one other meet every clock."""
import pathlib
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("release_summary: usage: release_summary.py PNR_DIR GRADE SEED SEEDS...")
    root, grade, committed = pathlib.Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    seeds = sys.argv[4].split() if len(sys.argv) == 5 else sys.argv[4:]
    met = {}
    for seed in seeds:
        summary = root / f"grade{grade}_seed{seed}" / "summary.txt"
        if not summary.is_file():
            print(f"seed {seed}: no summary, routing or the report failed")
            met[seed] = False
            continue
        lines = summary.read_text().splitlines()
        clocks = [line for line in lines if " against " in line]
        if not clocks:
            sys.exit(f"release_summary: {summary} lists no clock")
        failed = [line.split()[0] for line in clocks if line.rstrip().endswith("FAILED")]
        hold = [line for line in lines if line.startswith("Hold and minimum-delay violations")]
        if len(hold) != 1:
            sys.exit(f"release_summary: {summary} has no hold line")
        hold_count = int(hold[0].rsplit(":", 1)[1])
        met[seed] = not failed and hold_count == 0
        detail = "every clock met" if met[seed] else f"failed {', '.join(failed) or 'none'}, hold {hold_count}"
        print(f"seed {seed}: {detail}")
    others = [seed for seed in seeds if seed != committed and met.get(seed)]
    if met.get(committed) and others:
        print(f"release timing met on seed {committed} and {len(others)} other seed(s)")
        return 0
    print("release timing NOT met")
    return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Read the router2 congestion heat maps of one iteration: overuse by net group and a PNG by tile."""
import collections
import re
import sys

from placement_png import write_png

SCALE = 4


def read_rows(path):
    rows = []
    for line in open(path):
        fields = line.strip().rstrip(",").split(",")
        if fields != [""]:
            rows.append(fields)
    if not rows:
        sys.exit("congestion_report: %s is empty" % path)
    return rows


def net_group(name, depth):
    parts = name.replace("\\", "").split(".")
    group = ".".join(parts[:depth])
    return re.sub(r"\[\d+\]", "[]", group)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: congestion_report.py HEATMAP_PREFIX ITERATION DEPTH OUT_PNG")
    prefix, iteration, depth, out_png = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

    # BY NET GROUP
    overuse = collections.Counter()
    nets = collections.Counter()
    for fields in read_rows("%s_congestion_by_net_%s.csv" % (prefix, iteration)):
        if len(fields) != 2 or not fields[1].isdigit():
            sys.exit("congestion_report: unparsed net line %r" % ",".join(fields))
        group = net_group(fields[0], depth)
        overuse[group] += int(fields[1])
        nets[group] += 1
    total = sum(overuse.values())
    if total == 0:
        sys.exit("congestion_report: no overuse in iteration %s" % iteration)
    print("%-48s %8s %6s %6s" % ("Net group", "Overuse", "Share", "Nets"))
    for group, value in overuse.most_common(25):
        print("%-48s %8d %5.1f%% %6d" % (group, value, 100.0 * value / total, nets[group]))
    print("%-48s %8d %5.1f%% %6d" % ("Total", total, 100.0, sum(nets.values())))

    # BY TILE
    # One line per column X, one value per row Y.
    grid = []
    for fields in read_rows("%s_congestion_by_coordinate_%s.csv" % (prefix, iteration)):
        if not all(value.isdigit() for value in fields):
            sys.exit("congestion_report: unparsed coordinate line")
        grid.append([int(value) for value in fields])
    width, height = len(grid), max(len(column) for column in grid)
    peak = max(max(column) for column in grid)
    pixels = [[255] * (3 * width * SCALE) for _ in range(height * SCALE)]
    for x, column in enumerate(grid):
        for y, value in enumerate(column):
            fade = 255 - (255 * value) // peak
            for dy in range(SCALE):
                row = pixels[y * SCALE + dy]
                for dx in range(SCALE):
                    base = 3 * (x * SCALE + dx)
                    row[base:base + 3] = [255, fade, fade]
    write_png(out_png, width * SCALE, height * SCALE, pixels)
    print("congestion_report: peak %d overused wires in one tile, %d x %d tiles" % (peak, width, height))


if __name__ == "__main__":
    main()

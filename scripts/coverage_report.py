#!/usr/bin/env python3
"""Line coverage per RTL file from a merged Verilator coverage.dat."""
import argparse
import collections
import re
import sys

POINT = re.compile(r"^C '(?P<key>[^']*)' (?P<count>\d+)$")
RANGE = re.compile(r"^(\d+)(?:-(\d+))?$")
LINE_TYPES = ("line", "branch")


class ParseError(Exception):
    pass


def point_lines(fields):
    lines = {int(fields["l"])}
    for part in fields.get("S", "").split(","):
        if not part:
            continue
        match = RANGE.match(part)
        if not match:
            raise ParseError(f"bad line range {part!r}")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        if last < first:
            raise ParseError(f"bad line range {part!r}")
        lines.update(range(first, last + 1))
    return lines


def parse_point(key):
    fields = {}
    for item in key.split("\x01"):
        if not item:
            continue
        name, separator, value = item.partition("\x02")
        if not separator:
            raise ParseError(f"field without value {name!r}")
        fields[name] = value
    for name in ("f", "l", "t"):
        if name not in fields:
            raise ParseError(f"no {name!r} field")
    if not fields["l"].isdigit():
        raise ParseError(f"bad line number {fields['l']!r}")
    return fields


def read_coverage(path):
    """Return {file: {line: count}}, a line's count being the highest of its points."""
    counts = collections.defaultdict(dict)
    points = 0
    with open(path, encoding="utf-8", errors="strict") as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if number == 1:
                if text != "# SystemC::Coverage-3":
                    raise ParseError(f"{path}:1: not a Verilator coverage file")
                continue
            if not text.strip():
                continue
            match = POINT.match(text)
            if not match:
                raise ParseError(f"{path}:{number}: cannot parse {text[:80]!r}")
            try:
                fields = parse_point(match.group("key"))
                if fields["t"] not in LINE_TYPES:
                    continue
                lines = point_lines(fields)
            except ParseError as error:
                raise ParseError(f"{path}:{number}: {error}") from None
            count = int(match.group("count"))
            per_file = counts[fields["f"]]
            for line in lines:
                per_file[line] = max(per_file.get(line, 0), count)
            points += 1
    if points == 0:
        raise ParseError(f"{path}: no line coverage points")
    return counts


def read_file_list(path):
    files = []
    with open(path, encoding="utf-8") as handle:
        for text in handle:
            text = text.split("#", 1)[0].strip()
            if text:
                files.append(text)
    if not files:
        raise ParseError(f"{path}: no files listed")
    return files


def uncovered_blocks(lines):
    """Runs of uncovered coverable lines, as (first, last, coverable lines in the run)."""
    blocks = []
    for line in sorted(lines):
        if lines[line]:
            continue
        if blocks and all(lines.get(gap, 0) == 0 for gap in range(blocks[-1][1] + 1, line)):
            first, _, size = blocks[-1]
            blocks[-1] = (first, line, size + 1)
        else:
            blocks.append((line, line, 1))
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("coverage", help="merged coverage.dat")
    parser.add_argument("--files", default="rtl/files.f", help="RTL file list")
    parser.add_argument("--target", type=float, default=90.0, help="least total percentage")
    parser.add_argument("--lowest", type=int, default=10, help="files listed by lowest coverage")
    parser.add_argument("--blocks", type=int, default=15, help="largest uncovered blocks listed")
    parser.add_argument("--no-points", nargs="*", default=[], metavar="FILE",
                        help="files expected to hold no line coverage points")
    args = parser.parse_args()

    try:
        files = read_file_list(args.files)
        counts = read_coverage(args.coverage)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"coverage: FAIL: {error}")
        return 1

    failures = []
    for name in args.no_points:
        if name not in files:
            failures.append(f"{name} is given as holding no points but is not in {args.files}")
    rows = []
    for name in files:
        lines = counts.get(name)
        if name in args.no_points:
            if lines:
                failures.append(f"{name} is given as holding no points but has {len(lines)} lines")
            rows.append((name, 0, 0))
        elif not lines:
            failures.append(f"{name} has no coverage data")
            rows.append((name, 0, 0))
        else:
            rows.append((name, sum(1 for count in lines.values() if count), len(lines)))

    # PER FILE
    width = max(len(name) for name in files)
    print(f"{'file':{width}}  covered  coverable  percent")
    for name, covered, coverable in rows:
        if coverable:
            percent = f"{100.0 * covered / coverable:6.1f}"
        else:
            percent = "  none" if name in args.no_points else "    --"
        print(f"{name:{width}}  {covered:7d}  {coverable:9d}  {percent}")
    covered = sum(row[1] for row in rows)
    coverable = sum(row[2] for row in rows)
    total = 100.0 * covered / coverable if coverable else 0.0
    print(f"{'total':{width}}  {covered:7d}  {coverable:9d}  {total:6.1f}")

    # LOWEST FILES
    ranked = sorted((row for row in rows if row[2]), key=lambda row: (row[1] / row[2], row[0]))
    print(f"\nlowest {args.lowest} files:")
    for name, file_covered, file_coverable in ranked[:args.lowest]:
        print(f"  {100.0 * file_covered / file_coverable:5.1f}  {name}"
              f" ({file_coverable - file_covered} lines uncovered)")

    # LARGEST UNCOVERED BLOCKS
    blocks = []
    for name in files:
        for first, last, size in uncovered_blocks(counts.get(name, {})):
            blocks.append((size, name, first, last))
    blocks.sort(key=lambda block: (-block[0], block[1], block[2]))
    print(f"\nlargest {args.blocks} uncovered blocks:")
    for size, name, first, last in blocks[:args.blocks]:
        span = f"{first}" if first == last else f"{first}-{last}"
        print(f"  {size:3d} lines  {name}:{span}")

    extra = sorted(set(counts) - set(files))
    if extra:
        print(f"\nnot counted, outside {args.files}: {len(extra)} files")

    if coverable and total < args.target:
        failures.append(f"total {total:.1f}% is under the {args.target:g}% target")
    for failure in failures:
        print(f"coverage: FAIL: {failure}")
    if failures:
        return 1
    print(f"coverage: PASS: {total:.1f}% of {coverable} lines, target {args.target:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

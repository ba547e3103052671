#!/usr/bin/env python3
"""Draw planted faults into the fault table, or run every row against its check."""
import argparse
import csv
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "faults.csv"
COLUMNS = ["id", "file", "line", "original", "operator", "faulty", "check", "status", "note"]

# OPERATORS
# Each operator rewrites the first match on a line. The list is fixed, so a draw picks
# among these and never invents a new kind of fault.
RTL_OPERATORS = [
    ("equal_to_not_equal", r"==", "!="),
    ("not_equal_to_equal", r"!=", "=="),
    ("and_to_or", r"&&", "||"),
    ("or_to_and", r"\|\|", "&&"),
    ("zero_to_one", r"1'b0", "1'b1"),
    ("one_to_zero", r"1'b1", "1'b0"),
    ("increment_by_two", r"\+ 1'b1", "+ 2'd2"),
    ("negate_condition", r"if \((.*)\)", r"if (!(\1))"),
]
CONSTRAINT_OPERATORS = [
    ("drop_line", r"^.*$", ""),
    ("lvds_to_lvcmos", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    ("lvcmos_to_lvds", r"IO_TYPE=LVCMOS33\b", "IO_TYPE=LVDS"),
]

# commit_midrun is in the check because smoke and errors commit only before their first compared
# decision, so a fault in the timing of a commit passes both.
RTL_CHECK = ("make tb-verilator CASE=smoke && make tb-verilator CASE=errors && "
             "make tb-verilator CASE=commit_midrun")
CONSTRAINT_CHECK = "make constraints-check"

# The smoke and errors cases compare no frames, so a readout fault is run against a case that
# decodes every packet and compares each frame with the model.
READOUT_CHECK = "make tb-verilator CASE=readout_burst"

# Folders of each kind, and the check that its rows run
KINDS = {
    "rtl": (["rtl/receive/", "rtl/control/", "rtl/decision/"], RTL_OPERATORS, RTL_CHECK),
    "readout": (["rtl/readout/", "rtl/memory/", "rtl/ethernet/"], RTL_OPERATORS, READOUT_CHECK),
    "constraints": (["constraints/l0du.lpf"], CONSTRAINT_OPERATORS, CONSTRAINT_CHECK),
}


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open(newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidates(path, operators):
    result = []
    text = (ROOT / path).read_text().splitlines()
    for number, line in enumerate(text, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#", "localparam", "parameter")):
            continue
        for name, pattern, replacement in operators:
            if re.search(pattern, line):
                faulty = re.sub(pattern, replacement, line, count=1)
                if faulty != line:
                    result.append((number, line, name, faulty))
    return result


def kind_files(kind, within=None):
    """Files of a kind, narrowed to the files or folders given."""
    folders, _, _ = KINDS[kind]
    if kind == "constraints":
        files = list(folders)
    else:
        files = [name for name in (ROOT / "rtl" / "files.f").read_text().split()
                 if name.startswith(tuple(folders))]
    if within:
        narrowed = [name for name in files if any(name == part or name.startswith(part.rstrip("/") + "/")
                                                  for part in within)]
        unknown = [part for part in within if not any(name == part or name.startswith(part.rstrip("/") + "/")
                                                      for name in files)]
        if unknown:
            raise SystemExit(f"plant_faults: {', '.join(unknown)} holds no {kind} file")
        files = narrowed
    return files


def draw(count, seed, kind, within=None):
    rows = read_table()
    rng = random.Random(seed)
    _, operators, check = KINDS[kind]
    files = kind_files(kind, within)
    pool = [(name, *entry) for name in files for entry in candidates(name, operators)]
    taken = {(row["file"], row["line"]) for row in rows}
    pool = [entry for entry in pool if (entry[0], str(entry[1])) not in taken]
    next_id = 1 + max((int(row["id"]) for row in rows), default=0)
    for name, number, line, operator, faulty in rng.sample(pool, count):
        rows.append({"id": next_id, "file": name, "line": number, "original": line,
                     "operator": operator, "faulty": faulty, "check": check,
                     "status": "drawn", "note": ""})
        next_id += 1
    write_table(rows)


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout.split()
    for name in listed:
        source = ROOT / name
        if source.is_file():
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
    (destination / "build").mkdir()


def run(rows, workdir, timeout):
    failures = 0
    for row in rows:
        if row["status"] == "equivalent":
            print(f"fault {row['id']}: listed as equivalent ({row['note']})")
            continue
        if row["status"] == "gone":
            print(f"fault {row['id']}: out of the table, its line is gone ({row['note']})")
            continue
        copy = workdir / f"fault{row['id']}"
        copy_tree(copy)
        path = copy / row["file"]
        lines = path.read_text().split("\n")
        index = int(row["line"]) - 1
        if index >= len(lines) or lines[index] != row["original"]:
            # A line that only moved is found again by its text, nearest to where it was
            matches = [number for number, text in enumerate(lines) if text == row["original"]]
            if not matches:
                print(f"fault {row['id']}: line {row['file']}:{row['line']} is gone, the row is stale")
                failures += 1
                continue
            moved = min(matches, key=lambda number: abs(number - index))
            print(f"fault {row['id']}: line {row['file']}:{row['line']} moved to {moved + 1}")
            index = moved
        lines[index] = row["faulty"]
        path.write_text("\n".join(lines))
        try:
            result = subprocess.run(row["check"], shell=True, cwd=copy, timeout=timeout,
                                    capture_output=True, text=True)
            caught = result.returncode != 0
            detail = (result.stdout + result.stderr).strip().splitlines()[-1:] or [""]
        except subprocess.TimeoutExpired:
            caught, detail = False, ["check timed out"]
        verdict = "caught" if caught else "NOT CAUGHT"
        print(f"fault {row['id']}: {row['operator']} at {row['file']}:{row['line']}: {verdict} by "
              f"'{row['check']}' ({detail[0][:120]})")
        if not caught:
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--kind", choices=sorted(KINDS), required=True)
    draw_parser.add_argument("--within", nargs="+", help="files or folders that the line is drawn from")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--workdir", default="build/faults")
    run_parser.add_argument("--timeout", type=int, default=1800)
    run_parser.add_argument("--only", type=int, nargs="*")
    arguments = parser.parse_args()

    if arguments.command == "draw":
        draw(arguments.count, arguments.seed, arguments.kind, arguments.within)
        return 0
    rows = read_table()
    if arguments.only:
        rows = [row for row in rows if int(row["id"]) in arguments.only]
    kinds = {row["check"] for row in rows}
    if len(rows) < 3 or CONSTRAINT_CHECK not in kinds:
        print("fault table needs at least three rows, one of them in the constraints")
        return 1
    failures = run(rows, ROOT / arguments.workdir, arguments.timeout)
    print(f"{len(rows) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

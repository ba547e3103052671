#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"
TOP = "l0du_top"
REPO = Path(__file__).resolve().parent.parent
DEFAULT_DB = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))

# Bank plan: I/O standard -> banks allowed to carry it
BANKS_FOR_STANDARD = {"LVDS": {2, 3, 6, 7}, "LVCMOS33": {0, 1, 4}}

# An input port is a clock when one of its name tokens says so
CLOCK_TOKEN = re.compile(r"(^|_)(clk|rxc|osc)(_|$)")

PARTNER = {"A": "B", "B": "A", "C": "D", "D": "C"}
SIDE_TILES = {"L": r"^PICL1", "R": r"^PICR1", "T": r"^PIOT", "B": r"^(EFB\d_)?PICB"}

LPF_STATEMENTS = [
    ("locate", re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')),
    ("iobuf", re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_0-9]+=[A-Za-z_0-9.]+)+)\s*;$')),
    ("frequency", re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]+)?)\s+MHZ\s*;$', re.I)),
]


def load_device(db):
    iodb = json.loads((db / "ECP5" / DEVICE / "iodb.json").read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    max_row = max(m["row"] for m in meta.values())
    max_col = max(m["col"] for m in meta.values())
    pins = {}
    for name, loc in iodb["packages"][PACKAGE].items():
        m = meta[(loc["row"], loc["col"], loc["pio"])]
        side = ("T" if m["row"] == 0 else "B" if m["row"] == max_row
                else "L" if m["col"] == 0 else "R" if m["col"] == max_col else "?")
        pins[name] = dict(bank=m["bank"], row=m["row"], col=m["col"], pio=m["pio"], side=side)
    site = {(p["row"], p["col"], p["pio"]): n for n, p in pins.items()}
    for p in pins.values():
        p["partner"] = site.get((p["row"], p["col"], PARTNER[p["pio"]]))

    # Differential buffer types each side offers, per PIO letter
    tiledata = db / "ECP5" / "tiledata"
    base_types = {}
    for side, pattern in SIDE_TILES.items():
        merged = None
        for tile in sorted(t for t in tiledata.iterdir() if re.match(pattern, t.name)):
            found, current = {}, None
            for line in (tile / "bits.db").read_text().splitlines():
                if line.startswith("."):
                    match = re.match(r"\.config_enum PIO([A-D])\.BASE_TYPE\b", line)
                    current = match.group(1) if match else None
                elif current and line.strip():
                    found.setdefault(current, set()).add(line.split()[0])
            merged = found if merged is None else {
                k: merged.get(k, set()) & found.get(k, set()) for k in "ABCD"}
        if merged is None:
            raise SystemExit(f"check_constraints: no {pattern} tiles in {tiledata}")
        base_types[side] = merged
    return pins, base_types


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def parse_range(text, where):
    if not text:
        return None
    match = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", text.strip())
    if not match:
        raise SystemExit(f"check_constraints: {where}: range {text.strip()} is not numeric")
    return int(match.group(1)), int(match.group(2))


def parse_ports(path):
    """Return {bit name: direction} for the top module, ANSI or not."""
    text = strip_comments(path.read_text())
    module = re.search(rf"\bmodule\s+{TOP}\b\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b",
                       text, re.S)
    if not module:
        raise SystemExit(f"check_constraints: no module {TOP} in {path}")
    header, body = module.group(2), module.group(3)
    decl = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic|tri)?\s*(?:signed\s*)?"
                      r"(\[[^\]]*\])?\s*([^;]*)")
    ports = {}

    def add(direction, rng, names):
        for name in names:
            name = name.strip()
            if not name:
                continue
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                raise SystemExit(f"check_constraints: {path}: cannot parse port name '{name}'")
            span = parse_range(rng, f"{path}: port {name}")
            if span is None:
                ports[name] = direction
            else:
                low, high = sorted(span)
                for i in range(low, high + 1):
                    ports[f"{name}[{i}]"] = direction

    if re.search(r"\b(input|output|inout)\b", header):
        # ANSI header: split at each direction keyword
        pieces = re.split(r"(?=\b(?:input|output|inout)\b)", header)
        for piece in pieces:
            piece = piece.strip().rstrip(",")
            if not piece:
                continue
            match = decl.match(piece)
            if not match:
                raise SystemExit(f"check_constraints: {path}: cannot parse '{piece}'")
            add(match.group(1), match.group(2), match.group(3).split(","))
    else:
        for statement in body.split(";"):
            match = decl.match(statement.strip())
            if match:
                add(match.group(1), match.group(2), match.group(3).split(","))
    if not ports:
        raise SystemExit(f"check_constraints: {path}: module {TOP} has no ports")
    return ports


def parse_lpf(path, errors):
    locate, iobuf, frequency = {}, {}, {}
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        for kind, pattern in LPF_STATEMENTS:
            match = pattern.match(line)
            if match:
                break
        else:
            errors.append(f"{path}:{number}: unparsed line: {line}")
            continue
        name = match.group(1)
        if kind == "locate":
            locate.setdefault(name, []).append((match.group(2), number))
        elif kind == "iobuf":
            attrs = dict(a.split("=", 1) for a in match.group(2).split())
            iobuf.setdefault(name, {}).update(attrs)
        else:
            frequency[name] = float(match.group(2))
    return locate, iobuf, frequency


def check(top, lpf, db):
    errors = []
    pins, base_types = load_device(db)
    ports = parse_ports(top)
    locate, iobuf, frequency = parse_lpf(lpf, errors)

    for name in sorted(set(locate) | set(iobuf) | set(frequency)):
        if name not in ports:
            errors.append(f"constraint names '{name}', which is not a port bit of {TOP}")

    owner = {}
    for bit, direction in ports.items():
        sites = locate.get(bit, [])
        io = iobuf.get(bit, {}).get("IO_TYPE")
        if not sites:
            errors.append(f"{bit}: no LOCATE")
        elif len(sites) > 1:
            errors.append(f"{bit}: LOCATE given {len(sites)} times")
        if io is None:
            errors.append(f"{bit}: no IO_TYPE")
        if direction == "input" and CLOCK_TOKEN.search(bit) and bit not in frequency:
            errors.append(f"{bit}: clock input without FREQUENCY")
        if not sites:
            continue
        pin = sites[0][0]
        if pin not in pins:
            errors.append(f"{bit}: pin {pin} is not a user I/O of {DEVICE} {PACKAGE}")
            continue
        p = pins[pin]
        used = [pin]
        if io == "LVDS":
            used.append(p["partner"])
            need = "OUTPUT_LVDS" if direction == "output" else "INPUT_LVDS"
            if direction == "inout":
                errors.append(f"{bit}: LVDS port cannot be bidirectional")
            elif need not in base_types[p["side"]].get(p["pio"], set()):
                errors.append(f"{bit}: pin {pin} (PIO{p['pio']}, side {p['side']}) has no {need}")
            if p["partner"] is None:
                errors.append(f"{bit}: pin {pin} has no complement pin in the package")
        if io is not None:
            if io not in BANKS_FOR_STANDARD:
                errors.append(f"{bit}: IO_TYPE {io} is not in the bank plan")
            elif p["bank"] not in BANKS_FOR_STANDARD[io]:
                allowed = "/".join(str(b) for b in sorted(BANKS_FOR_STANDARD[io]))
                errors.append(f"{bit}: {io} on pin {pin} in bank {p['bank']}, allowed banks {allowed}")
        for u in used:
            if u is None:
                continue
            if u in owner:
                errors.append(f"{bit}: pin {u} already used by {owner[u]}")
            else:
                owner[u] = bit
    for name, mhz in frequency.items():
        if mhz <= 0:
            errors.append(f"{name}: FREQUENCY must be positive")
    return ports, frequency, errors


def main():
    parser = argparse.ArgumentParser(description="Check the LPF against the top-level ports and the device.")
    parser.add_argument("top", type=Path, nargs="?", help="Verilog file holding module l0du_top")
    parser.add_argument("lpf", type=Path, nargs="?", default=REPO / "constraints" / "l0du.lpf")
    parser.add_argument("--db", type=Path, default=DEFAULT_DB, help="Trellis database directory")
    args = parser.parse_args()

    top = args.top
    if top is None:
        top = REPO / "rtl" / "l0du_top.v"
        if not top.exists():
            top = REPO / "tests" / "cases" / "top_ports_stub.v"
    ports, frequency, errors = check(top, args.lpf, args.db)
    for error in errors:
        print("error:", error, file=sys.stderr)
    if errors:
        print(f"check_constraints: {len(errors)} error(s) in {args.lpf} against {top}", file=sys.stderr)
        return 1
    print(f"check_constraints: {len(ports)} port bits and {len(frequency)} clocks of {top} "
          f"constrained in {args.lpf}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

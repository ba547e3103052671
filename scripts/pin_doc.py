#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_constraints  # noqa: E402
import pin_plan  # noqa: E402

REPO = Path(__file__).resolve().parent.parent
DEFAULT_TOP = REPO / "rtl" / "l0du_top.v"
DEFAULT_LPF = REPO / "constraints" / "l0du.lpf"
DEFAULT_OUTPUT = REPO / "doc" / "pins.rst"

VCCIO = {"LVDS": "2.5 V", "LVCMOS33": "3.3 V"}
SIDE = {"L": "left", "R": "right", "T": "top", "B": "bottom"}
DIRECTION = {"input": "in", "output": "out", "inout": "inout"}
ACRONYMS = {"SDRAM", "RGMII", "PHY", "LVDS"}
CLOCK_FUNCTION = re.compile(r"^(PCLK[TC]\d_\d|GR_PCLK\d_\d|[UL][LR]C_GPLL\d[TC]_IN)$")

# Function of every top-level port, in the words of the hand-off
FUNCTION = {
    "xing_clk_p": "Crossing clock, 40 MHz, reference of the crossing PLL",
    "dec_clk_p": "Forwarded clock of the decision lanes, 240 MHz",
    "dec_lane_p": "Decision word and CRC",
    "calo_clk_p": "Calorimeter forwarded clock",
    "calo_lane_p": "Calorimeter lanes",
    "muon0_clk_p": "Muon quadrant 0 forwarded clock",
    "muon0_lane_p": "Muon quadrant 0 lanes",
    "muon1_clk_p": "Muon quadrant 1 forwarded clock",
    "muon1_lane_p": "Muon quadrant 1 lanes",
    "pileup_clk_p": "Pile-up forwarded clock",
    "pileup_lane_p": "Pile-up lanes",
    "muon2_clk_p": "Muon quadrant 2 forwarded clock",
    "muon2_lane_p": "Muon quadrant 2 lanes",
    "muon3_clk_p": "Muon quadrant 3 forwarded clock",
    "muon3_lane_p": "Muon quadrant 3 lanes",
    "osc_25m": "Local oscillator, 25 MHz",
    "bcr_in": "Bunch-counter reset from the supervisor",
    "accept_in": "Accept from the supervisor",
    "throttle_out": "Throttle to the supervisor",
    "sdram_clk": "SDRAM clock",
    "sdram_cke": "SDRAM clock enable",
    "sdram_cs_n": "SDRAM chip select",
    "sdram_ras_n": "SDRAM row strobe",
    "sdram_cas_n": "SDRAM column strobe",
    "sdram_we_n": "SDRAM write enable",
    "sdram_ba": "SDRAM bank address",
    "sdram_a": "SDRAM address",
    "sdram_dqm": "SDRAM byte masks",
    "sdram_dq": "SDRAM data",
    "rgmii_rxc": "RGMII receive clock, 125 MHz",
    "rgmii_rx_ctl": "RGMII receive control",
    "rgmii_rxd": "RGMII receive data",
    "rgmii_txc": "RGMII transmit clock, 125 MHz",
    "rgmii_tx_ctl": "RGMII transmit control",
    "rgmii_txd": "RGMII transmit data",
    "phy_mdc": "PHY management clock",
    "phy_mdio": "PHY management data",
    "phy_reset_n": "PHY reset",
    "bus_clk": "Register bus clock, 33 MHz",
    "bus_reset_n": "Register bus reset",
    "bus_cs_n": "Register bus chip select",
    "bus_ale": "Register bus address latch enable",
    "bus_we_n": "Register bus write enable",
    "bus_ad": "Register bus address and data",
    "bus_rdy": "Register bus transfer end",
    "bus_err": "Register bus error",
}


def pin_key(name):
    match = re.fullmatch(r"([A-Z]+)(\d+)", name)
    return (len(match.group(1)), match.group(1), int(match.group(2)))


def port_of(bit):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


def lpf_sections(path):
    # Section titles of the LPF with the port bits located under each
    sections, title = [], None
    for line in path.read_text().splitlines():
        header = re.match(r"#\s*(.+?)\s*\(BANKS?\s[\d, ]+\)\s*$", line)
        if header:
            title = header.group(1)
            sections.append((title, []))
            continue
        locate = re.match(r'LOCATE\s+COMP\s+"([^"]+)"', line)
        if locate:
            if title is None:
                raise SystemExit(f"pin_doc: {locate.group(1)} is located before any section title")
            sections[-1][1].append(locate.group(1))
    return sections


def interface_name(title):
    words = [w if w in ACRONYMS else w.lower() for w in title.split()]
    return " ".join(words)


def table(header, rows, groups=None):
    # Simple reST table. A group title spans the whole width above its rows.
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    border = "  ".join("=" * w for w in widths)
    line = lambda row: "  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip()
    out = [border, line(header), border]
    for index, row in enumerate(rows):
        if groups and index in groups:
            if index:
                out.append("")
            out += [groups[index], "-" * len(border)]
        out.append(line(row))
    return out + [border]


def bit_ranges(indices):
    indices = sorted(indices)
    spans, first = [], indices[0]
    for previous, current in zip(indices, indices[1:] + [None]):
        if current != previous + 1:
            spans.append(str(first) if first == previous else f"{first} to {previous}")
            first = current
    return ", ".join(spans)


def build(top, lpf, db):
    ports, frequency, errors = check_constraints.check(top, lpf, db)
    if errors:
        raise SystemExit("pin_doc: the LPF fails its own check:\n  " + "\n  ".join(errors))
    missing = sorted({port_of(bit)[0] for bit in ports} - set(FUNCTION))
    stale = sorted(set(FUNCTION) - {port_of(bit)[0] for bit in ports})
    if missing or stale:
        raise SystemExit(f"pin_doc: no function for {missing}, function for no port {stale}")

    device = pin_plan.Device(db)
    unparsed = []
    locate, iobuf, _ = check_constraints.parse_lpf(lpf, unparsed)
    pin = {bit: locate[bit][0][0] for bit in ports}
    standard = {bit: iobuf[bit]["IO_TYPE"] for bit in ports}
    sections = lpf_sections(lpf)
    if sorted(b for _, bits in sections for b in bits) != sorted(ports):
        raise SystemExit("pin_doc: the LPF sections do not hold every port bit exactly once")

    # PINS USED AND FREE BY BANK
    used = {}
    for bit in ports:
        used[pin[bit]] = bit
        if standard[bit] == "LVDS":
            used[device.pins[pin[bit]]["partner"]] = bit
    banks = {}
    for name, p in device.pins.items():
        banks.setdefault(p["bank"], []).append(name)
    bank_standards = {}
    for bit in ports:
        bank_standards.setdefault(device.pins[pin[bit]]["bank"], set()).add(standard[bit])
    for bank, found in bank_standards.items():
        if len({VCCIO[s] for s in found}) != 1:
            raise SystemExit(f"pin_doc: bank {bank} carries {sorted(found)}, which need different VCCIO")

    # PORTS IN LPF ORDER
    # Consecutive sections that share a bank form one group of the table.
    groups = []
    for title, bits in sections:
        section_banks = {device.pins[pin[b]]["bank"] for b in bits}
        if groups and groups[-1][0] & section_banks:
            groups[-1][0].update(section_banks)
            groups[-1][1].append((title, bits))
        else:
            groups.append((section_banks, [(title, bits)]))

    port_rows, port_groups, interfaces = [], {}, {}
    for group_banks, members_of_group in groups:
        all_bits = [b for _, bits in members_of_group for b in bits]
        sides = sorted({SIDE[device.pins[pin[b]]["side"]] for b in all_bits})
        names = " and ".join(str(b) for b in sorted(group_banks))
        port_groups[len(port_rows)] = (f"Bank{'s' if len(group_banks) > 1 else ''} {names}, "
                                       f"{' and '.join(sides)} side, {VCCIO[standard[all_bits[0]]]}")
        for title, bits in members_of_group:
            for bank in sorted({device.pins[pin[b]]["bank"] for b in bits}):
                interfaces.setdefault(bank, []).append(interface_name(title))
            order = []
            for bit in bits:
                name = port_of(bit)[0]
                if name not in order:
                    order.append(name)
            for name in order:
                members = sorted((port_of(b)[1], b) for b in bits if port_of(b)[0] == name)
                label = name if members[0][0] is None else f"{name}[{members[-1][0]}:{members[0][0]}]"
                pins = []
                by_bank = {}
                for index, bit in members:
                    p = device.pins[pin[bit]]
                    pins.append(f"{pin[bit]}/{p['partner']}" if standard[bit] == "LVDS" else pin[bit])
                    by_bank.setdefault(p["bank"], []).append(index)
                if len(by_bank) == 1:
                    bank_text = str(next(iter(by_bank)))
                else:
                    bank_text = ", ".join(f"{b} (bits {bit_ranges(i)})" for b, i in sorted(by_bank.items()))
                port_rows.append((f"``{label}``", DIRECTION[ports[members[0][1]]], standard[members[0][1]],
                                  bank_text, FUNCTION[name], " ".join(pins)))

    bank_rows = []
    for bank in sorted(banks):
        names = banks[bank]
        side = {SIDE[device.pins[n]["side"]] for n in names}
        found = sorted(bank_standards.get(bank, []))
        taken = sum(1 for n in names if n in used)
        bank_rows.append((str(bank), "/".join(sorted(side)), VCCIO[found[0]] if found else "",
                          ", ".join(found) or "none", str(len(names)), str(taken),
                          str(len(names) - taken), ", ".join(interfaces.get(bank, [])) or "none"))

    # CLOCK INPUTS
    clock_rows, fabric_clocks = [], []
    for bit, direction in ports.items():
        p = device.pins[pin[bit]]
        is_clock = direction == "input" and check_constraints.CLOCK_TOKEN.search(bit)
        if CLOCK_FUNCTION.match(p["function"]):
            kind = "PLL reference input" if "GPLL" in p["function"] else "primary clock input"
            clock_rows.append((f"``{bit}``", pin[bit], str(p["bank"]), p["function"], kind,
                               f"{frequency[bit]:g}" if bit in frequency else ""))
        elif p["function"]:
            raise SystemExit(f"pin_doc: {bit} uses pin {pin[bit]} with function {p['function']}")
        elif is_clock:
            clock_rows.append((f"``{bit}``", pin[bit], str(p["bank"]), "none", "fabric routing",
                               f"{frequency[bit]:g}" if bit in frequency else ""))
            fabric_clocks.append(bit)
    missing_frequency = [row[0] for row in clock_rows if not row[5]]
    if missing_frequency:
        raise SystemExit(f"pin_doc: no FREQUENCY for {missing_frequency}")

    # LVDS PAIRS BY KIND
    lvds = [b for b in ports if standard[b] == "LVDS"]
    kinds = {
        "source lanes": [b for b in lvds if ports[b] == "input" and "_lane_p" in b],
        "forwarded clocks": [b for b in lvds if ports[b] == "input" and b.endswith("_clk_p")
                             and b != "xing_clk_p"],
        "decision lanes": [b for b in lvds if b.startswith("dec_lane_p")],
        "decision clock": [b for b in lvds if b == "dec_clk_p"],
        "crossing clock": [b for b in lvds if b == "xing_clk_p"],
    }
    if sum(len(v) for v in kinds.values()) != len(lvds):
        raise SystemExit("pin_doc: an LVDS port is of no known kind")
    inputs = [b for b in lvds if ports[b] == "input"]
    counted = [f"{len(v)} {k}" if len(v) > 1 else f"the {k}" if v else f"no {k}" for k, v in kinds.items()]
    pair_kinds = ", ".join(counted[:-1]) + " and " + counted[-1]
    output_sides = sorted({SIDE[device.pins[pin[b]]["side"]] for b in lvds if ports[b] == "output"})

    free_lines = []
    for bank in sorted(banks):
        free = sorted((n for n in banks[bank] if n not in used), key=pin_key)
        text = " ".join(n + (f" ({device.pins[n]['function']})" if device.pins[n]["function"] else "")
                        for n in free)
        free_lines.append(f"- Bank {bank} ({len(free)}): {text or 'none'}")

    pins_used = len(used)
    out = [
        ".. Generated by scripts/pin_doc.py from rtl/l0du_top.v, constraints/l0du.lpf and the Trellis",
        "   iodb.json of the LFE5U-85F. Change the LPF or the generator and run it again.",
        "",
        "Pin and bank plan",
        "=================",
        "",
        f"The unit takes {pins_used} pins of the LFE5U-85F in CABGA756 for its {len(ports)} port bits. "
        "We put every LVDS pair on the 2.5 V banks of the left and right sides and every LVCMOS33 pin "
        "on the 3.3 V banks of the top and bottom. The pins are those of ``constraints/l0du.lpf``, "
        "which ``scripts/pin_plan.py`` writes from the Trellis database and "
        "``make constraints-check`` checks against the ports of ``l0du_top`` and the device.",
        "",
        "This file is written by ``scripts/pin_doc.py``, and ``make flow-test`` fails when it differs "
        "from what the script makes of the RTL and the LPF.",
        "",
        "Banks",
        "-----",
        "",
        "The VCCIO of a bank follows from the one I/O standard that it carries. The used pins include "
        "the N pin of every LVDS pair. Bank 8 holds only configuration pins.",
        "",
        *table(("Bank", "Side", "VCCIO", "Standard", "Pins", "Used", "Free", "Interfaces"), bank_rows),
        "",
        "Ports",
        "-----",
        "",
        "An LVDS port gives each pair as P/N, where the N pin is the complement in the same PIO pair. "
        "A bus lists its pins from bit 0 upward.",
        "",
        *table(("Port", "Dir.", "Standard", "Bank", "Function", "Pins"), port_rows, port_groups),
        "",
        "Clock inputs",
        "------------",
        "",
        "The crossing clock and the oscillator are on PLL reference inputs, the first for the crossing "
        "PLL and the second for the memory and Ethernet transmit PLLs. The forwarded clocks and "
        "``rgmii_rxc`` enter the primary clock network on PCLK pins of their banks. The source lanes "
        "and the decision lanes run at 480 Mb/s on both edges of their 240 MHz clocks.",
    ]
    if fabric_clocks:
        names = ", ".join(f"``{c}``" for c in fabric_clocks)
        out.append(f"{names} {'has' if len(fabric_clocks) == 1 else 'have'} no clock pin in "
                   "its bank and reaches its global buffer through fabric routing.")
    out += [
        "",
        *table(("Port", "Pin", "Bank", "Pin function", "Use", "MHz"), clock_rows),
        "",
        "LVDS pairs and termination",
        "--------------------------",
        "",
        f"The LPF places {len(lvds)} LVDS pairs: {pair_kinds}. "
        "``make constraints-check`` checks that every P pin has its complement in the package and the "
        "input or output buffer type it needs in the Trellis database. The decision outputs use the "
        f"true LVDS drivers of the {' and '.join(output_sides)} side.",
        "",
        f"The LPF sets no on-die termination, so the board must place a 100 Ω resistor across each of "
        f"the {len(inputs)} LVDS input pairs, close to the FPGA pins. The Trellis database offers a "
        "100 Ω differential resistor on the A and C pads of the left and right banks (DIFFRESISTOR), "
        "and nextpnr 0.11.1 set it for an IOBUF with ``DIFFRESISTOR=100`` in a one-pin probe on "
        "commit ``f6024e6``. The project has not adopted or tested it.",
        "",
        "Free pins",
        "---------",
        "",
        "The pins that no port takes, by bank, with the special function of a pin in parentheses.",
        "",
        *free_lines,
    ]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the pin and bank plan from the RTL and the LPF.")
    parser.add_argument("--top", type=Path, default=DEFAULT_TOP)
    parser.add_argument("--lpf", type=Path, default=DEFAULT_LPF)
    parser.add_argument("--db", type=Path, default=pin_plan.DEFAULT_DB, help="Trellis database directory")
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT)
    parser.add_argument("--check", action="store_true", help="compare with the existing file instead of writing it")
    args = parser.parse_args()

    text = build(args.top, args.lpf, args.db)
    if args.check:
        current = args.output.read_text() if args.output.exists() else ""
        if current != text:
            old, new = current.splitlines(), text.splitlines()
            for number, (a, b) in enumerate(zip(old + [""] * len(new), new + [""] * len(old)), 1):
                if a != b:
                    print(f"pin_doc: {args.output} line {number} differs from the LPF:\n  has  {a}\n  want {b}",
                          file=sys.stderr)
                    break
            return 1
        print(f"pin_doc: {args.output} matches {args.lpf}")
        return 0
    args.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

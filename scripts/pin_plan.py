#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"
REPO = Path(__file__).resolve().parent.parent
DEFAULT_DB = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
DEFAULT_LPF = REPO / "constraints" / "l0du.lpf"

# INTERFACE TABLE
# Each group: LPF section title, banks, I/O standard, clock rule, ports.
# A port is (name, width, direction); width 0 means a scalar.
# Clock rules: ("pll", regex on the pin function), ("pclk", index) for the
# primary clock pin PCLKT<bank>_<index>, ("pclk_any", None), ("fabric", None).
GROUPS = [
    dict(title="CROSSING CLOCK", banks=[7], io="LVDS",
         clock=("xing_clk_p", ("pll", r"^[UL][LR]C_GPLL\d+T_IN$"), 40),
         ports=[]),
    dict(title="DECISION OUTPUT", banks=[7], io="LVDS", anchor="xing_clk_p",
         clock=None,
         ports=[("dec_clk_p", 0, "output"), ("dec_lane_p", 2, "output")]),
    dict(title="CALORIMETER LINK", banks=[6], io="LVDS",
         clock=("calo_clk_p", ("pclk", 0), 240),
         ports=[("calo_lane_p", 8, "input")]),
    dict(title="MUON QUADRANT 0 LINK", banks=[6], io="LVDS",
         clock=("muon0_clk_p", ("pclk", 1), 240),
         ports=[("muon0_lane_p", 3, "input")]),
    dict(title="MUON QUADRANT 1 LINK", banks=[2], io="LVDS",
         clock=("muon1_clk_p", ("pclk", 0), 240),
         ports=[("muon1_lane_p", 3, "input")]),
    dict(title="PILE-UP LINK", banks=[2], io="LVDS",
         clock=("pileup_clk_p", ("pclk", 1), 240),
         ports=[("pileup_lane_p", 2, "input")]),
    dict(title="MUON QUADRANT 2 LINK", banks=[3], io="LVDS",
         clock=("muon2_clk_p", ("pclk", 0), 240),
         ports=[("muon2_lane_p", 3, "input")]),
    dict(title="MUON QUADRANT 3 LINK", banks=[3], io="LVDS",
         clock=("muon3_clk_p", ("pclk", 1), 240),
         ports=[("muon3_lane_p", 3, "input")]),
    dict(title="LOCAL OSCILLATOR", banks=[0, 1], io="LVCMOS33",
         clock=("osc_25m", ("pll", r"^URC_GPLL\d+T_IN$"), 25),
         ports=[]),
    dict(title="SDRAM", banks=[0, 1], io="LVCMOS33", anchor_col=0,
         clock=None,
         ports=[("sdram_clk", 0, "output"), ("sdram_cke", 0, "output"),
                ("sdram_cs_n", 0, "output"), ("sdram_ras_n", 0, "output"),
                ("sdram_cas_n", 0, "output"), ("sdram_we_n", 0, "output"),
                ("sdram_ba", 2, "output"), ("sdram_a", 13, "output"),
                ("sdram_dqm", 4, "output"), ("sdram_dq", 32, "inout")]),
    dict(title="RGMII PHY", banks=[0, 1], io="LVCMOS33",
         clock=("rgmii_rxc", ("pclk_any", None), 125),
         ports=[("rgmii_rx_ctl", 0, "input"), ("rgmii_rxd", 4, "input"),
                ("rgmii_txc", 0, "output"), ("rgmii_tx_ctl", 0, "output"),
                ("rgmii_txd", 4, "output"), ("phy_mdc", 0, "output"),
                ("phy_mdio", 0, "inout"), ("phy_reset_n", 0, "output")]),
    dict(title="TIMING LINES", banks=[0, 1], io="LVCMOS33", anchor="osc_25m",
         clock=None,
         ports=[("bcr_in", 0, "input"), ("accept_in", 0, "input"),
                ("throttle_out", 0, "output")]),
    dict(title="REGISTER BUS", banks=[4], io="LVCMOS33",
         clock=("bus_clk", ("fabric", None), 33),
         ports=[("bus_reset_n", 0, "input"), ("bus_cs_n", 0, "input"),
                ("bus_ale", 0, "input"), ("bus_we_n", 0, "input"),
                ("bus_ad", 16, "inout"), ("bus_rdy", 0, "output"),
                ("bus_err", 0, "output")]),
]

PARTNER = {"A": "B", "B": "A", "C": "D", "D": "C"}
SIDE_TILES = {"L": r"^PICL1", "R": r"^PICR1", "T": r"^PIOT", "B": r"^(EFB\d_)?PICB"}


class Device:
    def __init__(self, db):
        iodb = json.loads((db / "ECP5" / DEVICE / "iodb.json").read_text())
        meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
        max_row = max(m["row"] for m in meta.values())
        max_col = max(m["col"] for m in meta.values())
        self.pins = {}
        for name, loc in iodb["packages"][PACKAGE].items():
            m = meta[(loc["row"], loc["col"], loc["pio"])]
            if m["row"] == 0:
                side = "T"
            elif m["row"] == max_row:
                side = "B"
            elif m["col"] == 0:
                side = "L"
            else:
                assert m["col"] == max_col, name
                side = "R"
            self.pins[name] = dict(name=name, bank=m["bank"], row=m["row"], col=m["col"],
                                   pio=m["pio"], function=m.get("function", ""), side=side)
        by_site = {(p["row"], p["col"], p["pio"]): n for n, p in self.pins.items()}
        for p in self.pins.values():
            p["partner"] = by_site.get((p["row"], p["col"], PARTNER[p["pio"]]))
        self.base_types = {side: self._base_types(db, pattern) for side, pattern in SIDE_TILES.items()}

    @staticmethod
    def _base_types(db, pattern):
        # Intersection over every tile variant of one side, per PIO letter.
        tiledata = db / "ECP5" / "tiledata"
        result = None
        for tile in sorted(tiledata.iterdir()):
            if not re.match(pattern, tile.name):
                continue
            found = {}
            current = None
            for line in (tile / "bits.db").read_text().splitlines():
                if line.startswith("."):
                    match = re.match(r"\.config_enum PIO([A-D])\.BASE_TYPE\b", line)
                    current = match.group(1) if match else None
                elif current and line.strip():
                    found.setdefault(current, set()).add(line.split()[0])
            if result is None:
                result = found
            else:
                result = {pio: result.get(pio, set()) & found.get(pio, set()) for pio in "ABCD"}
        return result or {}

    def supports(self, pin, base_type):
        p = self.pins[pin]
        return base_type in self.base_types[p["side"]].get(p["pio"], set())


def port_bits(name, width):
    return [name] if width == 0 else [f"{name}[{i}]" for i in range(width)]


class Planner:
    def __init__(self, device):
        self.dev = device
        self.used = set()
        self.assign = {}   # port bit -> (pin, io type, role)
        self.notes = []

    def take(self, bit, pin, io, role):
        p = self.dev.pins[pin]
        claimed = [pin] + ([p["partner"]] if io == "LVDS" else [])
        for c in claimed:
            if c is None or c in self.used:
                raise SystemExit(f"pin_plan: {bit} cannot take {pin}, {c} is missing or taken")
        self.used.update(claimed)
        self.assign[bit] = (pin, io, role)

    def free(self, pin, io, direction):
        p = self.dev.pins[pin]
        if pin in self.used or p["function"]:
            return False
        if io != "LVDS":
            return True
        partner = p["partner"]
        if partner is None or partner in self.used or self.dev.pins[partner]["function"]:
            return False
        return self.dev.supports(pin, "OUTPUT_LVDS" if direction == "output" else "INPUT_LVDS")

    def clock_pin(self, group):
        port, (rule, arg), _ = group["clock"]
        banks = group["banks"]
        in_banks = [p for p in self.dev.pins.values() if p["bank"] in banks and p["name"] not in self.used]
        if rule == "pll":
            found = sorted(p["name"] for p in in_banks if re.match(arg, p["function"]))
            if not found:
                raise SystemExit(f"pin_plan: no PLL reference input matching {arg} in banks {banks}")
            return found[0], "PLL input " + self.dev.pins[found[0]]["function"]
        if rule in ("pclk", "pclk_any"):
            names = [f"PCLKT{b}_{arg}" for b in banks] if rule == "pclk" else []
            found = sorted((p for p in in_banks if p["function"] in names
                            or (rule == "pclk_any" and p["function"].startswith("PCLKT"))),
                           key=lambda p: p["function"])
            if found:
                return found[0]["name"], "primary clock " + found[0]["function"]
            spare = sorted((p for p in in_banks if p["function"].startswith("GR_PCLK")),
                           key=lambda p: p["function"])
            if not spare:
                raise SystemExit(f"pin_plan: no clock pin left in banks {banks} for {port}")
            self.notes.append(f"{port}: no PCLKT pin left in banks {banks}, using {spare[0]['function']}")
            return spare[0]["name"], "general routing clock " + spare[0]["function"]
        if any(p["function"].startswith(("PCLK", "GR_PCLK")) for p in in_banks):
            raise SystemExit(f"pin_plan: bank {banks} has a clock pin, give {port} a clock rule")
        self.notes.append(f"{port}: banks {banks} have no clock input pin, "
                          "the clock reaches its primary clock through fabric routing")
        pin = self.pick(group, port, "input", anchor_col=min(
            p["col"] for p in self.dev.pins.values() if p["bank"] in banks))
        return pin, "plain input, fabric clock"

    def pick(self, group, bit, direction, anchor_row=None, anchor_col=None):
        io = group["io"]
        candidates = [p for p in self.dev.pins.values()
                      if p["bank"] in group["banks"] and self.free(p["name"], io, direction)]
        if not candidates:
            raise SystemExit(f"pin_plan: banks {group['banks']} have no free {io} pin for {bit}")
        if anchor_row is not None:
            key = lambda p: (abs(p["row"] - anchor_row), p["row"], p["pio"])
        else:
            key = lambda p: (abs(p["col"] - anchor_col), p["col"], p["pio"])
        return min(candidates, key=key)["name"]

    def run(self):
        for group in GROUPS:
            if group["clock"]:
                port = group["clock"][0]
                pin, role = self.clock_pin(group)
                self.take(port, pin, group["io"], role)
        for group in GROUPS:
            lvds = group["io"] == "LVDS"
            anchor = group.get("anchor") or (group["clock"][0] if group["clock"] else None)
            if anchor:
                ref = self.dev.pins[self.assign[anchor][0]]
                where = dict(anchor_row=ref["row"]) if lvds else dict(anchor_col=ref["col"])
            else:
                where = dict(anchor_col=group["anchor_col"])
            for name, width, direction in group["ports"]:
                for bit in port_bits(name, width):
                    pin = self.pick(group, bit, direction, **where)
                    role = "true LVDS output" if lvds and direction == "output" else ""
                    self.take(bit, pin, group["io"], role)

    def lpf(self):
        lines = ["# Generated by scripts/pin_plan.py"]
        for group in GROUPS:
            banks = ", ".join(str(b) for b in group["banks"])
            lines += ["", f"# {group['title']} (BANK{'S' if len(group['banks']) > 1 else ''} {banks})"]
            bits = []
            if group["clock"]:
                bits.append(group["clock"][0])
            for name, width, _ in group["ports"]:
                bits += port_bits(name, width)
            for bit in bits:
                pin, io, _ = self.assign[bit]
                lines.append(f'LOCATE COMP "{bit}" SITE "{pin}";')
                lines.append(f'IOBUF PORT "{bit}" IO_TYPE={io};')
            if group["clock"]:
                port, _, mhz = group["clock"]
                lines.append(f'FREQUENCY PORT "{port}" {mhz} MHZ;')
        return "\n".join(lines) + "\n"

    def table(self):
        rows = [("port", "pin", "N pin", "bank", "side", "I/O", "role")]
        for group in GROUPS:
            bits = ([group["clock"][0]] if group["clock"] else [])
            for name, width, _ in group["ports"]:
                bits += port_bits(name, width)
            for bit in bits:
                pin, io, role = self.assign[bit]
                p = self.dev.pins[pin]
                rows.append((bit, pin, p["partner"] if io == "LVDS" else "", str(p["bank"]),
                             p["side"], io, role))
        widths = [max(len(r[i]) for r in rows) for i in range(len(rows[0]))]
        return "\n".join("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows)


def main():
    parser = argparse.ArgumentParser(description="Write the LPF for the l0du pin plan and print the pin table.")
    parser.add_argument("--db", type=Path, default=DEFAULT_DB, help="Trellis database directory")
    parser.add_argument("--output", type=Path, default=DEFAULT_LPF, help="LPF to write")
    parser.add_argument("--check", action="store_true",
                        help="compare with the existing LPF instead of writing it")
    parser.add_argument("--quiet", action="store_true", help="do not print the pin table")
    args = parser.parse_args()

    planner = Planner(Device(args.db))
    planner.run()
    text = planner.lpf()
    if not args.quiet:
        print(planner.table())
        for note in planner.notes:
            print("note:", note)
    if args.check:
        current = args.output.read_text() if args.output.exists() else ""
        if current != text:
            print(f"pin_plan: {args.output} is not what scripts/pin_plan.py generates", file=sys.stderr)
            return 1
        return 0
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

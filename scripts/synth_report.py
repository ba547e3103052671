#!/usr/bin/env python3
"""Check the synthesis statistics and print the device totals."""
import argparse
import json
import pathlib
import re
import sys

# Cells that the ECP5 flow may leave in the netlist. Anything else is an unmapped cell.
# The design budgets no multiplier, so a DSP block is an error too.
KNOWN = {"LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "PDPW16KD", "TRELLIS_DPR16X4", "PFUMX", "L6MUX21",
         "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DELAYF", "DELAYG", "IDDRX1F", "ODDRX1F", "ODDRX2F",
         "$_TBUF_", "$scopeinfo", "TRELLIS_IO", "DCCA"}


def wide_block_rams(netlist, top):
    """Names of block RAMs with a port wider than 18 bits."""
    module = json.loads(netlist.read_text())["modules"][top]
    wide = []
    for name, cell in module["cells"].items():
        widths = [int(value, 2) for key, value in cell["parameters"].items()
                  if key in ("DATA_WIDTH_A", "DATA_WIDTH_B")]
        if cell["type"] == "PDPW16KD" or (cell["type"] == "DP16KD" and max(widths, default=18) > 18):
            wide.append(name)
    return wide


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--top", default="l0du_top")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.folder)
    top = arguments.top
    stat = out / "utilization.txt"
    if not stat.is_file():
        sys.exit(f"synth_report: missing {stat}")
    text = stat.read_text()
    block = text[text.rfind(f"=== {top} ==="):]
    if f"=== {top} ===" not in text:
        sys.exit(f"synth_report: no statistics for {top}")
    cells = {}
    for count, name in re.findall(r"^\s+(\d+)\s+(\S+)\s*$", block, re.M):
        cells[name] = int(count)
    if "LUT4" not in cells or "TRELLIS_FF" not in cells:
        sys.exit("synth_report: LUT4 or TRELLIS_FF count missing")
    unknown = sorted(name for name in cells if name not in KNOWN and not name.startswith("$paramod"))
    unknown = [name for name in unknown if name not in ("cells", "wires", "ports")]
    if unknown:
        sys.exit("synth_report: unmapped cells " + ", ".join(unknown))

    # yosys and nextpnr read the two halves of a 36-bit port from opposite output pins, so every
    # block RAM port must stay at 18 bits or less.
    netlist = out / f"{top}.json"
    if not netlist.is_file():
        sys.exit(f"synth_report: missing {netlist}")
    wide = wide_block_rams(netlist, top)
    if wide:
        sys.exit(f"synth_report: {len(wide)} block RAMs with a 36-bit port, first {wide[0]}")

    luts = cells["LUT4"] + 2 * cells.get("CCU2C", 0)
    lines = [f"LUT4 equivalents   {luts:7d}  (LUT4 {cells['LUT4']}, CCU2C {cells.get('CCU2C', 0)} x 2)",
             f"flip-flops         {cells['TRELLIS_FF']:7d}",
             f"block RAMs         {cells.get('DP16KD', 0) + cells.get('PDPW16KD', 0):7d}",
             f"PLLs               {cells.get('EHXPLLL', 0):7d}"]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

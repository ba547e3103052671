#!/usr/bin/env python3
"""Check the I/O cells of a packed or routed netlist against the I/O timing budget.

The left and right banks have IOLOGIC cells, the top and bottom banks SIOLOGIC cells.
"""
import json
import sys
from pathlib import Path

TOP = "top"        # the module name nextpnr-ecp5 writes

# SCLK_CENTERED as nextpnr-ecp5 writes it into the IOLOGIC delay
CENTRED_TAPS = 39


def bits(name, width):
    return [f"{name}[{i}]" for i in range(width)]


SOURCE_LANES = (bits("calo_lane_p", 8) + bits("muon0_lane_p", 3) + bits("muon1_lane_p", 3)
                + bits("muon2_lane_p", 3) + bits("muon3_lane_p", 3) + bits("pileup_lane_p", 2))
RGMII_RECEIVE = bits("rgmii_rxd", 4) + ["rgmii_rx_ctl"]

# INTERFACES
# Each pad gets the I/O cell settings that its budget rates.
CENTRED_DELAY = {pad: "source lane" for pad in SOURCE_LANES}
CENTRED_DELAY.update({pad: "RGMII receive" for pad in RGMII_RECEIVE})

INPUT_REGISTER = {"bcr_in": "timing line", "accept_in": "timing line"}
INPUT_REGISTER.update({pad: "register bus" for pad in
                       ["bus_reset_n", "bus_cs_n", "bus_ale", "bus_we_n"] + bits("bus_ad", 16)})

OUTPUT_REGISTER = {pad: "register bus" for pad in bits("bus_ad", 16) + ["bus_rdy", "bus_err"]}

# The timing lines are taken on the rising core clock edge, the bus inputs on the falling edge
# of bus_clk and the bus outputs on its rising edge.
CLOCK = {"timing line": ("clk_core", "CLK", None), "register bus": ("bus_clk", "INV", "CLK")}


def check(netlist_path):
    try:
        netlist = json.loads(Path(netlist_path).read_text())
        cells = netlist["modules"][TOP]["cells"]
    except (OSError, ValueError, KeyError) as error:
        return [f"cannot read the cells of {TOP} from {netlist_path}: {error!r}"]

    def io_logic(pad):
        cell = cells.get(f"{pad}$tr_io$IOL")
        if cell is None or cell.get("type") not in ("IOLOGIC", "SIOLOGIC"):
            return None
        return cell.get("parameters", {})

    def pad_buffer(pad):
        cell = cells.get(f"{pad}$tr_io")
        if cell is None or cell.get("type") != "TRELLIS_IO":
            return None
        return cell.get("parameters", {})

    net_of_bit = {}
    for name, net in netlist["modules"][TOP].get("netnames", {}).items():
        for bit in net.get("bits", []):
            net_of_bit.setdefault(bit, name)

    def clock_errors(pad, interface, parameters, mux, polarity):
        clock, _, _ = CLOCK[interface]
        found = []
        if parameters.get(mux) != polarity:
            found.append(f"{interface} {pad}: {mux} {parameters.get(mux)}, expected {polarity}")
        bits_of_clock = cells[f"{pad}$tr_io$IOL"].get("connections", {}).get("CLK") or [None]
        net = net_of_bit.get(bits_of_clock[0], "")
        if clock not in net.split("$"):
            found.append(f"{interface} {pad}: I/O cell clocked by {net or 'no net'}, expected {clock}")
        return found

    errors = []
    for pad, interface in sorted(CENTRED_DELAY.items()):
        parameters = io_logic(pad)
        if parameters is None:
            errors.append(f"{interface} {pad}: no IOLOGIC cell")
            continue
        value = parameters.get("DELAY.DEL_VALUE")
        try:
            taps = int(value, 2)
        except (TypeError, ValueError):
            errors.append(f"{interface} {pad}: IOLOGIC delay value {value!r} is not a bit string")
            continue
        if taps != CENTRED_TAPS:
            errors.append(f"{interface} {pad}: input delay {taps} taps, the SCLK_CENTERED "
                          f"setting is {CENTRED_TAPS}")

    for pad, interface in sorted(INPUT_REGISTER.items()):
        parameters = io_logic(pad)
        if parameters is None:
            errors.append(f"{interface} {pad}: no IOLOGIC cell, so the input register is in the fabric")
        elif parameters.get("FF.INREGMODE") != "FF":
            errors.append(f"{interface} {pad}: IOLOGIC input register not used "
                          f"(FF.INREGMODE {parameters.get('FF.INREGMODE')})")
        else:
            errors += clock_errors(pad, interface, parameters, "CLKIMUX", CLOCK[interface][1])

    for pad, interface in sorted(OUTPUT_REGISTER.items()):
        parameters = io_logic(pad)
        buffer = pad_buffer(pad)
        if parameters is None or buffer is None:
            errors.append(f"{interface} {pad}: no IOLOGIC cell, so the output register is in the fabric")
        elif parameters.get("OUTREG.OUTREGMODE") != "FF" or buffer.get("DATAMUX_OREG") != "IOLDO":
            errors.append(f"{interface} {pad}: IOLOGIC output register not used "
                          f"(OUTREG.OUTREGMODE {parameters.get('OUTREG.OUTREGMODE')}, "
                          f"DATAMUX_OREG {buffer.get('DATAMUX_OREG')})")
        else:
            errors += clock_errors(pad, interface, parameters, "CLKOMUX", CLOCK[interface][2])
    return errors


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_io_cells.py NETLIST.json")
    errors = check(sys.argv[1])
    for error in errors:
        print("FAIL " + error)
    checked = len(CENTRED_DELAY) + len(INPUT_REGISTER) + len(OUTPUT_REGISTER)
    if errors:
        print(f"check_io_cells: {len(errors)} of {checked} pad checks failed")
        sys.exit(1)
    print(f"check_io_cells: {len(CENTRED_DELAY)} centred input delays, {len(INPUT_REGISTER)} input "
          f"registers and {len(OUTPUT_REGISTER)} output registers in their I/O cells")


if __name__ == "__main__":
    main()

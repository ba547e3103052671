import json
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "scripts" / "check_io_cells.py"
sys.path.insert(0, str(REPO / "scripts"))
import check_io_cells  # noqa: E402


def good_netlist():
    cells = {}
    netnames = {"$glbnet$clk_core": {"bits": [2]}, "$glbnet$bus_clk$TRELLIS_IO_IN": {"bits": [3]}}

    def io_logic(pad, **parameters):
        cell = cells.setdefault(f"{pad}$tr_io$IOL", {"type": "IOLOGIC", "parameters": {}})
        cell["parameters"].update(parameters)

    for pad in check_io_cells.CENTRED_DELAY:
        io_logic(pad, **{"DELAY.DEL_VALUE": format(39, "032b")})
    for pad, interface in check_io_cells.INPUT_REGISTER.items():
        bus = interface == "register bus"
        io_logic(pad, **{"FF.INREGMODE": "FF", "CLKIMUX": "INV" if bus else "CLK"})
        cells[f"{pad}$tr_io$IOL"]["type"] = "SIOLOGIC"
        cells[f"{pad}$tr_io$IOL"]["connections"] = {"CLK": [3 if bus else 2]}
    for pad in check_io_cells.OUTPUT_REGISTER:
        io_logic(pad, **{"OUTREG.OUTREGMODE": "FF", "CLKOMUX": "CLK"})
        cells[f"{pad}$tr_io$IOL"]["connections"] = {"CLK": [3]}
        cells[f"{pad}$tr_io"] = {"type": "TRELLIS_IO", "parameters": {"DATAMUX_OREG": "IOLDO"}}
    return {"modules": {"top": {"cells": cells, "netnames": netnames}}}


def run(tmp_path, netlist):
    path = tmp_path / "packed.json"
    if netlist is not None:
        path.write_text(json.dumps(netlist))
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_rated_cells_pass(tmp_path):
    result = run(tmp_path, good_netlist())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "27 centred input delays, 22 input registers and 18 output registers" in result.stdout


def test_user_defined_zero_delay_fails(tmp_path):
    netlist = good_netlist()
    netlist["modules"]["top"]["cells"]["muon2_lane_p[1]$tr_io$IOL"]["parameters"]["DELAY.DEL_VALUE"] = "0" * 32
    result = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "FAIL source lane muon2_lane_p[1]: input delay 0 taps, the SCLK_CENTERED setting is 39" in result.stdout


def test_rgmii_input_without_delay_fails(tmp_path):
    netlist = good_netlist()
    del netlist["modules"]["top"]["cells"]["rgmii_rx_ctl$tr_io$IOL"]
    result = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "FAIL RGMII receive rgmii_rx_ctl: no IOLOGIC cell" in result.stdout


def test_fabric_timing_line_register_fails(tmp_path):
    netlist = good_netlist()
    del netlist["modules"]["top"]["cells"]["accept_in$tr_io$IOL"]
    result = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "FAIL timing line accept_in: no IOLOGIC cell, so the input register is in the fabric" in result.stdout


def test_fabric_bus_output_register_fails(tmp_path):
    netlist = good_netlist()
    netlist["modules"]["top"]["cells"]["bus_ad[7]$tr_io"]["parameters"]["DATAMUX_OREG"] = "PADDO"
    result = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "FAIL register bus bus_ad[7]: IOLOGIC output register not used" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run(tmp_path, None)
    assert result.returncode == 1
    assert "cannot read the cells of top" in result.stdout


def test_unreadable_delay_value_fails(tmp_path):
    netlist = good_netlist()
    netlist["modules"]["top"]["cells"]["calo_lane_p[0]$tr_io$IOL"]["parameters"]["DELAY.DEL_VALUE"] = 39
    result = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "calo_lane_p[0]: IOLOGIC delay value 39 is not a bit string" in result.stdout


def test_other_cell_type_fails(tmp_path):
    netlist = good_netlist()
    netlist["modules"]["top"]["cells"]["bcr_in$tr_io$IOL"]["type"] = "TRELLIS_FF"
    result = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "FAIL timing line bcr_in: no IOLOGIC cell" in result.stdout


def test_rising_edge_bus_capture_fails(tmp_path):
    netlist = good_netlist()
    netlist["modules"]["top"]["cells"]["bus_ale$tr_io$IOL"]["parameters"]["CLKIMUX"] = "CLK"
    result = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "FAIL register bus bus_ale: CLKIMUX CLK, expected INV" in result.stdout


def test_timing_line_on_the_bus_clock_fails(tmp_path):
    netlist = good_netlist()
    netlist["modules"]["top"]["cells"]["bcr_in$tr_io$IOL"]["connections"]["CLK"] = [3]
    result = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "FAIL timing line bcr_in: I/O cell clocked by $glbnet$bus_clk$TRELLIS_IO_IN, expected clk_core" \
        in result.stdout

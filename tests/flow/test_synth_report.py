import json
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
REPORT = REPO / "scripts" / "synth_report.py"

STATISTICS = """=== l0du_top ===

    {total} cells
    {rams}   DP16KD
    100   LUT4
    50   TRELLIS_FF
"""


def width(value):
    return format(value, "032b")


def write_netlist(root, shapes):
    cells = {}
    for index, (kind, parameters) in enumerate(shapes):
        cells[f"ram{index}"] = {"type": kind, "parameters": {key: width(value) for key, value in parameters.items()},
                                "connections": {}}
    (root / "l0du_top.json").write_text(json.dumps({"modules": {"l0du_top": {"cells": cells}}}))
    (root / "utilization.txt").write_text(STATISTICS.format(total=150 + len(shapes), rams=len(shapes)))


def run(root):
    return subprocess.run([sys.executable, str(REPORT), str(root)], capture_output=True, text=True)


def test_eighteen_bit_ports_pass(tmp_path):
    write_netlist(tmp_path, [("DP16KD", {"DATA_WIDTH_A": 18, "DATA_WIDTH_B": 18}),
                             ("DP16KD", {"DATA_WIDTH_A": 9, "DATA_WIDTH_B": 18})])
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "block RAMs               2" in result.stdout


def test_inferred_36_bit_port_fails(tmp_path):
    write_netlist(tmp_path, [("DP16KD", {"DATA_WIDTH_A": 18, "DATA_WIDTH_B": 18}),
                             ("DP16KD", {"DATA_WIDTH_A": 36, "DATA_WIDTH_B": 36})])
    result = run(tmp_path)
    assert result.returncode != 0
    assert "1 block RAMs with a 36-bit port, first ram1" in result.stderr
    assert not (tmp_path / "summary.txt").exists()


def test_pdpw16kd_fails(tmp_path):
    write_netlist(tmp_path, [("PDPW16KD", {"DATA_WIDTH_W": 36, "DATA_WIDTH_R": 18})])
    result = run(tmp_path)
    assert result.returncode != 0
    assert "36-bit port" in result.stderr


def test_missing_netlist_fails(tmp_path):
    write_netlist(tmp_path, [])
    (tmp_path / "l0du_top.json").unlink()
    result = run(tmp_path)
    assert result.returncode != 0
    assert "missing" in result.stderr

import json
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
REPORT = REPO / "scripts" / "pnr_report.py"

STEP = {"cell": "core.a_TRELLIS_FF_Q", "loc": [10, 10], "port": "Q"}
PATH = {"from": "posedge $glbnet$clk_core", "to": "posedge $glbnet$clk_core",
        "path": [{"type": "clk-to-q", "delay": 0.4, "from": STEP, "to": STEP},
                 {"type": "routing", "delay": 3.0, "net": "n", "from": STEP, "to": STEP},
                 {"type": "setup", "delay": 0.1, "from": STEP, "to": STEP}]}
TIMING = "Info: Max frequency for clock '$glbnet$clk_core': {:.2f} MHz (PASS at 120.00 MHz)\n"


def run_report(tmp_path, log, fmax=150.0, sections=("fmax", "utilization", "critical_paths")):
    report = {"fmax": {"$glbnet$clk_core": {"achieved": fmax, "constraint": 120.0}},
              "utilization": {"TRELLIS_COMB": {"used": 10, "available": 100}},
              "critical_paths": [PATH]}
    report = {key: value for key, value in report.items() if key in sections}
    (tmp_path / "report.json").write_text(json.dumps(report))
    (tmp_path / "nextpnr.log").write_text(log)
    return subprocess.run([sys.executable, str(REPORT), str(tmp_path)], capture_output=True, text=True)


def test_routed_run_that_meets_timing_passes(tmp_path):
    result = run_report(tmp_path, "Info: Routing complete.\n" + TIMING.format(150.0))
    assert result.returncode == 0, result.stderr
    assert "timing met" in result.stdout


def test_slow_clock_fails(tmp_path):
    result = run_report(tmp_path, "Info: Routing complete.\n" + TIMING.format(100.0), fmax=100.0)
    assert result.returncode == 1
    assert "FAILED" in result.stdout


def test_unrouted_run_fails(tmp_path):
    result = run_report(tmp_path, TIMING.format(150.0))
    assert result.returncode != 0
    assert "routing did not complete" in result.stderr


def test_missing_routed_timing_report_fails(tmp_path):
    result = run_report(tmp_path, TIMING.format(150.0) + "Info: Routing complete.\n")
    assert result.returncode != 0
    assert "no timing report after routing" in result.stderr


def test_missing_report_section_fails(tmp_path):
    result = run_report(tmp_path, "Info: Routing complete.\n" + TIMING.format(150.0),
                        sections=("fmax", "utilization"))
    assert result.returncode != 0
    assert "critical_paths" in result.stderr


def test_hold_violation_fails(tmp_path):
    log = ("Info: Routing complete.\n" + TIMING.format(150.0)
           + "Info: 3 Hold/min time violations (showing 10 worst paths):\n")
    result = run_report(tmp_path, log)
    assert result.returncode == 1
    assert "violations in the routed timing report: 3" in result.stdout

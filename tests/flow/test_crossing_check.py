import json
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "scripts" / "crossing_check.py"
CASE = REPO / "tests" / "cases" / "crossing_check"

PAYLOAD_ROUTE = "payload_TRELLIS_FF_Q/Q lut/A (2500:2800:3000)"
DECISION_ROUTE = "decision_bits_TRELLIS_FF_Q/Q core.output_lanes.lane0_rest_TRELLIS_FF_Q/M (1000:1100:1200)"


def run(tmp_path, sdf=None, routed=None, report=None, rows=None, remove=()):
    shutil.copytree(CASE, tmp_path / "run")
    run_dir = tmp_path / "run"
    if sdf:
        text = (run_dir / "l0du_top.sdf").read_text()
        (run_dir / "l0du_top.sdf").write_text(sdf(text))
    for name, edit in (("routed.json", routed), ("report.json", report)):
        if edit:
            data = json.loads((run_dir / name).read_text())
            edit(data)
            (run_dir / name).write_text(json.dumps(data))
    if rows:
        (run_dir / "rows.toml").write_text(rows((run_dir / "rows.toml").read_text()))
    for name in remove:
        (run_dir / name).unlink()
    return subprocess.run([sys.executable, str(SCRIPT), str(run_dir), "--rows", str(run_dir / "rows.toml")],
                          capture_output=True, text=True)


def module(data):
    return data["modules"]["top"]


def add_decision_flop(data, name):
    module(data)["cells"][name] = {"type": "TRELLIS_FF", "connections": {"CLK": [3]}}


def extra_endpoint(name, delay="(500:600:700)"):
    """An SDF cell and a route from the core payload register into a decision-clock flop."""
    cell = (f'  (CELL\n    (CELLTYPE "TRELLIS_FF")\n    (INSTANCE {name})\n    (TIMINGCHECK\n'
            f'      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))\n    )\n  )\n')
    route = (f"        (INTERCONNECT core.receive.source\\[0\\].memory.payload_TRELLIS_FF_Q/Q {name}/M "
             f"{delay} {delay})\n      )\n    )\n  )\n")

    def edit(text):
        text = text.replace("      )\n    )\n  )\n", route, 1)
        return text[:text.rindex(")")] + cell + ")\n"
    return edit


def test_committed_case_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "crossing check passed" in result.stdout
    # 460 clock to out, 3000 and 500 of routing, 208 of LUT, no setup on DI
    assert "Source payloads and validity                      1    4.17   11.00    6.83" in result.stdout
    assert "4 crossing paths, 2 nextpnr cross-clock paths compared" in result.stdout


def test_committed_rows_of_the_image_load(tmp_path):
    sys.path.insert(0, str(REPO / "scripts"))
    import crossing_check
    clocks, sources, entries = crossing_check.load_rows(REPO / "flow" / "crossing_rows.toml")
    assert set(clocks) == {"core", "sample", "decision", "bus"}
    assert len([entry for entry in entries if entry["kind"] == "row"]) == 9


def test_path_over_its_bound_fails(tmp_path):
    # 460 clock to out and 6600 of routing, no setup on M
    result = run(tmp_path, sdf=lambda text: text.replace(DECISION_ROUTE, DECISION_ROUTE.replace(
        "(1000:1100:1200)", "(6000:6300:6600)")),
                 report=lambda data: data["critical_paths"][1]["path"][1].update(delay=6.6))
    assert result.returncode == 1
    assert "FAIL row Decision bits: core.decision.decision.decision_bits_TRELLIS_FF_Q" in result.stdout
    assert "7.06 ns over 7.00 ns" in result.stdout


def test_unclassified_crossing_fails(tmp_path):
    name = "core.decision.conditions.threshold_TRELLIS_FF_Q"
    result = run(tmp_path, sdf=extra_endpoint(name), routed=lambda data: add_decision_flop(data, name))
    assert result.returncode == 1
    assert f"core -> decision core.receive.source[0].memory.payload_TRELLIS_FF_Q -> {name}/M matches no row" \
        in result.stdout


def test_crossing_matching_two_rows_fails(tmp_path):
    result = run(tmp_path, rows=lambda text: text.replace(
        "from    = '^crossing\\.reset_core_'\nto      = '^crossing\\.decision_clock\\.decision_reset_'",
        "from    = '.'\nto      = '.'"))
    assert result.returncode == 1
    assert "matches Source payloads and validity, Release of the core reset" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run(tmp_path, remove=["report.json"])
    assert result.returncode == 1
    assert "crossing_check: missing" in result.stderr and "report.json" in result.stderr


def test_missing_sdf_fails(tmp_path):
    result = run(tmp_path, remove=["l0du_top.sdf"])
    assert result.returncode == 1
    assert "l0du_top.sdf" in result.stderr


def test_unparsed_sdf_line_fails(tmp_path):
    result = run(tmp_path, sdf=lambda text: text.replace(
        "(SETUPHOLD (posedge LSR)", "(RECREM (posedge LSR) (posedge CLK) (1:1:1) (1:1:1))\n      (SETUPHOLD (posedge LSR)", 1))
    assert result.returncode == 1
    assert "unparsed line: (RECREM" in result.stderr


def test_other_timescale_fails(tmp_path):
    result = run(tmp_path, sdf=lambda text: text.replace("(TIMESCALE 1ps)", "(TIMESCALE 1ns)"))
    assert result.returncode == 1
    assert "unparsed line: (TIMESCALE 1ns)" in result.stderr


def test_row_without_path_fails(tmp_path):
    result = run(tmp_path, rows=lambda text: text + (
        '\n[[row]]\nname = "Crossing parity"\nlaunch = "core"\ncapture = "decision"\n'
        "from = '^crossing\\.decision_clock\\.crossing_parity_'\nto = '^crossing\\.decision_clock\\.parity_now_'\n"
        "bound = 1.5\n"))
    assert result.returncode == 1
    assert "FAIL row Crossing parity has no path" in result.stdout


def test_disagreement_with_nextpnr_fails(tmp_path):
    result = run(tmp_path, report=lambda data: data["critical_paths"][0]["path"][1].update(delay=3.1))
    assert result.returncode == 1
    assert "nextpnr gives 4.268 ns for core.receive.source[0].memory.payload_TRELLIS_FF_Q" in result.stdout


def test_nextpnr_path_missing_from_sdf_fails(tmp_path):
    def edit(data):
        data["critical_paths"][1]["path"][-1]["to"]["cell"] = "core.output_lanes.lane1_rest_TRELLIS_FF_Q"
    result = run(tmp_path, report=edit)
    assert result.returncode == 1
    assert "lane1_rest_TRELLIS_FF_Q (decision -> core) not found in the SDF" in result.stdout


def test_clock_pair_that_nextpnr_does_not_report_fails(tmp_path):
    result = run(tmp_path, report=lambda data: data["critical_paths"].pop(1))
    assert result.returncode == 1
    assert "nextpnr reports no path from decision to core" in result.stdout


def test_report_without_paths_fails(tmp_path):
    result = run(tmp_path, report=lambda data: data.pop("critical_paths"))
    assert result.returncode == 1
    assert "has no critical_paths section" in result.stderr


def test_unparsed_report_clock_fails(tmp_path):
    result = run(tmp_path, report=lambda data: data["critical_paths"][0].update({"from": "rising clk_core"}))
    assert result.returncode == 1
    assert "unparsed clock 'rising clk_core'" in result.stderr


def test_clock_without_register_fails(tmp_path):
    def edit(data):
        module(data)["netnames"]["$glbnet$clk_decision_copy"] = module(data)["netnames"].pop("$glbnet$clk_decision")
    result = run(tmp_path, routed=edit)
    assert result.returncode == 1
    assert "no register on the decision clock" in result.stderr


def test_register_on_two_checked_clocks_fails(tmp_path):
    def edit(data):
        module(data)["cells"]["crossing.reset_core_TRELLIS_FF_Q"]["connections"]["CLKB"] = [3]
    result = run(tmp_path, routed=edit)
    assert result.returncode == 1
    assert "crossing.reset_core_TRELLIS_FF_Q has clock ports on ['core', 'decision']" in result.stderr


def test_missing_source_node_fails(tmp_path):
    result = run(tmp_path, rows=lambda text: text.replace("'^crossing\\.pll/LOCK$'\n\n", "'^crossing\\.pll/LOCKED$'\n\n"))
    assert result.returncode == 1
    assert "no SDF node for the source lock" in result.stderr


def test_row_with_unknown_domain_fails(tmp_path):
    result = run(tmp_path, rows=lambda text: text.replace('launch  = "decision"', 'launch  = "decison"'))
    assert result.returncode == 1
    assert "unknown launch domain decison" in result.stderr

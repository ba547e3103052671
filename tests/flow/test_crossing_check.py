import json
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "scripts" / "crossing_check.py"
CASE = REPO / "tests" / "cases" / "crossing_check"
READOUT = REPO / "tests" / "cases" / "crossing_check_readout"
LOCKS = REPO / "tests" / "cases" / "crossing_check_locks"

PAYLOAD_ROUTE = "payload_TRELLIS_FF_Q/Q lut/A (2500:2800:3000)"
DECISION_ROUTE = "decision_bits_TRELLIS_FF_Q/Q core.output_lanes.lane0_rest_TRELLIS_FF_Q/M (1000:1100:1200)"


def run(tmp_path, sdf=None, routed=None, report=None, rows=None, remove=(), case=CASE):
    shutil.copytree(case, tmp_path / "run")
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
             f"{delay} {delay})\n        (INTERCONNECT \\$gbuf\\$clk_decision/CLKO {name}/CLK (0:0:0) (0:0:0))\n"
             "      )\n    )\n  )\n")

    def edit(text):
        text = text.replace("      )\n    )\n  )\n", route, 1)
        return text[:text.rindex(")")] + cell + ")\n"
    return edit


def test_committed_case_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "crossing check passed" in result.stdout
    # 460 clock to out, 3000 and 500 of routing, 208 of LUT, no setup on DI
    assert "Source payloads and validity                          1    4.17   11.00    6.83" in result.stdout
    assert "4 crossing paths, 0 dual-clock block RAMs, 2 nextpnr cross-clock paths compared" in result.stdout


def test_committed_rows_of_the_image_load(tmp_path):
    sys.path.insert(0, str(REPO / "scripts"))
    import crossing_check
    rows = REPO / "flow" / "crossing_rows.toml"
    clocks, sources, sinks, entries = crossing_check.load_rows([rows])
    assert set(clocks) == {"core", "sample", "output", "source", "crossing", "monitor", "memory", "transmit",
                           "receive", "bus"}
    kinds = [entry["kind"] for entry in entries]
    assert (kinds.count("row"), kinds.count("memory"), kinds.count("exception")) == (29, 3, 9)
    assert "Settings memory" in [entry["name"] for entry in entries if entry["kind"] == "memory"]
    clocks, _, _, entries = crossing_check.load_rows([rows, REPO / "tests" / "cases" / "crossing_check" / "decision_clock_rows.toml"])
    assert "decision" in clocks and len(entries) == 50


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
    assert ("core -> decision core.receive.source[0] -> core.decision.conditions: 1 paths match no row, "
            f"worst core.receive.source[0].memory.payload_TRELLIS_FF_Q/Q -> {name}/M 1.16 ns") in result.stdout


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
    assert "FAIL row Crossing parity matches no core -> decision path" in result.stdout


def test_disagreement_with_nextpnr_fails(tmp_path):
    result = run(tmp_path, report=lambda data: data["critical_paths"][0]["path"][1].update(delay=3.1))
    assert result.returncode == 1
    assert "nextpnr gives 4.268 ns for core.receive.source[0].memory.payload_TRELLIS_FF_Q" in result.stdout


def test_nextpnr_path_missing_from_sdf_fails(tmp_path):
    def edit(data):
        data["critical_paths"][1]["path"][-1]["to"]["cell"] = "core.output_lanes.lane1_rest_TRELLIS_FF_Q"
    result = run(tmp_path, report=edit)
    assert result.returncode == 1
    assert "lane1_rest_TRELLIS_FF_Q ($glbnet$clk_decision -> $glbnet$clk_core) not found in the SDF" in result.stdout


def test_clock_pair_that_nextpnr_does_not_report_fails(tmp_path):
    result = run(tmp_path, report=lambda data: data["critical_paths"].pop(1))
    assert result.returncode == 1
    assert "nextpnr reports no path from $glbnet$clk_decision to $glbnet$clk_core" in result.stdout


def test_report_without_paths_fails(tmp_path):
    result = run(tmp_path, report=lambda data: data.pop("critical_paths"))
    assert result.returncode == 1
    assert "has no critical_paths section" in result.stderr


def test_unparsed_report_clock_fails(tmp_path):
    result = run(tmp_path, report=lambda data: data["critical_paths"][0].update({"from": "rising clk_core"}))
    assert result.returncode == 1
    assert "unparsed clock 'rising clk_core'" in result.stderr


def test_clock_without_register_fails(tmp_path):
    result = run(tmp_path, rows=lambda text: text.replace("[sources]", "sample = '^crossing\\.clk_sample$'\n\n[sources]"))
    assert result.returncode == 1
    assert "no register on the sample clock" in result.stderr


def test_clock_net_without_row_fails(tmp_path):
    def edit(data):
        module(data)["netnames"]["$glbnet$clk_decision_copy"] = module(data)["netnames"].pop("$glbnet$clk_decision")
    result = run(tmp_path, routed=edit)
    assert result.returncode == 1
    assert "clock net $glbnet$clk_decision_copy matches no clock" in result.stderr


def test_missing_source_node_fails(tmp_path):
    result = run(tmp_path, rows=lambda text: text.replace("'^crossing\\.pll/LOCK$'\n\n", "'^crossing\\.pll/LOCKED$'\n\n"))
    assert result.returncode == 1
    assert "no SDF node for the source lock" in result.stderr


def test_row_with_unknown_domain_fails(tmp_path):
    result = run(tmp_path, rows=lambda text: text.replace('launch  = "decision"', 'launch  = "decison"'))
    assert result.returncode == 1
    assert "unknown launch domain decison" in result.stderr


# READOUT AND CROSSING PLL EXCERPT
def readout(tmp_path, **edits):
    return run(tmp_path, case=READOUT, **edits)


def test_readout_case_passes(tmp_path):
    result = readout(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    # 650 of data against 700 of sample clock routing, 250 to the PLL and 600 of feedback
    assert "Crossing-clock level at the sample flop               1    0.30    1.50    1.20" in result.stdout
    # 400 clock to out and 700 of routing, with the sample clock 550 later than the core clock
    assert "Crossing marker                                       1    1.65    2.00    0.35" in result.stdout
    assert "Derandomizer write pointer                            2    1.70    8.30    6.60   0.40" in result.stdout
    assert "Derandomizer frames                                   1  rows written before" in result.stdout


def test_pointer_skew_over_its_bound_fails(tmp_path):
    route = "write_gray_first_TRELLIS_FF_Q_1/M (1200:1250:1300)"
    result = readout(tmp_path, sdf=lambda text: text.replace(route, route.replace("1300)", "2000)")),
                     report=lambda data: data["critical_paths"][0]["path"][1].update(delay=2.0))
    assert result.returncode == 1
    assert "FAIL row Derandomizer write pointer: skew 1.10 ns over 0.50 ns" in result.stdout


def test_sample_outside_its_window_fails(tmp_path):
    route = "crossing.sample_now_TRELLIS_FF_Q/M (550:600:650)"
    result = readout(tmp_path, sdf=lambda text: text.replace(route, route.replace("650)", "2200)")))
    assert result.returncode == 1
    assert "FAIL row Crossing-clock level at the sample flop: xing_clk_p$tr_io/O -> " \
           "crossing.sample_now_TRELLIS_FF_Q/M 1.85 ns over 1.50 ns" in result.stdout


def test_memory_row_matching_nothing_fails(tmp_path):
    result = readout(tmp_path, rows=lambda text: text.replace("cell    = '^core\\.derandomizer\\.'",
                                                              "cell    = '^core\\.settings\\.'"))
    assert result.returncode == 1
    assert "Derandomizer frames                                   0  matches nothing" in result.stdout
    assert "FAIL block RAM core.derandomizer.rows.0.0 between core and memory matches no memory row" in result.stdout
    assert "FAIL memory row Derandomizer frames matches no block RAM: no DP16KD named '^core\\.settings\\.' " \
           "has one port on the core clock and one on the memory clock" in result.stdout


def test_exception_matching_nothing_fails(tmp_path):
    result = readout(tmp_path, rows=lambda text: text + (
        '\n[[exception]]\nname = "Marker release"\nlaunch = "core"\ncapture = "sample"\n'
        "from = '^crossing\\.reset_core_'\nto = '^crossing\\.sample_'\nreason = \"Level.\"\n"))
    assert result.returncode == 1
    assert "FAIL exception Marker release matches no core -> sample path" in result.stdout


def test_register_into_an_unnamed_clock_control_fails(tmp_path):
    route = "        (INTERCONNECT core.derandomizer.frame_TRELLIS_FF_Q/Q crossing.pll/RST (900:950:1000) (900:950:1000))\n"
    result = readout(tmp_path, sdf=lambda text: text.replace("      )\n    )\n  )\n", route + "      )\n    )\n  )\n", 1))
    assert result.returncode == 1
    assert "FAIL core -> unnamed core.derandomizer -> crossing: 1 paths match no row" in result.stdout


def test_sdf_without_clock_network_fails(tmp_path):
    result = readout(tmp_path, sdf=lambda text: text.replace(
        "        (INTERCONNECT crossing.pll/CLKOP \\$gbuf\\$clk_core/CLKI (150:150:150) (150:150:150))\n", ""))
    assert result.returncode == 1
    assert "clock traced back to $gbuf$clk_core/CLKI, which is neither a PLL output nor a pin" in result.stderr


def test_sdf_without_setup_checks_fails(tmp_path):
    result = readout(tmp_path, sdf=lambda text: "\n".join(line for line in text.splitlines()
                                                           if "SETUPHOLD" not in line) + "\n")
    assert result.returncode == 1
    assert "has no interconnect, clock-to-output or setup section" in result.stderr


def test_routed_netlist_without_cells_fails(tmp_path):
    result = readout(tmp_path, routed=lambda data: module(data).pop("cells"))
    assert result.returncode == 1
    assert "has no module with netnames and cells" in result.stderr


def test_pll_without_routed_feedback_fails(tmp_path):
    result = readout(tmp_path, sdf=lambda text: text.replace(
        "        (INTERCONNECT crossing.pll/CLKOP crossing.pll/CLKFB (500:550:600) (500:550:600))\n", ""))
    assert result.returncode == 1
    assert "crossing.pll has no routed reference or feedback in the SDF" in result.stderr


# OSCILLATOR PLL LOCKS
MEMORY_LOCK_ENDS = (["memory_lock.stage1_TRELLIS_FF_Q", "memory.throttle_TRELLIS_FF_Q",
                     "memory.controller.output_enable_TRELLIS_FF_Q", "sdram_clk$tr_io$IOL", "sdram_cke$tr_io$IOL",
                     "sdram_ba[0]$tr_io$IOL", "sdram_ba[1]$tr_io$IOL"]
                    + [f"sdram_a[{bit}]$tr_io$IOL" for bit in range(13)])
TRANSMIT_LOCK_ENDS = (["transmit_lock.stage1_TRELLIS_FF_Q", "phy_mdc_TRELLIS_FF_Q",
                       "ethernet.poll.mdio_enable_TRELLIS_FF_Q", "ethernet.poll.mdio_out_TRELLIS_FF_Q",
                       "rgmii_txc$tr_io$IOL", "rgmii_tx_ctl$tr_io$IOL"]
                      + [f"rgmii_txd[{bit}]$tr_io$IOL" for bit in range(4)])
ORDINARY = ["memory.mover.flight_TRELLIS_FF_Q", "memory_lock.stage2_TRELLIS_FF_Q",
            "memory.controller.command_TRELLIS_FF_Q", "sdram_cs_n$tr_io$IOL", "sdram_dq[0]$tr_io$IOL",
            "sdram_a[13]$tr_io$IOL", "ethernet.transmitter.sending_TRELLIS_FF_Q", "transmit_lock.stage2_TRELLIS_FF_Q",
            "ethernet.poll.mdio_sync.stage1_TRELLIS_FF_Q", "rgmii_txd[4]$tr_io$IOL", "phy_mdc_TRELLIS_FF_Q_DI_LUT4_Z"]


def lock_exceptions():
    """The image's own entries for the two oscillator PLL locks, as text to add to a case's rows."""
    with open(REPO / "flow" / "crossing_rows.toml", "rb") as handle:
        entries = [entry for entry in tomllib.load(handle)["exception"]
                   if entry["name"] in ("Memory PLL lock", "Transmit PLL lock")]
    assert len(entries) == 2
    keys = ("name", "launch", "capture", "from", "to", "reason")
    return "".join("\n[[exception]]\n" + "".join(f"{key} = {json.dumps(entry[key])}\n" for key in keys)
                   for entry in entries)


def lock_into(pll, endpoint):
    route = f"        (INTERCONNECT oscillator.{pll}/LOCK {endpoint} (3000:3200:3400) (3000:3200:3400))\n"
    return lambda text: text.replace("      )\n    )\n  )\n", route + "      )\n    )\n  )\n", 1)


def test_lock_case_fails_without_exceptions(tmp_path):
    result = run(tmp_path, case=LOCKS)
    assert result.returncode == 1
    assert ("FAIL memory_lock -> memory oscillator -> memory_lock: 1 paths match no row, "
            "worst oscillator.memory_pll/LOCK -> memory_lock.stage1_TRELLIS_FF_Q/M 6.40 ns") in result.stdout


def test_lock_exceptions_accept_the_synchronizers_and_clears(tmp_path):
    result = run(tmp_path, case=LOCKS, rows=lambda text: text + lock_exceptions())
    assert result.returncode == 0, result.stdout + result.stderr
    # 6700 to the inverter, 236 through it, 2300 to the I/O cell and 100 of setup on LSR
    assert "Memory PLL lock                                       3    9.34" in result.stdout
    assert "Transmit PLL lock                                     3    8.04" in result.stdout


@pytest.mark.parametrize("pll, endpoint, failure", [
    ("memory_pll", "memory.mover.flight_TRELLIS_FF_Q",
     "FAIL memory_lock -> memory oscillator -> memory.mover: 1 paths match no row, "
     "worst oscillator.memory_pll/LOCK -> memory.mover.flight_TRELLIS_FF_Q/M 3.40 ns"),
    ("transmit_pll", "ethernet.transmitter.sending_TRELLIS_FF_Q",
     "FAIL transmit_lock -> transmit oscillator -> ethernet.transmitter: 1 paths match no row, "
     "worst oscillator.transmit_pll/LOCK -> ethernet.transmitter.sending_TRELLIS_FF_Q/M 3.40 ns"),
])
def test_lock_used_as_data_fails(tmp_path, pll, endpoint, failure):
    result = run(tmp_path, case=LOCKS, sdf=lock_into(pll, endpoint + "/M"),
                 rows=lambda text: text + lock_exceptions())
    assert result.returncode == 1
    assert failure in result.stdout


def test_lock_exceptions_name_their_endpoints():
    sys.path.insert(0, str(REPO / "scripts"))
    import crossing_check
    _, _, _, entries = crossing_check.load_rows([REPO / "flow" / "crossing_rows.toml"])
    pattern = {entry["name"]: entry["match_to"] for entry in entries if entry["kind"] == "exception"}
    for name, ends, others in (("Memory PLL lock", MEMORY_LOCK_ENDS, TRANSMIT_LOCK_ENDS),
                               ("Transmit PLL lock", TRANSMIT_LOCK_ENDS, MEMORY_LOCK_ENDS)):
        assert [end for end in ends if not pattern[name].search(end)] == []
        assert [cell for cell in ORDINARY + others if pattern[name].search(cell)] == []

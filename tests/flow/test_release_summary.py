import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
SUMMARY = REPO / "scripts" / "release_summary.py"


def seed(root, number, verdict="met", hold=0, crossing="crossing check passed\n", core="130.00"):
    folder = root / f"grade8_seed{number}"
    folder.mkdir()
    (folder / "summary.txt").write_text(
        "Clocks (MHz)\n"
        f"  clk_core  {core} against  120.00, slack  0.51 ns  {verdict}\n"
        f"Hold and minimum-delay violations in the routed timing report: {hold}\n")
    if crossing is not None:
        (folder / "crossing_check.txt").write_text(crossing)


def run(root, *seeds):
    return subprocess.run([sys.executable, str(SUMMARY), str(root), "8", "1", *seeds],
                          capture_output=True, text=True)


def test_committed_seed_and_another_pass(tmp_path):
    seed(tmp_path, 1)
    seed(tmp_path, 2)
    seed(tmp_path, 3, "FAILED")
    assert run(tmp_path, "1", "2", "3").returncode == 0


def test_committed_seed_alone_fails(tmp_path):
    seed(tmp_path, 1)
    seed(tmp_path, 2, "FAILED")
    result = run(tmp_path, "1", "2", "3")
    assert result.returncode == 1
    assert "seed 3: no summary and no nextpnr log" in result.stdout


def test_hold_violation_fails(tmp_path):
    seed(tmp_path, 1, hold=2)
    seed(tmp_path, 2)
    assert run(tmp_path, "1", "2").returncode == 1


def test_summary_without_clocks_fails(tmp_path):
    (tmp_path / "grade8_seed1").mkdir()
    (tmp_path / "grade8_seed1" / "summary.txt").write_text("nothing\n")
    result = run(tmp_path, "1")
    assert result.returncode != 0
    assert "lists no clock" in result.stderr


def test_failed_crossing_check_fails(tmp_path):
    seed(tmp_path, 1, crossing="FAIL Word clock probe\n")
    seed(tmp_path, 2)
    result = run(tmp_path, "1", "2")
    assert result.returncode == 1
    assert "seed 1: every clock met, crossing check failed" in result.stdout


def test_missing_crossing_check_fails(tmp_path):
    seed(tmp_path, 1, crossing=None)
    seed(tmp_path, 2)
    assert run(tmp_path, "1", "2").returncode == 1


def test_core_clock_read_against_grade7_figure(tmp_path):
    seed(tmp_path, 1, core="141.20")
    seed(tmp_path, 2, core="131.00")
    result = run(tmp_path, "1", "2")
    assert result.returncode == 0
    assert "core 141.20 MHz (reaches the 140 MHz reading for grade 7)" in result.stdout
    assert "core 131.00 MHz (below the 140 MHz reading for grade 7)" in result.stdout


def test_failing_seed_read_from_its_log(tmp_path):
    seed(tmp_path, 1)
    folder = tmp_path / "grade8_seed2"
    folder.mkdir()
    (folder / "nextpnr.log").write_text(
        "Info: Max frequency for clock '$glbnet$clk_core': 90.00 MHz (FAIL at 120.00 MHz)\n"
        "Info: Routing complete.\n"
        "Info: Max frequency for clock '$glbnet$clk_core': 118.50 MHz (FAIL at 120.00 MHz)\n"
        "Info: Max frequency for clock '$glbnet$clk_tx': 130.00 MHz (PASS at 125.00 MHz)\n")
    result = run(tmp_path, "1", "2")
    assert result.returncode == 1
    assert "seed 2: no summary, nextpnr failed $glbnet$clk_core, crossing check not run, core 118.50 MHz" in result.stdout

import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
SUMMARY = REPO / "scripts" / "release_summary.py"


def seed(root, number, verdict="met", hold=0):
    folder = root / f"grade8_seed{number}"
    folder.mkdir()
    (folder / "summary.txt").write_text(
        "Clocks (MHz)\n"
        f"  clk_core  130.00 against  120.00, slack  0.51 ns  {verdict}\n"
        f"Hold and minimum-delay violations in the routed timing report: {hold}\n")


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
    assert "seed 3: no summary" in result.stdout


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

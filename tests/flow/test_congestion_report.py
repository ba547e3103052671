import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "scripts" / "congestion_report.py"

NETS = "core.decision.matrix.term[3],5\ncore.decision.matrix.term[4],3\ncore.channel_enable[7],2\n"
COORDINATES = "0,1,0,\n4,0,2,\n"


def run(tmp_path, nets=NETS, coordinates=COORDINATES):
    (tmp_path / "heat_congestion_by_net_3.csv").write_text(nets)
    (tmp_path / "heat_congestion_by_coordinate_3.csv").write_text(coordinates)
    picture = tmp_path / "congestion.png"
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "heat"), "3", "3", str(picture)],
                            capture_output=True, text=True)
    return result, picture


def test_groups_and_shares(tmp_path):
    result, picture = run(tmp_path)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[1].split() == ["core.decision.matrix", "8", "80.0%", "2"]
    assert lines[2].split() == ["core.channel_enable[]", "2", "20.0%", "1"]
    assert "peak 4 overused wires in one tile, 2 x 3 tiles" in result.stdout
    assert picture.read_bytes().startswith(b"\x89PNG")


def test_unparsed_net_line_fails(tmp_path):
    result, _ = run(tmp_path, nets=NETS + "core.broken\n")
    assert result.returncode != 0
    assert "unparsed net line" in result.stderr


def test_unparsed_coordinate_line_fails(tmp_path):
    result, _ = run(tmp_path, coordinates="0,x,1,\n")
    assert result.returncode != 0


def test_no_overuse_fails(tmp_path):
    result, _ = run(tmp_path, nets="core.a,0\n")
    assert result.returncode != 0


def test_missing_iteration_fails(tmp_path):
    (tmp_path / "heat_congestion_by_net_3.csv").write_text(NETS)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "heat"), "3", "3", str(tmp_path / "x.png")],
                            capture_output=True, text=True)
    assert result.returncode != 0

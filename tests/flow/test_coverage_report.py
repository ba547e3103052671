import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
REPORT = REPO / "scripts" / "coverage_report.py"
HEADER = "# SystemC::Coverage-3\n"


def point(file, line, count, kind="line", comment="block", lines=None, hier="tb.dut"):
    fields = [("f", file), ("l", str(line)), ("n", "5"), ("t", kind),
              ("page", f"v_{kind}/unit"), ("o", comment)]
    if lines:
        fields.append(("S", lines))
    fields.append(("h", hier))
    key = "".join(f"\x01{name}\x02{value}" for name, value in fields)
    return f"C '{key}' {count}\n"


def write_inputs(root, points, files=("rtl/a.v", "rtl/b.v")):
    (root / "files.f").write_text("".join(f"{name}\n" for name in files))
    (root / "coverage.dat").write_text(HEADER + "".join(points))


def run(root, *extra):
    return subprocess.run([sys.executable, str(REPORT), str(root / "coverage.dat"),
                           "--files", str(root / "files.f"), *extra],
                          capture_output=True, text=True)


def total_line(output):
    return next(line.split() for line in output.splitlines() if line.startswith("total"))


def good_points():
    # a.v: lines 10-19 all hit; b.v: lines 20-29 hit, line 30 missed
    return [point("rtl/a.v", 10, 4, lines="10-19"),
            point("rtl/b.v", 20, 7, kind="branch", comment="if", lines="20-29"),
            point("rtl/b.v", 20, 0, kind="branch", comment="else", lines="30"),
            point("tb/tb.sv", 1, 0, lines="1-50")]


def test_good_input_passes(tmp_path):
    write_inputs(tmp_path, good_points())
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "rtl/b.v" in result.stdout
    assert "95.2" in result.stdout
    assert "1 lines  rtl/b.v:30\n" in result.stdout


def test_line_takes_highest_point(tmp_path):
    # The same line in two instances and under a missed else still counts once, as covered.
    points = [point("rtl/a.v", 10, 0, lines="10-11", hier="tb.one"),
              point("rtl/a.v", 10, 3, lines="10-11", hier="tb.two"),
              point("rtl/b.v", 5, 1, kind="branch", comment="if", lines="5-6"),
              point("rtl/b.v", 5, 0, kind="branch", comment="else")]
    write_inputs(tmp_path, points)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert total_line(result.stdout) == ["total", "4", "4", "100.0"]


def test_total_under_target_fails(tmp_path):
    write_inputs(tmp_path, good_points())
    result = run(tmp_path, "--target", "96")
    assert result.returncode == 1
    assert "under the 96% target" in result.stdout


def test_missing_input_fails(tmp_path):
    write_inputs(tmp_path, good_points())
    (tmp_path / "coverage.dat").unlink()
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_file_without_data_fails(tmp_path):
    write_inputs(tmp_path, good_points(), files=("rtl/a.v", "rtl/b.v", "rtl/c.v"))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "rtl/c.v has no coverage data" in result.stdout


def test_file_without_points_passes_when_named(tmp_path):
    write_inputs(tmp_path, good_points(), files=("rtl/a.v", "rtl/b.v", "rtl/c.v"))
    assert run(tmp_path, "--no-points", "rtl/c.v").returncode == 0


def test_named_file_with_points_fails(tmp_path):
    write_inputs(tmp_path, good_points())
    result = run(tmp_path, "--no-points", "rtl/a.v")
    assert result.returncode == 1
    assert "rtl/a.v is given as holding no points" in result.stdout


def test_unparsed_line_fails(tmp_path):
    points = good_points()
    points.insert(1, "C 'truncated point\n")
    write_inputs(tmp_path, points)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "coverage.dat:3: cannot parse" in result.stdout


def test_bad_line_range_fails(tmp_path):
    points = good_points() + [point("rtl/a.v", 40, 1, lines="44-41")]
    write_inputs(tmp_path, points)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "bad line range" in result.stdout


def test_point_without_file_fails(tmp_path):
    points = good_points() + ["C '\x01l\x0212\x01t\x02line' 3\n"]
    write_inputs(tmp_path, points)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no 'f' field" in result.stdout


def test_wrong_header_fails(tmp_path):
    write_inputs(tmp_path, good_points())
    path = tmp_path / "coverage.dat"
    path.write_text("TN:verilator_coverage\n" + path.read_text())
    result = run(tmp_path)
    assert result.returncode == 1
    assert "not a Verilator coverage file" in result.stdout


def test_empty_input_fails(tmp_path):
    write_inputs(tmp_path, [])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no line coverage points" in result.stdout


def test_named_file_outside_list_fails(tmp_path):
    write_inputs(tmp_path, good_points())
    result = run(tmp_path, "--no-points", "rtl/gone.v")
    assert result.returncode == 1
    assert "rtl/gone.v is given as holding no points but is not in" in result.stdout

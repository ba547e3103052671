import importlib.util
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
spec = importlib.util.spec_from_file_location("plant_faults", REPO / "scripts" / "plant_faults.py")
plant_faults = importlib.util.module_from_spec(spec)
spec.loader.exec_module(plant_faults)

TARGET = "rtl/l0du_top.v"


def row(line, original):
    return {"id": "1", "file": TARGET, "line": str(line), "original": original, "operator": "test",
            "faulty": original + " // planted", "check": "false", "status": "drawn", "note": ""}


def real_line():
    lines = (REPO / TARGET).read_text().split("\n")
    number = next(i for i, text in enumerate(lines, 1) if "endmodule" in text)
    return number, lines[number - 1]


def test_moved_line_is_found_again(tmp_path, capsys):
    number, text = real_line()
    assert plant_faults.run([row(number - 3, text)], tmp_path, 60) == 0
    assert "moved to %d" % number in capsys.readouterr().out


def test_gone_line_is_stale(tmp_path, capsys):
    assert plant_faults.run([row(10, "no line has this text")], tmp_path, 60) == 1
    assert "is gone" in capsys.readouterr().out


def test_draw_stays_within_the_files_given(tmp_path, monkeypatch):
    monkeypatch.setattr(plant_faults, "TABLE", tmp_path / "faults.csv")
    chosen = ["rtl/decision/muon_sort.v", "rtl/decision/prescaler_bank.v"]
    plant_faults.draw(4, 7, "rtl", chosen)
    rows = plant_faults.read_table()
    assert len(rows) == 4
    assert {row["file"] for row in rows} <= set(chosen)
    assert all(row["check"] == plant_faults.RTL_CHECK for row in rows)


def test_readout_rows_run_a_frame_check(tmp_path, monkeypatch):
    monkeypatch.setattr(plant_faults, "TABLE", tmp_path / "faults.csv")
    plant_faults.draw(1, 3, "readout", ["rtl/ethernet"])
    (row,) = plant_faults.read_table()
    assert row["file"].startswith("rtl/ethernet/")
    assert row["check"] == plant_faults.READOUT_CHECK


def test_files_outside_the_kind_are_refused():
    for kind, within in (("rtl", ["rtl/readout/derandomizer.v"]), ("readout", ["rtl/nowhere"])):
        try:
            plant_faults.kind_files(kind, within)
        except SystemExit as error:
            assert "holds no" in str(error)
        else:
            raise AssertionError(f"{within} was accepted for {kind}")

import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
GENERATOR = REPO / "scripts" / "pin_doc.py"
LPF = REPO / "constraints" / "l0du.lpf"
DOC = REPO / "doc" / "pins.rst"
CASES = REPO / "tests" / "cases"

sys.path.insert(0, str(REPO / "scripts"))
import pin_doc  # noqa: E402


def run(*args):
    return subprocess.run([sys.executable, str(GENERATOR), *map(str, args)], capture_output=True, text=True)


# COMMITTED DOCUMENT
def test_pin_doc_matches_lpf():
    result = run("--check")
    assert result.returncode == 0, result.stderr


# MOVED PIN
# A copy of the LPF gives the same document, and the same copy with one pin moved does not.
def test_moved_pin_fails(tmp_path):
    same = tmp_path / "same.lpf"
    same.write_text(LPF.read_text())
    assert run("--check", "--lpf", same).returncode == 0

    moved = tmp_path / "moved.lpf"
    text = LPF.read_text()
    assert 'LOCATE COMP "bus_err" SITE "AJ29";' in text
    moved.write_text(text.replace('LOCATE COMP "bus_err" SITE "AJ29";', 'LOCATE COMP "bus_err" SITE "AJ30";'))
    result = run("--check", "--lpf", moved)
    assert result.returncode == 1, result.stdout
    assert "differs from the LPF" in result.stderr
    assert "AJ30" in result.stderr


def test_edited_document_fails(tmp_path):
    edited = tmp_path / "pins.rst"
    edited.write_text(DOC.read_text().replace("C5/D5", "C5/D6", 1))
    result = run("--check", "--output", edited)
    assert result.returncode == 1
    assert "C5/D5" in result.stderr


def test_missing_document_fails(tmp_path):
    assert run("--check", "--output", tmp_path / "absent.rst").returncode == 1


# INPUTS THE GENERATOR REFUSES
def test_lpf_failing_its_check_is_refused():
    result = run("--check", "--top", CASES / "top_ports_stub.v", "--lpf", CASES / "constraints_bad_missing_pin.lpf")
    assert result.returncode == 1
    assert "dec_lane_p[1]: no LOCATE" in result.stderr


def test_mixed_bank_voltage_is_refused(tmp_path):
    # H2 is a free pin of bank 7, which carries LVDS at 2.5 V
    mixed = tmp_path / "mixed.lpf"
    mixed.write_text(LPF.read_text().replace('LOCATE COMP "throttle_out" SITE "A28";',
                                             'LOCATE COMP "throttle_out" SITE "H2";'))
    result = run("--check", "--lpf", mixed)
    assert result.returncode == 1
    assert "throttle_out" in result.stderr


def test_port_without_function_is_refused(monkeypatch):
    functions = dict(pin_doc.FUNCTION)
    del functions["bus_err"]
    monkeypatch.setattr(pin_doc, "FUNCTION", functions)
    with pytest.raises(SystemExit, match="no function for \\['bus_err'\\]"):
        pin_doc.build(pin_doc.DEFAULT_TOP, LPF, pin_doc.pin_plan.DEFAULT_DB)

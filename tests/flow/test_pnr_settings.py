import json
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "scripts" / "pnr_settings.py"

NETLIST = {"creator": "test", "modules": {
    "leaf": {"attributes": {}, "ports": {}, "cells": {}, "netnames": {}},
    "top": {"attributes": {"top": "00000000000000000000000000000001"}, "ports": {}, "cells": {}, "netnames": {}},
}}


def run(tmp_path, *pairs, netlist=NETLIST):
    source = tmp_path / "in.json"
    source.write_text(json.dumps(netlist))
    target = tmp_path / "out.json"
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(target), *pairs],
                            capture_output=True, text=True)
    return result, target


def test_settings_reach_the_top_module(tmp_path):
    result, target = run(tmp_path, "router2/currCongWeightMult=8", "router2/histCongWeight=2.5")
    assert result.returncode == 0, result.stderr
    modules = json.loads(target.read_text())["modules"]
    assert modules["top"]["settings"] == {"router2/currCongWeightMult": "8", "router2/histCongWeight": "2.5"}
    assert "settings" not in modules["leaf"]


def test_unknown_key_fails(tmp_path):
    result, target = run(tmp_path, "router2/currCongWeight=8")
    assert result.returncode != 0
    assert not target.exists()


def test_value_that_is_not_a_number_fails(tmp_path):
    result, _ = run(tmp_path, "router2/histCongWeight=high")
    assert result.returncode != 0


def test_no_setting_fails(tmp_path):
    result, _ = run(tmp_path)
    assert result.returncode != 0


def test_netlist_without_top_fails(tmp_path):
    netlist = {"modules": {"leaf": {"attributes": {}}}}
    result, _ = run(tmp_path, "router2/histCongWeight=2", netlist=netlist)
    assert result.returncode != 0

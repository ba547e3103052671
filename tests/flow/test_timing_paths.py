import json
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
SCRIPT = REPO / "scripts" / "timing_paths.py"

SDF = """(DELAYFILE
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT a/Q lut/A (1000:1000:{route}) (1000:1000:{route}))
        (INTERCONNECT lut/F b/DI (100:100:100) (100:100:100))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE a)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE lut)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (150:160:200) (150:160:200))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE b)
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (200:210:300) (0:0:0))
    )
  )
)
"""


def routed(path, clock="clk_core"):
    module = {"netnames": {clock: {"bits": [5]}},
              "cells": {"a": {"type": "TRELLIS_FF", "connections": {"CLK": [5]}},
                        "b": {"type": "TRELLIS_FF", "connections": {"CLK": [5]}},
                        "lut": {"type": "TRELLIS_COMB", "connections": {}}}}
    path.write_text(json.dumps({"modules": {"top": module}}))


def run(tmp_path, route=2000, clock="clk_core", extra=""):
    (tmp_path / "d.sdf").write_text(SDF.format(route=route) + extra)
    routed(tmp_path / "r.json", clock)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "d.sdf"), str(tmp_path / "r.json"),
                           "--clock", "clk_core", "--period", "3.0"], capture_output=True, text=True)


def test_path_that_fits_has_positive_slack(tmp_path):
    # 400 clock-to-out + 2000 + 200 + 100 + 300 setup = 3000 ps
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "1 endpoints on clk_core, 0 failing, worst slack 0.00 ns" in result.stdout


def test_slow_route_is_listed(tmp_path):
    result = run(tmp_path, route=2500)
    assert result.returncode == 0, result.stderr
    assert "1 failing, worst slack -0.50 ns" in result.stdout
    assert "a -> b" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, extra="(INTERCONNECT broken)\n")
    assert result.returncode != 0
    assert "unparsed line" in result.stderr


def test_missing_clock_fails(tmp_path):
    result = run(tmp_path, clock="other_clock")
    assert result.returncode != 0
    assert "no cell on a clock" in result.stderr

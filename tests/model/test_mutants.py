import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

import mutants


HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
WORKERS = min(8, os.cpu_count() or 1)


def failures(name, modules, folder, mutant=None):
    report = folder / f"{name}.xml"
    environment = {k: v for k, v in os.environ.items() if k != "L0DU_MUTANT"}
    environment["PYTHONDONTWRITEBYTECODE"] = "1"
    if mutant:
        environment["L0DU_MUTANT"] = mutant
    command = [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", f"--junitxml={report}"]
    command += [str(HERE / module) for module in modules]
    done = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=1800)
    assert done.returncode in (0, 1), f"{name}: pytest ended with {done.returncode}\n{done.stdout[-3000:]}{done.stderr[-3000:]}"
    failed = set()
    for case in ElementTree.parse(report).getroot().iter("testcase"):
        if case.find("failure") is not None or case.find("error") is not None:
            failed.add((case.get("classname"), case.get("name")))
    return failed


def target_modules():
    return sorted({module for _, targets in mutants.MUTANTS.values() for module in targets})


@pytest.fixture(scope="module")
def outcomes(tmp_path_factory):
    folder = tmp_path_factory.mktemp("mutants")
    with ThreadPoolExecutor(WORKERS) as pool:
        baseline = pool.submit(failures, "baseline", target_modules(), folder)
        runs = {name: pool.submit(failures, name, targets, folder, name)
                for name, (_, targets) in mutants.MUTANTS.items()}
        return baseline.result(), {name: run.result() for name, run in runs.items()}


def test_every_test_module_has_a_mutant():
    modules = {path.name for path in HERE.glob("test_*.py")} - {Path(__file__).name}
    assert modules <= set(target_modules()), sorted(modules - set(target_modules()))


@pytest.mark.parametrize("name", sorted(mutants.MUTANTS))
def test_mutant_is_killed(name, outcomes):
    baseline, runs = outcomes
    new = runs[name] - baseline
    # A test that already fails on the plain model cannot show the mutant up
    assert new, f"{name} survived; failing with and without it: {sorted(runs[name])}"

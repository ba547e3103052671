import os
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1]))
sys.path.insert(0, str(HERE))


def pytest_configure(config):
    # A mutant run swaps a model function before any test module imports it
    name = os.environ.get("L0DU_MUTANT")
    if name:
        import mutants
        mutants.apply(name)

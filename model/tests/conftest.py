"""Test setup for the reference model."""

import json
import sys
from pathlib import Path

import pytest

MODEL = Path(__file__).resolve().parents[1]
CASES = MODEL.parent / "tests" / "cases"
sys.path.insert(0, str(MODEL))


def load_case(name):
    path = CASES / name
    if not path.is_file():
        raise FileNotFoundError(f"missing test input {path}")
    return json.loads(path.read_text())


@pytest.fixture
def cases():
    return load_case

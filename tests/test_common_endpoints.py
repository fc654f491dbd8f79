"""Checks of the endpoint combiner used after placement"""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "common_endpoints.py"


def run(tmp_path, lists):
    paths = []
    for index, pins in enumerate(lists):
        path = tmp_path / f"mode{index}.txt"
        path.write_text("".join(pin + "\n" for pin in pins))
        paths.append(str(path))
    return subprocess.run([sys.executable, str(SCRIPT), *paths], capture_output=True, text=True)


def test_endpoint_open_in_one_mode_passes(tmp_path):
    result = run(tmp_path, [["a/SI", "b/SI"], ["c/D"]])
    assert result.returncode == 0, result.stdout


def test_endpoint_open_in_every_mode_fails(tmp_path):
    result = run(tmp_path, [["a/SI", "b/D"], ["b/D"]])
    assert result.returncode == 1
    assert "b/D is unconstrained in every mode" in result.stdout


def test_missing_list_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.txt")], capture_output=True, text=True)
    assert result.returncode == 1

# Route summary check

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_route.py"
CASES = ROOT / "tests" / "cases" / "route"


def run(name):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / name)], capture_output=True, text=True)


def test_clean_route_passes():
    result = run("clean_summary.txt")
    assert result.returncode == 0, result.stdout
    assert "check_route: PASS" in result.stdout


def test_dirty_route_fails_on_each_fault():
    result = run("dirty_summary.txt")
    assert result.returncode == 1
    assert "12 router violations" in result.stdout
    assert "setup missed at ss" in result.stdout
    assert "hold missed at ff" in result.stdout


def test_missing_counts_fail(tmp_path):
    summary = tmp_path / "summary.txt"
    summary.write_text("ss: setup WNS 1.0 ps, TNS 0.0 ps; hold WNS 1.0 ps, TNS 0.0 ps\n")
    result = subprocess.run([sys.executable, str(SCRIPT), str(summary)], capture_output=True, text=True)
    assert result.returncode == 1

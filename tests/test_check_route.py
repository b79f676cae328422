# Route summary check

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_route.py"
CASES = ROOT / "tests" / "cases" / "route"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def test_clean_route_passes():
    result = run(CASES / "clean_summary.txt")
    assert result.returncode == 0, result.stdout
    assert "check_route: PASS" in result.stdout


def test_dirty_route_fails_on_each_fault():
    result = run(CASES / "dirty_summary.txt")
    assert result.returncode == 1
    for fault in ("12 router violations", "3 unrouted nets", "2 supply pins off their nets",
                  "1 supply nets not joined", "17 unconstrained endpoints", "setup missed at ss",
                  "hold missed at ff"):
        assert fault in result.stdout, fault


def test_pending_rows_excuse_only_their_items():
    result = run(CASES / "dirty_summary.txt", "--pending", CASES / "pending_setup.txt")
    assert result.returncode == 1
    assert "LISTED 12 router violations" in result.stdout
    assert "LISTED setup missed at ss" in result.stdout
    assert "FAIL hold missed at ff" in result.stdout
    assert "FAIL 3 unrouted nets" in result.stdout


def test_missing_counts_fail(tmp_path):
    summary = tmp_path / "summary.txt"
    summary.write_text("ss: setup WNS 1.0 ps, TNS 0.0 ps; hold WNS 1.0 ps, TNS 0.0 ps\n")
    result = run(summary)
    assert result.returncode == 1
    assert "no router violation count" in result.stdout
    assert "no unconstrained endpoint count" in result.stdout


def test_unread_count_fails(tmp_path):
    summary = tmp_path / "summary.txt"
    text = (CASES / "clean_summary.txt").read_text().replace("unconstrained endpoints 0", "unconstrained endpoints unread")
    summary.write_text(text)
    result = run(summary)
    assert result.returncode == 1
    assert "unread" in result.stdout

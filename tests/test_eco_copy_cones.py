"""Tests of the endpoint cone copier"""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_copy_cones.py"
CASES = ROOT / "tests" / "cases" / "eco_cones"


def run(endpoints, tmp_path, *extra):
    out = tmp_path / "patch.json"
    command = [sys.executable, str(SCRIPT), "--start", str(CASES / "start.v"), "--new", str(CASES / "new_or.v"),
               "--liberty", str(CASES / "cells.lib"), "--top", "eco_top", "--endpoints", str(CASES / endpoints),
               "--out", str(out), *extra]
    return subprocess.run(command, capture_output=True, text=True), out


def test_named_endpoint_gets_its_cone(tmp_path):
    result, out = run("endpoints_q_y.txt", tmp_path)
    assert result.returncode == 0, result.stdout
    patch = json.loads(out.read_text())
    assert patch["changed_endpoints"] == [{"instance": "u_core/q_y$_DFF_P_", "pin": "D"}]
    masters = sorted(cell["master"] for cell in patch["cells"])
    assert "OR2" in masters
    assert patch["connections"][0]["instance"] == "u_core/q_y$_DFF_P_"
    assert patch["figures"]["reused_nets"] == 0


def test_reuse_takes_start_nets(tmp_path):
    result, out = run("endpoints_q_y.txt", tmp_path, "--reuse", "--patterns", "256")
    assert result.returncode == 0, result.stdout
    patch = json.loads(out.read_text())
    assert [cell["master"] for cell in patch["cells"]] == ["OR2"]
    assert {patch["cells"][0]["pins"]["A"]["existing"], patch["cells"][0]["pins"]["B"]["existing"]} == {"qa", "qb"}


def test_unmatched_pattern_fails(tmp_path):
    result, out = run("endpoints_missing.txt", tmp_path)
    assert result.returncode == 1
    assert "patterns that match no endpoint" in result.stdout
    assert not out.exists()

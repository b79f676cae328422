# Threshold mix check

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "cell_summary.py"
CASES = ROOT / "tests" / "cases" / "cells"


def run(name):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / name)], capture_output=True, text=True)


def test_one_in_five_passes():
    result = run("mixed.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS, SLVT is 20.0% of the cells" in result.stdout


def test_two_in_five_fails():
    result = run("slvt_heavy.v")
    assert result.returncode == 1
    assert "FAIL, SLVT is 40.0% of the cells, over 25%" in result.stderr


def test_unknown_cell_fails(tmp_path):
    netlist = tmp_path / "unknown.v"
    netlist.write_text((CASES / "mixed.v").read_text().replace("NAND2xp5_ASAP7_75t_R", "NAND9x9_ASAP7_75t_R"))
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "no Liberty area" in result.stderr

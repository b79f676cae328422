# Memory derates derived from the kit's flip-flop

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "memory_derates.py"
SDC_FILES = ["constraints/func.sdc", "constraints/shift.sdc", "constraints/capture.sdc", "constraints/g1500/func.sdc"]


def run(*sdc):
    result = subprocess.run([sys.executable, str(SCRIPT), "--sdc", *sdc], capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def test_every_mode_carries_the_derived_derates():
    result = run(*SDC_FILES)
    assert result.returncode == 0
    assert "memory_derates: PASS, 4 SDC files" in result.stdout
    assert "memory_derates: late_cell_delay 1.56" in result.stdout
    assert "memory_derates: late_cell_check 1.58" in result.stdout


def test_ten_percent_on_delays_fails():
    result = run("tests/cases/derates/ten_percent.sdc")
    assert result.returncode == 1
    assert "late_cell_delay is 1.10, derived 1.56" in result.stdout
    assert "no late_cell_check line" in result.stdout
    assert "no early_cell_check_slow line" in result.stdout

# Stage log check

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "check_logs.py"

CLEAN = """read constraints/func.sdc
[WARNING STA-1140] a library named fakeram7_128x64 was read before.
"""

BAD = CLEAN + """[WARNING STA-0366] port 'no_such_port' not found.
[WARNING STA-0473] set_false_path does nothing: one of its lists is empty.
"""


def run(tmp_path, text):
    log = tmp_path / "stage.log"
    log.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(log)], capture_output=True, text=True)


def test_clean_log_passes(tmp_path):
    result = run(tmp_path, CLEAN)
    assert result.returncode == 0, result.stdout + result.stderr


def test_unmatched_constraint_fails(tmp_path):
    result = run(tmp_path, BAD)
    assert result.returncode == 1
    assert "2 constraints match nothing" in result.stderr


def test_missing_log_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.log")], capture_output=True, text=True)
    assert result.returncode == 1

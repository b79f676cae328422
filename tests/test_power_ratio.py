# Virus against workload cell power

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_ratio.py"
CASES = ROOT / "tests" / "cases" / "power"


def run(virus, workload, *extra):
    command = [sys.executable, str(SCRIPT), "--virus", str(CASES / virus), "--workload", str(CASES / workload),
               "--config", str(CASES / "macros.toml"), *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    return result


def test_virus_well_above_workload_passes():
    result = run("virus", "workload")
    assert result.returncode == 0
    assert "virus: standard cells 23.643 mW" in result.stdout
    assert "workload: standard cells 14.960 mW" in result.stdout
    assert "3 fakeregfile_128x64 at 2.5 mW" in result.stdout
    assert "TT, standard cells 23.643 mW against 14.960 mW, ratio 1.580 (at least 1.3): PASS" in result.stdout


def test_busy_workload_fails():
    result = run("virus", "busy_workload")
    assert result.returncode == 1
    assert "workload: standard cells 18.576 mW" in result.stdout
    assert "ratio 1.273 (at least 1.3): FAIL" in result.stdout


def test_swapped_runs_fail():
    result = run("workload", "virus")
    assert result.returncode == 1
    assert "comes from the run test=workload, not test=virus" in result.stdout


def test_instance_list_short_of_report_fails():
    result = run("virus", "short_list")
    assert result.returncode == 1
    assert "the instances and the analysis power of the memories give" in result.stdout


def test_failed_power_check_fails(tmp_path):
    workload = tmp_path / "workload"
    (workload / "power").mkdir(parents=True)
    (workload / "power" / "instances.tsv").write_text((CASES / "workload/power/instances.tsv").read_text())
    report = json.loads((CASES / "workload" / "report.json").read_text())
    report["checks"]["power"]["status"] = "fail"
    (workload / "report.json").write_text(json.dumps(report))
    command = [sys.executable, str(SCRIPT), "--virus", str(CASES / "virus"), "--workload", str(workload),
               "--config", str(CASES / "macros.toml")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "the power check is 'fail'" in result.stdout


def test_missing_run_fails(tmp_path):
    result = run("virus", str(tmp_path / "absent"))
    assert result.returncode == 1
    assert "report.json is missing" in result.stdout


def test_runs_of_different_layouts_fail(tmp_path):
    workload = tmp_path / "workload"
    (workload / "power").mkdir(parents=True)
    (workload / "power" / "instances.tsv").write_text((CASES / "workload/power/instances.tsv").read_text())
    report = json.loads((CASES / "workload" / "report.json").read_text())
    report["inputs"]["build/flow/final.def"] = "f" * 64
    (workload / "report.json").write_text(json.dumps(report))
    command = [sys.executable, str(SCRIPT), "--virus", str(CASES / "virus"), "--workload", str(workload),
               "--config", str(CASES / "macros.toml")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 1
    assert "the runs are of different layouts" in result.stdout


def test_figure_only_reports_a_low_ratio_without_failing():
    result = run("virus", "busy_workload", "--figure-only", "--corner", "FF")
    assert result.returncode == 0
    assert "FF, standard cells" in result.stdout
    assert "ratio 1.273 (figure only, not judged)" in result.stdout


def test_figure_only_still_fails_on_swapped_runs():
    result = run("workload", "virus", "--figure-only")
    assert result.returncode == 1

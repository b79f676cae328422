# Static IR map per rail

import csv
import json
import re
import shutil
import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "ir_map.py"
CASES = ROOT / "tests" / "cases" / "ir"

SOLVER_REPORT = """########## IR report #################
Net              : VDD
Supply voltage   : 7.00e-01 V
######################################
"""


POWER_CHECK = {"checks": {"power": {"status": "pass", "items": [
    {"name": "total", "status": "pass", "text": "105.6 mW on the run test=virus, mode func, corner TT"}]}}}


def make_run(tmp_path, case, report=SOLVER_REPORT):
    ir_folder = tmp_path / "run" / "ir"
    ir_folder.mkdir(parents=True)
    (tmp_path / "run" / "report.json").write_text(json.dumps(POWER_CHECK))
    for rail in ("VDD", "VSS"):
        shutil.copy(CASES / case / f"{rail}.voltage.csv", ir_folder)
    if report is not None:
        (ir_folder / "VDD.log").write_text(report)
    return tmp_path / "run"


def run(run_folder, out, *extra):
    result = subprocess.run([sys.executable, str(SCRIPT), str(run_folder), "--out", str(out), *extra],
                            capture_output=True, text=True)
    print(result.stdout)
    return result


def png_size(path):
    data = path.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    return struct.unpack(">II", data[16:24])


def test_margin_passes_and_draws_both_rails(tmp_path):
    result = run(make_run(tmp_path, "pass"), tmp_path / "maps")
    assert result.returncode == 0
    assert "supply 0.700 V" in result.stdout
    assert "activity of the run test=virus" in result.stdout
    assert "VSS: worst at 1x 14.000 mV (2.000 %)" in result.stdout
    assert "VSS: worst at 1.25x 17.500 mV (2.500 %" in result.stdout
    assert "(42.000, 34.560) u_core/cell_49: pass" in result.stdout
    assert result.stdout.count("hot spot") == 10
    for rail in ("VDD", "VSS"):
        width, height = png_size(tmp_path / "maps" / f"{rail}_ir_1.25x.png")
        assert width > 400 and height > 300
    assert result.stdout.rstrip().endswith("ir_map: PASS")


def test_drop_over_limit_only_after_scaling_fails(tmp_path):
    result = run(make_run(tmp_path, "hot"), tmp_path / "maps")
    assert result.returncode == 1
    assert "VSS: worst at 1x 17.500 mV (2.500 %)" in result.stdout
    assert "VSS: worst at 1.25x 21.875 mV (3.125 %" in result.stdout
    assert "u_core/cell_49: FAIL" in result.stdout
    assert re.search(r"^VDD: worst at 1.25x 15.000 mV .*: pass$", result.stdout, re.MULTILINE)
    assert result.stdout.rstrip().endswith("ir_map: FAIL")


def test_same_drop_passes_at_unit_scale(tmp_path):
    result = run(make_run(tmp_path, "hot"), tmp_path / "maps", "--scale", "1")
    assert result.returncode == 0
    assert "VSS: worst at 1x 17.500 mV (2.500 %, at most 3 %" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run(make_run(tmp_path, "garbled"), tmp_path / "maps")
    assert result.returncode == 1
    assert "VSS.voltage.csv:41: cannot parse" in result.stdout


def test_missing_supply_report_fails(tmp_path):
    result = run(make_run(tmp_path, "pass", report=None), tmp_path / "maps")
    assert result.returncode == 1
    assert "supply voltage is unknown" in result.stdout


def test_missing_rail_fails(tmp_path):
    run_folder = make_run(tmp_path, "pass")
    (run_folder / "ir" / "VSS.voltage.csv").unlink()
    result = run(run_folder, tmp_path / "maps")
    assert result.returncode == 1
    assert "VSS.voltage.csv is missing" in result.stdout


def test_missing_run_report_fails(tmp_path):
    run_folder = make_run(tmp_path, "pass")
    (run_folder / "report.json").unlink()
    result = run(run_folder, tmp_path / "maps")
    assert result.returncode == 1
    assert "run behind the drop is unknown" in result.stdout


def test_named_run_stands_in_for_report(tmp_path):
    run_folder = make_run(tmp_path, "pass")
    (run_folder / "report.json").unlink()
    result = run(run_folder, tmp_path / "maps", "--run-name", "test=workload")
    assert result.returncode == 0
    assert "activity of the run test=workload" in result.stdout


def read_table(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream))


def test_tables_hold_every_node_scaled(tmp_path):
    run_folder = make_run(tmp_path, "pass")
    result = run(run_folder, tmp_path / "handoff", "--tables")
    assert result.returncode == 0
    assert "stand for 1.25 x 105.600 = 132.000 mW" in result.stdout

    source = read_table(CASES / "pass" / "VSS.voltage.csv")
    table = read_table(tmp_path / "handoff" / "VSS_drop_1.25x.csv")
    assert list(table[0]) == ["x_um", "y_um", "layer", "drop_mv", "drop_pct", "instance"]
    assert len(table) == len(source)
    assert table[0]["instance"] == "u_core/cell_49"
    assert (table[0]["x_um"], table[0]["y_um"], table[0]["layer"]) == ("42.000", "34.560", "M1")
    assert float(table[0]["drop_mv"]) == 17.5
    assert float(table[0]["drop_pct"]) == 2.5
    drops = [float(row["drop_mv"]) for row in table]
    assert drops == sorted(drops, reverse=True)
    by_name = {row["instance"]: float(row["drop_mv"]) for row in table}
    for row in source:
        assert abs(by_name[row["Instance"]] - 1.25 * 1e3 * float(row["Voltage"])) < 1e-3

    note = (tmp_path / "handoff" / "scaling.txt").read_text()
    assert "at 105.600 mW (TT, the run test=virus)" in note
    assert "times 1.25, which stands for 132.000 mW" in note
    assert "VSS: worst at 1.25x 17.500 mV" in note


def test_tables_fail_without_the_run_power(tmp_path):
    run_folder = make_run(tmp_path, "pass")
    items = [{"name": "total", "status": "pass", "text": "not run"}]
    report = {"checks": {"power": {"status": "pass", "items": items}}}
    (run_folder / "report.json").write_text(json.dumps(report))
    result = run(run_folder, tmp_path / "handoff", "--run-name", "test=virus", "--tables")
    assert result.returncode == 1
    assert "the power check gives no total power" in result.stdout
    assert not (tmp_path / "handoff" / "scaling.txt").exists()

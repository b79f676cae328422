# IR drop by counter lane row

import csv
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "hotspots.py"
CASES = ROOT / "tests" / "cases" / "hotspots"
LAYOUT = ["--def", str(CASES / "lanes.def"), "--lef", str(CASES / "macros.lef")]


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)
    print(result.stdout)
    return result


def lane_line(stdout, lane):
    return next(line for line in stdout.splitlines() if line.startswith(f"hotspots: lane {lane}: row"))


def test_lane_rows_give_drop_and_clock_buffers(tmp_path):
    result = run(CASES / "pass", *LAYOUT, "--csv", tmp_path / "lanes.csv", "--rst", tmp_path / "lanes.rst",
                 "--label", "case pass")
    assert result.returncode == 0
    assert "lanes.def is the layout that" in result.stdout
    assert "2 counter lanes, slice pitch 10.368 um" in result.stdout

    # The clock buffer ranks ahead of the filler beside it at the same drop
    first = lane_line(result.stdout, 0)
    assert "row x 9.992 to 20.360, y 35.760 to 91.680 (579.8 um2)" in first
    assert "3 cells, 2 clock buffers (0.34 per 100 um2), 0 of the lane's 2 registers" in first
    assert "VDD worst 10.000 mV (1.429 %) at (15.000, 60.000) clkbuf_leaf_1_clk: pass" in first
    second = lane_line(result.stdout, 1)
    assert "5 cells, 1 clock buffers (0.17 per 100 um2), 1 of the lane's 1 registers" in second
    assert "most registers from g_lane[0] 1, g_lane[1] 1, g_meter[0] 1" in second
    assert "VSS worst 12.500 mV (1.786 %) at (25.500, 40.270) macro_clock7: pass" in second
    assert ("lane 0: its registers from x 6.0 to 23.1 (5% to 95%); VDD worst 4.375 mV (0.625 %) at (5.000, 50.000) "
            "g_lane[0].u_counter_lane.a_data[0][1]$_DFF_P_") in result.stdout
    assert result.stdout.rstrip().endswith("hotspots: PASS")

    rows = list(csv.DictReader(open(tmp_path / "lanes.csv")))
    assert [row["lane"] for row in rows] == ["0", "1"]
    assert rows[1]["VSS_drop_mv"] == "12.5000" and rows[1]["VSS_instance"] == "macro_clock7"
    assert rows[0]["clock_buffers"] == "2" and rows[0]["clock_buffers_per_100um2"] == "0.345"
    table = (tmp_path / "lanes.rst").read_text()
    assert table.startswith(".. Rows written by scripts/hotspots.py from case pass")
    assert table.count(".. list-table::") == 2
    assert "     - 12.50 (1.79)\n     - ``macro_clock7``" in table


def test_lane_row_over_the_limit_fails(tmp_path):
    result = run(CASES / "hot", *LAYOUT)
    assert result.returncode == 1
    assert "VSS worst 22.000 mV (3.143 %) at (25.500, 40.270) macro_clock7: FAIL" in lane_line(result.stdout, 1)
    assert result.stdout.rstrip().endswith("hotspots: FAIL, a lane row is over the limit")


def test_same_drop_passes_unscaled():
    result = run(CASES / "hot", *LAYOUT, "--scale", "1")
    assert result.returncode == 0
    assert "VSS worst 17.600 mV (2.514 %)" in lane_line(result.stdout, 1)


def test_probes_at_an_instance_and_a_place():
    result = run(CASES / "pass", "--at", "g_lane[0].u_counter_lane.g_bank[0].u_ram.u_ram", "--near", "15,60",
                 "--radius", "2")
    assert result.returncode == 0
    assert ("VDD g_lane[0].u_counter_lane.g_bank[0].u_ram.u_ram: worst 12.500 mV (1.786 %) at (14.000, 18.000)"
            in result.stdout)
    assert ("VSS within 2 um of (15, 60): worst 5.000 mV (0.714 %) at (15.000, 60.270) clkbuf_leaf_1_clk"
            in result.stdout)


def test_unknown_instance_fails():
    result = run(CASES / "pass", "--at", "g_lane[7]*")
    assert result.returncode == 1
    assert "g_lane[7]*: no VDD node" in result.stdout


def test_garbled_def_fails():
    result = run(CASES / "pass", "--def", CASES / "garbled.def", "--lef", CASES / "macros.lef", "--def-unchecked")
    assert result.returncode == 1
    assert "garbled.def:21: cannot parse" in result.stdout


def test_lane_with_one_memory_fails(tmp_path):
    lines = (CASES / "lanes.def").read_text().splitlines(keepends=True)
    (tmp_path / "lanes.def").write_text("".join(line for line in lines if "g_lane\\[1\\].u_counter_lane.g_bank\\[1\\]"
                                                not in line))
    result = run(CASES / "pass", "--def", tmp_path / "lanes.def", "--lef", CASES / "macros.lef", "--def-unchecked")
    assert result.returncode == 1
    assert "counter lane 1 has 1 memories in the DEF, not 2" in result.stdout


def test_def_of_another_layout_fails(tmp_path):
    (tmp_path / "lanes.def").write_text((CASES / "lanes.def").read_text().replace("DESIGN hogfish_cmr ;",
                                                                                 "DESIGN hogfish_cmr ;\n# moved"))
    result = run(CASES / "pass", "--def", tmp_path / "lanes.def", "--lef", CASES / "macros.lef")
    assert result.returncode == 1
    assert "is not the layout that" in result.stdout
    assert "lane 0: row" not in result.stdout


def test_solve_without_a_report_needs_the_def_taken_as_given(tmp_path):
    shutil.copytree(CASES / "pass", tmp_path / "solve")
    result = run(tmp_path / "solve", *LAYOUT)
    assert result.returncode == 1
    assert "can't be checked against the solved layout" in result.stdout
    result = run(tmp_path / "solve", *LAYOUT, "--def-unchecked")
    assert result.returncode == 0
    assert "taken as the solved layout without a check" in result.stdout


def test_missing_rail_and_missing_supply_fail(tmp_path):
    shutil.copytree(CASES / "pass", tmp_path / "run")
    (tmp_path / "run" / "VSS.voltage.csv").unlink()
    result = run(tmp_path / "run", *LAYOUT)
    assert result.returncode == 1
    assert "VSS.voltage.csv is missing" in result.stdout
    (tmp_path / "run" / "VDD.log").unlink()
    result = run(tmp_path / "run", *LAYOUT, "--rails", "VDD")
    assert result.returncode == 1
    assert "supply voltage is unknown" in result.stdout


def test_nothing_asked_fails():
    result = run(CASES / "pass")
    assert result.returncode == 1
    assert "nothing to report" in result.stdout

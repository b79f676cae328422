# Activity of a bench run over its traffic window, with a stand-in simulation

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "virus_activity.py"
CASES = ROOT / "tests" / "cases" / "activity"


def run(tmp_path, *extra, mode="pass", signoff=CASES / "signoff", netlist=CASES / "netlist.v"):
    environment = dict(os.environ, ACTIVITY_SIMULATION=str(CASES / "standin_simulation.py"), STANDIN=mode)
    command = [sys.executable, str(SCRIPT), "--netlist", str(netlist), "--signoff", str(signoff),
               "--window-power", str(CASES / "power_window"), "--work", str(tmp_path / "work"),
               "--out", str(tmp_path / "out"), *extra]
    result = subprocess.run(command, capture_output=True, text=True, env=environment, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def saif_nets(path):
    nets = {}
    for name, zero, one, unknown, toggles in re.findall(
            r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\) \(IG 0\)\)", path.read_text()):
        nets[name] = tuple(int(value) for value in (zero, one, unknown, toggles))
    return nets


def test_window_is_cut_and_counted(tmp_path):
    result = run(tmp_path, "--repeat")
    assert result.returncode == 0
    assert "window 2.127 to 9.217 ns (FIGURE traffic_start_ns to FIGURE traffic_end_ns)" in result.stdout
    assert "10 rising edges of clk (mean period 0.7090 ns)" in result.stdout
    assert "byte for byte" in result.stdout
    assert result.stdout.rstrip().endswith("virus_activity: PASS")

    # Values at the window's start, the changes inside it, and its end
    vcd = (tmp_path / "out" / "virus_window.vcd").read_text()
    body = vcd.split("$enddefinitions $end\n")[1]
    assert body.startswith("#2127000\n$dumpvars\n0!\n0\"\nb0000 #\n1$\n$end\n#2481500\n1!\n")
    assert body.endswith("#9217000\n0!\n#9217000\n")
    assert "#6000000" not in body
    assert "#4000000\nb0101 #\n" in body and "#8000000\nbxxx1 #\n" in body
    assert "$comment test=virus from 2.127 to 9.217 ns" in vcd

    # A step that ends where it began is no toggle, and unknown time is counted apart
    nets = saif_nets(tmp_path / "out" / "virus_window.saif")
    assert "(DURATION 7090000)" in (tmp_path / "out" / "virus_window.saif").read_text()
    assert nets["clk"] == (3545000, 3545000, 0, 20)
    assert nets["d"] == (5090000, 2000000, 0, 2)
    assert nets["bus\\[3\\]"] == (5873000, 0, 1217000, 0)
    assert nets["bus\\[2\\]"] == (1873000, 4000000, 1217000, 1)
    assert nets["bus\\[0\\]"] == (1873000, 5217000, 0, 1)
    assert nets["u_a\\/b_1"] == (0, 7090000, 0, 0)

    note = (tmp_path / "out" / "virus_window.txt").read_text()
    assert "Window: 2.127 to 9.217 ns (FIGURE traffic_start_ns to FIGURE traffic_end_ns" in note
    assert "7.1 ns or 10.0 periods" in note
    assert "10.000 mW, of which 6.000 mW in the memories and 4.000 mW in the standard cells" in note
    assert "averages the whole run, 12.0 ns, and not this window" in note
    assert "11.000 mW over the same window" in note
    assert "Layout: tests/cases/activity/netlist.def, the layout that the sign-off run read." in note
    assert "3 bits unknown for part of the window" in note


def test_failing_run_fails(tmp_path):
    result = run(tmp_path, mode="bench_fail")
    assert result.returncode == 1
    assert "the simulation exited with 1" in result.stdout
    assert not (tmp_path / "out" / "virus_window.vcd").exists()


def test_missing_window_figure_fails(tmp_path):
    result = run(tmp_path, mode="no_figure")
    assert result.returncode == 1
    assert "the run printed no FIGURE traffic_start_ns, which power.from_ns names" in result.stdout


def test_second_build_that_differs_fails(tmp_path):
    result = run(tmp_path, "--repeat", mode="drift")
    assert result.returncode == 1
    assert "the second build gave another VCD" in result.stdout


def test_clock_off_its_period_fails(tmp_path):
    result = run(tmp_path, mode="slow_clock")
    assert result.returncode == 1
    assert "clk runs at 0.7878 ns in the window, not 0.709 ns" in result.stdout


def test_power_table_that_disagrees_fails(tmp_path):
    shutil.copytree(CASES / "signoff", tmp_path / "signoff")
    table = tmp_path / "signoff" / "power" / "instances.tsv"
    table.write_text(table.read_text().replace("0.003\n", "0.005\n"))
    result = run(tmp_path, signoff=tmp_path / "signoff")
    assert result.returncode == 1
    assert "sum to 6.000 mW, not the report's 4.000 mW" in result.stdout


def test_missing_signoff_power_fails(tmp_path):
    result = run(tmp_path, signoff=tmp_path / "nowhere")
    assert result.returncode == 1
    assert "so the sign-off power is unknown" in result.stdout


def test_netlist_of_another_layout_fails(tmp_path):
    shutil.copy(CASES / "netlist.v", tmp_path / "netlist.v")
    (tmp_path / "netlist.def").write_text((CASES / "netlist.def").read_text().replace("( 3000 1080 )", "( 3054 1080 )"))
    result = run(tmp_path, netlist=tmp_path / "netlist.v")
    assert result.returncode == 1
    assert "the layout beside the netlist, is not the one that" in result.stdout
    result = run(tmp_path, "--def-unchecked", netlist=tmp_path / "netlist.v")
    assert result.returncode == 0
    assert "taken as the signed-off layout without a check" in (tmp_path / "out" / "virus_window.txt").read_text()

"""Tests of the routed netlist patcher"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_netlist.py"
CASES = ROOT / "tests" / "cases" / "eco_netlist"


def run(patch, out):
    return subprocess.run([sys.executable, str(SCRIPT), "--start", str(CASES / "start.v"), "--patch",
                           str(CASES / patch), "--out", str(out)], capture_output=True, text=True)


def test_patch_is_written(tmp_path):
    out = tmp_path / "patched.v"
    result = run("patch.json", out)
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    assert ".D(eco1_net_1)" in text
    assert "OR2x2_ASAP7_75t_R eco1_1 (.A(a[0]), .B(eco1_net_2), .Y(eco1_net_1));" in text
    assert "DFFHQNx1_ASAP7_75t_R \\u_core.extra_q$_DFF_P_  (.CLK(clk), .D(a[1]), .QN(eco1_net_2));" in text
    assert " wire eco1_net_1;" in text and " wire eco1_net_2;" in text
    assert text.index(" wire eco1_net_1;") < text.index("AND2x2_ASAP7_75t_R g1")
    assert "1 cells and 1 registers added, 1 pins moved" in result.stdout


def test_missing_instance_fails(tmp_path):
    result = run("patch_bad_instance.json", tmp_path / "patched.v")
    assert result.returncode == 1
    assert "no instance u_core.missing_q$_DFF_P_" in result.stdout
    assert not (tmp_path / "patched.v").exists()


def test_gated_new_register_fails(tmp_path):
    result = run("patch_gated_register.json", tmp_path / "patched.v")
    assert result.returncode == 1
    assert "not from clk" in result.stdout

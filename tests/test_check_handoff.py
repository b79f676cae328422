# Hand-off view checks

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_handoff.py"
CASES = ROOT / "tests" / "cases" / "handoff"


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def failed(result):
    return re.findall(r"^check_handoff: FAIL (.*?):", result.stdout, re.M)


def slack(lib, corner="ss", *extra):
    return run("slack", "--mode", "func", CASES / lib, CASES / f"func_{corner}_paths.json",
               CASES / f"func_{corner}_view.sdc", CASES / f"func_{corner}_period.txt",
               "--ports", "pkt_hit_index[0]", "color_value[0]", *extra)


# Abstract against the DEF

def test_abstract_matches_def():
    result = run("lef", CASES / "block.lef", CASES / "block.def")
    assert result.returncode == 0
    assert not failed(result)
    assert "signal pins: edges east 1, south 1, west 2; shapes M4 3, M5 1" in result.stdout
    assert "VDD: M8 2, M9 2 shapes" in result.stdout
    assert "check_handoff: PASS lef: 15 passed" in result.stdout


def test_pin_on_another_edge_fails():
    result = run("lef", CASES / "moved_pin.lef", CASES / "block.def")
    assert result.returncode == 1
    assert failed(result) == ["moved_pin.lef signal pins", "moved_pin.lef M4 obstruction"]
    assert "pkt_valid is on edge east for west" in result.stdout


def test_obstruction_over_pins_fails():
    result = run("lef", CASES / "covered_pins.lef", CASES / "block.def")
    assert result.returncode == 1
    assert failed(result) == ["covered_pins.lef M4 obstruction", "covered_pins.lef M5 obstruction"]
    assert "3 pins, 3 pins covered" in result.stdout


def test_supplies_without_m8_fail():
    result = run("lef", CASES / "m9_only.lef", CASES / "block.def")
    assert result.returncode == 1
    assert failed(result) == ["m9_only.lef VDD", "m9_only.lef VSS"]
    assert "2 DEF stripes missing" in result.stdout


def test_size_and_open_layer_fail(tmp_path):
    text = (CASES / "block.lef").read_text()
    text = text.replace("SIZE 20.0000 BY 10.0000", "SIZE 20.0000 BY 10.4000")
    text = text.replace("    LAYER M6 ;\n        RECT 0.0000 0.0000 20.0000 10.0000 ;\n",
                        "    LAYER M6 ;\n        RECT 0.0000 0.0000 20.0000 9.0000 ;\n")
    lef = tmp_path / "block.lef"
    lef.write_text(text)
    result = run("lef", lef, CASES / "block.def")
    assert result.returncode == 1
    assert failed(result) == ["block.lef size", "block.lef M6 obstruction"]
    assert "20.0000 um2 open" in result.stdout


def test_cut_short_abstract_cannot_pass(tmp_path):
    lef = tmp_path / "block.lef"
    lef.write_text((CASES / "block.lef").read_text()[:600])
    result = run("lef", lef, CASES / "block.def")
    assert result.returncode == 1
    assert "cut short or malformed" in result.stdout


# Liberty pins against the netlist

def test_view_pins_match_netlist():
    result = run("liberty", CASES / "block.v", CASES / "func_ss.lib", CASES / "func_ff.lib")
    assert result.returncode == 0
    assert not failed(result)
    assert result.stdout.count("directions and widths: 6 bits compared") == 2


def test_missing_port_fails():
    result = run("liberty", CASES / "block.v", CASES / "missing_port.lib")
    assert result.returncode == 1
    assert failed(result) == ["missing_port.lib port names"]
    assert "missing pkt_valid" in result.stdout


def test_narrow_bus_fails():
    result = run("liberty", CASES / "block.v", CASES / "narrow_bus.lib")
    assert result.returncode == 1
    assert failed(result) == ["narrow_bus.lib directions and widths"]
    assert "pkt_hit_index is 1 bits wide for 2" in result.stdout


def test_unclosed_liberty_cannot_pass(tmp_path):
    lib = tmp_path / "func_ss.lib"
    lib.write_text((CASES / "func_ss.lib").read_text().rstrip()[:-1])
    result = run("liberty", CASES / "block.v", lib)
    assert result.returncode == 1
    assert "is not closed" in result.stdout


# Port path slack from the view against the block

def test_view_slack_matches_block():
    result = slack("func_ss.lib")
    assert result.returncode == 0
    assert not failed(result)
    assert "paths: 5 setup and 5 hold paths compared" in result.stdout
    assert re.search(r"setup pkt_hit_index\[0\]: view 55\.2 ps, block 55\.2 ps", result.stdout)
    assert re.search(r"setup color_value\[0\]: view 169\.1 ps, block 169\.4 ps, difference -0\.3 ps", result.stdout)
    assert "period clk: view 686.3 ps, block 686.3 ps" in result.stdout


def test_tolerance_binds():
    result = slack("func_ss.lib", "ss", "--tolerance", "0.2", "--pessimism", "0.2")
    assert result.returncode == 1
    assert "func_ss.lib setup color_value[0]" in failed(result)


def test_pessimism_bound_binds():
    # color_value[0] reads 0.3 ps slower in the view than in the block
    result = slack("func_ss.lib", "ss", "--tolerance", "5", "--pessimism", "0.2")
    assert result.returncode == 1
    assert "func_ss.lib setup color_value[0]" in failed(result)
    result = slack("func_ss.lib", "ss", "--tolerance", "0.0", "--pessimism", "5")
    assert "func_ss.lib setup color_value[0]" not in failed(result)


def test_view_of_another_corner_fails():
    result = slack("func_ff.lib")
    assert result.returncode == 1
    assert "func_ff.lib setup pkt_hit_index[0]" in failed(result)
    assert "func_ff.lib setup color_value[0]" in failed(result)
    assert "func_ff.lib period clk" in failed(result)


def test_view_from_two_corners_fails_on_period():
    result = slack("func_ff_two_corners.lib", "ff")
    assert result.returncode == 1
    assert failed(result) == ["func_ff_two_corners.lib period clk"]
    assert "view 686.3 ps, block 490.6 ps" in result.stdout


def test_port_without_path_fails():
    result = run("slack", "--mode", "func", CASES / "func_ss.lib", CASES / "func_ss_paths.json",
                 CASES / "func_ss_view.sdc", CASES / "func_ss_period.txt", "--ports", "cfg_in_data[0]")
    assert result.returncode == 1
    assert failed(result) == ["func_ss.lib cfg_in_data[0] reported"]


def test_unknown_path_cannot_pass(tmp_path):
    paths = tmp_path / "paths.json"
    text = (CASES / "func_ss_paths.json").read_text()
    paths.write_text(text.replace('"type": "output_delay"', '"type": "path_delay"', 1))
    result = run("slack", "--mode", "func", CASES / "func_ss.lib", paths, CASES / "func_ss_view.sdc",
                 CASES / "func_ss_period.txt")
    assert result.returncode == 1
    assert "is not compared" in result.stdout


def test_missing_report_cannot_pass(tmp_path):
    result = run("slack", "--mode", "func", CASES / "func_ss.lib", CASES / "func_ss_paths.json",
                 CASES / "func_ss_view.sdc", tmp_path / "period.txt")
    assert result.returncode == 1
    assert "No such file" in result.stdout

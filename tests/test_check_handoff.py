# Hand-off view checks

import json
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


# One release's views against another's

def compare(new, *extra, base="func_ss.lib"):
    return run("compare", CASES / base, new if isinstance(new, Path) else CASES / new, *extra)


def edit_paths(text, side, port, drop=False, **changes):
    """The path reports with one path left out or its figures moved by the given seconds."""
    decoder = json.JSONDecoder()
    documents = []
    position = 0
    while text[position:].strip():
        document, end = decoder.raw_decode(text, text.index("{", position))
        position = end
        kept = []
        for check in document["checks"]:
            found = check["endpoint"] if check["type"] == "output_delay" else check["startpoint"]
            if check["path_type"] == side and found == port:
                if drop:
                    continue
                for key, change in changes.items():
                    check[key] += change
            kept.append(check)
        documents.append(json.dumps({**document, "checks": kept}, indent=2))
    return "\n".join(documents) + "\n"


def new_reports(tmp_path, paths_text):
    reports = tmp_path / "reports"
    reports.mkdir()
    (reports / "func_ss_paths.json").write_text(paths_text)
    (reports / "func_ss_view.sdc").write_text((CASES / "func_ss_view.sdc").read_text())
    return reports


def test_rerouted_view_matches():
    result = compare("func_ss_rerouted.lib")
    assert result.returncode == 0
    assert not failed(result)
    assert "arcs: 14 arcs in both" in result.stdout
    assert re.search(r"arc values: 1142 table points, 0 tables read at the base's indices; largest change 0\.44 ps "
                     r"\(bound 1 ps\) at color_value\[1\] rising_edge from clk when 1'b1 cell_rise", result.stdout)
    assert "pin capacitance: largest change 0.0017 fF (bound 0.1 fF) at pkt_valid capacitance" in result.stdout
    assert "check_handoff: PASS compare: 6 passed" in result.stdout


def test_changed_arc_value_fails():
    result = compare("func_ss_slower_arc.lib")
    assert result.returncode == 1
    assert failed(result) == ["func_ss_slower_arc.lib arc values"]
    assert re.search(r"largest change 2\.40 ps \(bound 1 ps\) at color_value\[0\] rising_edge from clk cell_fall "
                     r"at input_net_transition 40 ps, total_output_net_capacitance 5\.76 fF, 361\.22 to 363\.62 ps",
                     result.stdout)


def test_missing_arc_fails():
    result = compare("func_ss_missing_arc.lib")
    assert result.returncode == 1
    assert failed(result) == ["func_ss_missing_arc.lib arcs"]
    assert "missing pkt_hit_index[0] hold_rising from clk" in result.stdout


def test_bounds_bind():
    result = compare("func_ss_rerouted.lib", "--bound-ps", "0.4", "--bound-ff", "0.001")
    assert result.returncode == 1
    assert failed(result) == ["func_ss_rerouted.lib pin capacitance", "func_ss_rerouted.lib arc values"]


def test_missing_pin_fails():
    result = compare("missing_port.lib")
    assert result.returncode == 1
    assert failed(result) == ["missing_port.lib pins"]
    assert "5 in the new view, 6 in the base; missing pkt_valid" in result.stdout


def test_view_of_another_corner_differs():
    result = compare("func_ff.lib")
    assert result.returncode == 1
    assert failed(result) == ["func_ff.lib library", "func_ff.lib pin capacitance", "func_ff.lib arc values"]
    assert "library hogfish_cmr_func_ff, cell hogfish_cmr; base library hogfish_cmr_func_ss" in result.stdout


def test_own_pin_attribute_compared(tmp_path):
    define = "  define (same_signal, pin, string);\n"
    text = (CASES / "func_ss.lib").read_text().replace(define, define + "  define (through_ports, pin, string);\n")
    text = text.replace("      direction : input;\n      capacitance : 0.8714;",
                        '      direction : input;\n      through_ports : "1 331.57733";\n      capacitance : 0.8714;')
    (tmp_path / "base.lib").write_text(text)
    (tmp_path / "close.lib").write_text(text.replace("1 331.57733", "1 331.57980"))
    (tmp_path / "more.lib").write_text(text.replace("1 331.57733", "2 331.57733"))
    result = run("compare", tmp_path / "base.lib", tmp_path / "close.lib")
    assert result.returncode == 0
    assert "pin times: largest change 0.002 ps (bound 1 ps) at pkt_valid through_ports[1]" in result.stdout
    result = run("compare", tmp_path / "base.lib", tmp_path / "more.lib")
    assert result.returncode == 1
    assert failed(result) == ["more.lib pins"]
    assert "attributes changed: pkt_valid through_ports[0]" in result.stdout


def test_unreadable_view_cannot_pass(tmp_path):
    lib = tmp_path / "func_ss.lib"
    lib.write_text((CASES / "func_ss.lib").read_text().rstrip()[:-1])
    result = compare(lib)
    assert result.returncode == 1
    assert "is not closed" in result.stdout
    result = compare(tmp_path / "func_tt.lib")
    assert result.returncode == 1
    assert "No such file" in result.stdout


def test_port_slack_matches():
    result = compare("func_ss_rerouted.lib", "--reports", CASES, CASES)
    assert result.returncode == 0
    assert not failed(result)
    assert "port paths: 10 in the new reports, 10 in the base" in result.stdout
    assert "block port slack: 10 paths, without the reconvergence credit; no change" in result.stdout
    assert re.search(r"view port slack: 10 paths, without the reconvergence credit; largest change 0\.3 ps "
                     r"\(bound 1 ps and the rounding\) at setup pkt_valid, 45\.8 to 45\.5 ps", result.stdout)
    assert "check_handoff: PASS compare: 9 passed" in result.stdout


def test_changed_port_slack_fails(tmp_path):
    text = edit_paths((CASES / "func_ss_paths.json").read_text(), "max", "pkt_hit_index[1]", slack=2.5e-12)
    result = compare("func_ss.lib", "--reports", CASES, new_reports(tmp_path, text))
    assert result.returncode == 1
    assert failed(result) == ["func_ss.lib block port slack"]
    assert "largest change 2.5 ps (bound 1 ps and the rounding) at setup pkt_hit_index[1], 56.8 to 59.2 ps" \
        in result.stdout


def test_reconvergence_credit_set_apart(tmp_path):
    text = edit_paths((CASES / "func_ss_paths.json").read_text(), "max", "color_value[1]",
                     crpr=5e-12, slack=5e-12, required_time=5e-12)
    result = compare("func_ss.lib", "--reports", CASES, new_reports(tmp_path, text))
    assert result.returncode == 0
    assert not failed(result)
    assert "view port slack: 10 paths, without the reconvergence credit; no change" in result.stdout
    assert "reported slack with the credit changed by up to 5.0 ps, at setup color_value[1] (170.2 to 175.2 ps), " \
        "where the credit went from 5.5 to 10.5 ps" in result.stdout


def test_missing_port_path_fails(tmp_path):
    text = edit_paths((CASES / "func_ss_paths.json").read_text(), "max", "color_value[0]", drop=True)
    result = compare("func_ss.lib", "--reports", CASES, new_reports(tmp_path, text))
    assert result.returncode == 1
    assert failed(result) == ["func_ss.lib port paths"]
    assert "missing setup color_value[0]" in result.stdout


# Abstract against another release's abstract

def test_same_abstract_passes():
    result = run("abstract", CASES / "block.lef", CASES / "covered_pins.lef")
    assert result.returncode == 0
    assert "PASS abstract: 3 passed" in result.stdout


ABSTRACT_CHANGES = {
    "pin moved": ("block.lef pin shapes", lambda t: t.replace("RECT 0.0000 5.0400 0.0840 5.0640", "RECT 0.0000 5.1360 0.0840 5.1600")),
    "pin layer": ("block.lef pin shapes", lambda t: t.replace("LAYER M5 ;\n        RECT 9.9880", "LAYER M7 ;\n        RECT 9.9880")),
    "outline": ("block.lef outline", lambda t: t.replace("SIZE 20.0000 BY 10.0000", "SIZE 20.0000 BY 10.2700")),
    "pin missing": ("block.lef pin names", lambda t: re.sub(r"  PIN pkt_valid\n.*?  END pkt_valid\n", "", t, flags=re.S)),
}


def test_changed_abstract_fails(tmp_path):
    for case, (check, change) in ABSTRACT_CHANGES.items():
        text = (CASES / "block.lef").read_text()
        changed = change(text)
        assert changed != text, case
        lef = tmp_path / "block.lef"
        lef.write_text(changed)
        result = run("abstract", CASES / "block.lef", lef)
        assert result.returncode == 1, case
        assert failed(result) == [check], case

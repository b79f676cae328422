# Spare cluster check

import filecmp
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_spare.py"
DROP = ROOT / "tests" / "drop_cluster.py"
CASES = ROOT / "tests" / "cases" / "spare"


def run(layout, macros="macros.lef", settings="settings.tcl", chains="chains.txt", table=None):
    command = [sys.executable, str(SCRIPT), str(layout), "--lef", str(CASES / "cells.lef"),
               "--lef", str(CASES / macros), "--settings", str(CASES / settings), "--mix", str(CASES / "mix.tsv")]
    if chains:
        command += ["--chains", str(CASES / chains)]
    if table:
        command += ["--table", str(table)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def misses(result):
    return [line.split("MISS ", 1)[1] for line in result.stdout.splitlines() if " MISS " in line]


def test_good_layout_passes(tmp_path):
    result = run(CASES / "good.def", table=tmp_path / "clusters.tsv")
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1] == "check_spare: PASS"
    lines = result.stdout.splitlines()
    for figure in ("clusters 3", "spare cells 18", "cells judged for reach 13", "channels 2"):
        assert f"check_spare: {figure}" in lines, figure
    assert "check_spare: worst flop to leaf 2.430 um at spare_01_flop_0" in lines
    assert "2 of 2 channels hold one" in result.stdout


def test_cluster_table(tmp_path):
    table = tmp_path / "clusters.tsv"
    assert run(CASES / "good.def", table=table).returncode == 0
    header, *rows = [line.split("\t") for line in table.read_text().splitlines()]
    assert header == ["cluster", "centre_x_um", "centre_y_um", "cells", "masters", "clock_leaves"]
    assert [row[0] for row in rows] == ["01", "02", "03"]

    # Cluster 01 starts at x 7.020 in the row at y 7.830, cells 0.162, 0.162, 0.324, 0.324, 0.162 and 1.350 wide
    starts = [7.020, 7.182, 7.344, 7.668, 7.992, 8.154]
    widths = [0.162, 0.162, 0.324, 0.324, 0.162, 1.350]
    centre_x = sum(start + width / 2 for start, width in zip(starts, widths)) / 6
    assert rows[0][1:4] == [f"{centre_x:.3f}", "7.965", "6"]
    assert "tielo=TIELOx1_ASAP7_75t_R" in rows[0][4]
    assert rows[0][5].startswith("flop_0=clkbuf_1_0:")
    assert rows[2][5].startswith("flop_0=clkinv_1_2b:")


@pytest.mark.parametrize("case, expected", [
    ("no_cluster_02", [("reach", "u_logic_1 (INVx1_ASAP7_75t_R)"), ("reach", "from the nearest cluster 03"),
                       ("open ends", "channel of u_ram_a: its north end (19.143, 12.960)")]),
    ("missing_cell", [("mix", "cluster 02 lacks role inv_0")]),
    ("slvt_cell", [("mix", "spare_03_nand2_0 is an SLVT cell (NAND2x1_ASAP7_75t_SL)"),
                   ("mix", "the mix table gives NAND2x1_ASAP7_75t_R")]),
    ("tie_other_cluster", [("ties", "spare_01_nand2_0 pin A is on net spare_02_lo driven by spare_02_tielo"),
                           ("ties", "tie low net spare_02_lo of cluster 02 also holds spare_01_nand2_0 A")]),
    ("input_open", [("ties", "spare_01_nand2_0 pin B is open, it must be tied low")]),
    ("output_loaded", [("ties", "spare_03_inv_0 output Y is not open: net n_2")]),
    ("flop_far", [("clock", "spare_02_flop_0 is 12."), ("clock", "um from its leaf buffer clkbuf_1_1, over 10.0 um")]),
    ("flop_gated", [("clock", "spare_02_flop_0 CLK is on net gclk driven by u_gate (ICGx1_ASAP7_75t_R), "
                              "not on a free-running leaf of clk")]),
    ("flop_inverted", [("clock", "spare_03_flop_0 CLK is on net clknet_1_2n, an odd number of inversions")]),
    ("open_end_far", [("open ends", "channel of u_rom_b: its south end (42.984, 13.500) is 15.")]),
    ("closed_channel", [("open ends", "channel of u_ram_a has no open end")]),
    ("bad_name", [("names", "spare_01_nand3_0 (NAND2x1_ASAP7_75t_R) is named as a spare")]),
])
def test_bad_layout_fails_for_its_reason(case, expected):
    result = run(CASES / f"{case}.def")
    assert result.returncode == 1
    assert "check_spare: FAIL" in result.stdout
    found = misses(result)
    assert {miss.split(": ", 1)[0] for miss in found} == {rule for rule, text in expected}
    for rule, text in expected:
        assert any(miss.startswith(f"{rule}: ") and text in miss for miss in found), text


def test_spare_on_scan_chain_fails():
    result = run(CASES / "good.def", chains="chains_with_spare.txt")
    assert result.returncode == 1
    assert misses(result) == ["scan: spare_01_flop_0 is on a scan chain"]


@pytest.mark.parametrize("arguments, text", [
    ({"layout": CASES / "no_spares.def"}, "no clusters"),
    ({"layout": CASES / "unparsed.def"}, "unparsed line in NETS: ( u_logic_0 Y ) stray text"),
    ({"layout": CASES / "no_nets.def"}, "no NETS section"),
    ({"layout": CASES / "good.def", "macros": "macros_two_edges.lef"}, "its signal pins are not all on one edge"),
    ({"layout": CASES / "good.def", "settings": "settings_no_widths.tcl"}, "no 'set channel_widths {...}' line"),
    ({"layout": CASES / "absent.def"}, "cannot read DEF"),
])
def test_unreadable_input_fails(arguments, text):
    result = run(**arguments)
    assert result.returncode == 2
    assert "check_spare: error: " in result.stdout and text in result.stdout
    assert result.stdout.splitlines()[-1] == "check_spare: FAIL"


def test_drop_cluster_makes_the_check_fail(tmp_path):
    dropped = tmp_path / "dropped.def"
    result = subprocess.run([sys.executable, str(DROP), str(CASES / "good.def"), str(dropped), "--cluster", "2"],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    assert "removed 6 components of cluster 2" in result.stdout
    text = dropped.read_text()
    assert "spare_02_" not in text
    assert "COMPONENTS 37 ;" in (CASES / "good.def").read_text() and "NETS 23 ;" in (CASES / "good.def").read_text()
    assert "COMPONENTS 31 ;" in text and "NETS 21 ;" in text
    assert filecmp.cmp(dropped, CASES / "no_cluster_02.def", shallow=False)
    checked = run(dropped)
    assert checked.returncode == 1
    assert any(miss.startswith("reach: u_logic_1 ") for miss in misses(checked))


def test_drop_cluster_fails_on_an_absent_cluster(tmp_path):
    result = subprocess.run([sys.executable, str(DROP), str(CASES / "good.def"), str(tmp_path / "out.def"),
                             "--cluster", "9"], capture_output=True, text=True)
    assert result.returncode != 0
    assert "no component of cluster 9" in result.stderr
    assert not (tmp_path / "out.def").exists()


def test_cases_match_their_generator(tmp_path):
    subprocess.run([sys.executable, str(CASES / "make_cases.py"), str(tmp_path)], check=True)
    written = sorted(path.name for path in tmp_path.iterdir())
    assert written
    for name in written:
        assert filecmp.cmp(tmp_path / name, CASES / name, shallow=False), name


# Release 1.3: the spares that the table of edits uses

def run_edits(layout, edits, table=None):
    command = [sys.executable, str(SCRIPT), str(CASES / f"{layout}.def"), "--lef", str(CASES / "cells.lef"),
               "--lef", str(CASES / "macros.lef"), "--settings", str(CASES / "settings.tcl"),
               "--mix", str(CASES / "mix.tsv"), "--chains", str(CASES / "chains.txt"), "--edits", str(edits)]
    if table:
        command += ["--table", str(table)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_good_change_passes(tmp_path):
    table = tmp_path / "clusters.tsv"
    result = run_edits("eco_good", CASES / "edits_good.tsv", table)
    assert result.returncode == 0
    lines = result.stdout.splitlines()
    assert lines[-1] == "check_spare: PASS"
    for figure in (f"edits {CASES / 'edits_good.tsv'}: 9 rows",
                   "cluster 02: used nor2_0; 3 unused (nand2_0, inv_0, flop_0)",
                   "cluster 03: used flop_0; 3 unused (nand2_0, nor2_0, inv_0)",
                   "edits: 9 rows, 2 spares used in 2 clusters, 2 new nets, 0 misses",
                   "clusters 3", "spare cells 18", "used spare cells 2", "unused spare cells 10",
                   "cells judged for reach 13", "worst flop to leaf 2.430 um at spare_01_flop_0"):
        assert f"check_spare: {figure}" in lines, figure
    header, *rows = [line.split("\t") for line in table.read_text().splitlines()]
    assert header[-2:] == ["used", "unused"]
    assert [row[-2:] for row in rows] == [["-", "nand2_0,nor2_0,inv_0,flop_0"], ["nor2_0", "nand2_0,inv_0,flop_0"],
                                          ["flop_0", "nand2_0,nor2_0,inv_0"]]


def test_change_keeps_the_figures_of_release_1_2(tmp_path):
    before = run(CASES / "good.def", table=tmp_path / "before.tsv")
    after = run_edits("eco_good", CASES / "edits_good.tsv", tmp_path / "after.tsv")
    for figure in ("worst reach", "worst open end", "worst flop to leaf", "cells judged for reach"):
        assert ([line for line in before.stdout.splitlines() if figure in line]
                == [line for line in after.stdout.splitlines() if figure in line]), figure
    assert ([row.split("\t")[:6] for row in (tmp_path / "before.tsv").read_text().splitlines()]
            == [row.split("\t")[:6] for row in (tmp_path / "after.tsv").read_text().splitlines()])


@pytest.mark.parametrize("layout, edits, expected", [
    ("eco_good", "edits_left_tied", ["spare_01_inv_0 is a used spare left tied: every input is still on its tie "
                                     "low net spare_01_lo and its output is open"]),
    ("eco_unlisted", "edits_good", ["spare_01_inv_0 is used but not listed: pin A is on net n_0 driven by "
                                    "u_logic_0"]),
    ("eco_good", "edits_row_dropped", ["spare_02_nor2_0 pin A is on net n_2: used but not listed"]),
    ("eco_good", "edits_wrong_net", ["table line 5 (u_reg_1 D): the pin is on eco2_n2b, the table gives eco2_q",
                                     "new net eco2_n2b holds u_reg_1 D, which no row gives"]),
    ("eco_good", "edits_missing_cell", ["table line 11 (spare_04_inv_0 A): no placed component spare_04_inv_0 "
                                        "in the layout"]),
])
def test_bad_change_fails_for_its_reason(layout, edits, expected):
    result = run_edits(layout, CASES / f"{edits}.tsv")
    assert result.returncode == 1
    assert result.stdout.splitlines()[-len(expected) - 1] == f"check_spare: FAIL: {len(expected)} misses " \
                                                             f"(edits {len(expected)})"
    assert misses(result) == [f"edits: {text}" for text in expected]


def test_release_1_2_layout_fails_the_change():
    result = run_edits("good", CASES / "edits_good.tsv")
    assert result.returncode == 1
    found = misses(result)
    assert "edits: spare_02_nor2_0 is a used spare left tied: every input is still on its tie high net " \
           "spare_02_hi and its output is open" in found
    assert "edits: table line 4 (spare_02_nor2_0 Y): net eco2_n2b is not in the layout" in found


def test_tie_held_without_a_row_fails(tmp_path):
    edits = tmp_path / "edits.tsv"
    edits.write_text("".join(line + "\n" for line in (CASES / "edits_good.tsv").read_text().splitlines()
                             if not line.startswith("spare_02_nor2_0\tB\t")))
    result = run_edits("eco_good", edits)
    assert result.returncode == 1
    assert misses(result) == ["ties: tie low net spare_02_lo of cluster 02 also holds spare_02_nor2_0 B",
                              "edits: spare_02_nor2_0 pin B is on its tie net spare_02_lo, which no row gives"]


def test_unlisted_spares_stay_as_at_release_1_2():
    result = run(CASES / "eco_good.def")
    assert result.returncode == 1
    assert {miss.split(": ", 1)[0] for miss in misses(result)} == {"ties"}
    assert "ties: spare_02_nor2_0 output Y is not open: net eco2_n2b also holds u_reg_1 D" in misses(result)


def test_unparsed_edit_row_fails():
    result = run_edits("eco_good", CASES / "edits_unparsed.tsv")
    assert result.returncode == 2
    assert (f"check_spare: error: {CASES / 'edits_unparsed.tsv'}:11: unparsed edit row (instance, pin, from_net, "
            "to_net and reason separated by tabs): u_reg_0 D n_0 eco2_n0 written with spaces") in result.stdout
    assert result.stdout.splitlines()[-1] == "check_spare: FAIL"

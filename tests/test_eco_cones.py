# ECO cone patch

import gzip
import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_cones.py"
CASES = ROOT / "tests" / "cases" / "eco_cones"
LIBERTY = CASES / "cells.lib"
START = CASES / "start.v"

sys.path.insert(0, str(ROOT / "scripts"))
import eco_cones  # noqa: E402


def run(new, tmp_path, *extra, start=START, liberty=LIBERTY, out=True):
    command = [sys.executable, str(SCRIPT), "--start", str(start), "--new", str(new), "--liberty", str(liberty),
               "--top", "eco_top", "--ignore-port", "scan_out", *extra]
    if out:
        command += ["--out", str(tmp_path / "patch.json")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def patch_of(tmp_path):
    return json.loads((tmp_path / "patch.json").read_text())


def passed(result):
    return result.returncode == 0 and result.stdout.rstrip().endswith("eco_cones: PASS")


def failure(result):
    assert result.returncode == 1
    found = re.findall(r"^eco_cones: FAIL (.*)$", result.stdout, re.M)
    assert len(found) == 1
    return found[0]


def test_liberty_kinds_and_functions(tmp_path):
    packed = tmp_path / "cells.lib.gz"
    packed.write_bytes(gzip.compress(LIBERTY.read_bytes()))
    library = eco_cones.read_liberty([packed])
    kinds = {name: cell.kind for name, cell in library.items()}
    assert kinds["FILL"] == "physical"
    assert kinds["SDFF"] == kinds["DFF"] == "register"
    assert kinds["ICG"] == "gate"
    assert kinds["RAM"] == "macro"
    assert library["SDFF"].data_pin == "D" and library["SDFF"].scan_pins == ["SE", "SI"]
    assert library["SDFF"].endpoint_pins() == ["D"]
    assert library["ICG"].endpoint_pins() == ["ENA", "SE"]
    assert library["RAM"].inputs == ["clk", "we", "addr[1]", "addr[0]", "wd[1]", "wd[0]"]
    assert library["RAM"].clocks == {"clk"}
    assert library["RAM"].outputs == ["rd[1]", "rd[0]"]
    assert library["BUF"].buffer == "buffer" and library["INV"].buffer == "inverter"

    # Truth tables over all input rows, juxtaposition and the postfix inverter included
    for name, expected in (("NAND2", lambda a, b, c: 1 - (a & b)),
                           ("FA", lambda a, b, c: 1 - (a ^ b ^ c))):
        cell = library[name]
        pin = cell.outputs[-1]
        for row in range(8):
            bits = {"A": row & 1, "B": row >> 1 & 1, "CI": row >> 2 & 1}
            value = cell.functions[pin](1, *[bits[variable] for variable in cell.order])
            assert value == expected(bits["A"], bits["B"], bits["CI"]), (name, row)


def test_no_change_gives_empty_patch(tmp_path):
    result = run(CASES / "new_same.v", tmp_path)
    assert passed(result)
    patch = patch_of(tmp_path)
    assert patch["changed_endpoints"] == [] and patch["cells"] == [] and patch["connections"] == []
    assert patch["new_registers"] == [] and patch["ports"] == []
    assert patch["figures"] == {"cone_cells": 0, "copied_cells": 0, "new_registers": 0,
                                "changed_endpoints": 0, "reused_nets": 0}
    assert "endpoints: 24 in both, 0 changed, 0 new, 0 removed; 1 ignored ports" in result.stdout
    assert "1 physical cells" in result.stdout


def test_and_changed_to_or_copies_one_cell(tmp_path):
    result = run(CASES / "new_or.v", tmp_path)
    assert passed(result)
    patch = patch_of(tmp_path)
    assert patch["changed_endpoints"] == [{"instance": "u_core/q_y$_DFF_P_", "pin": "D"}]
    assert len(patch["cells"]) == 1
    cell = patch["cells"][0]
    assert cell["master"] == "OR2" and cell["name"] == "eco1_1"
    assert {cell["pins"]["A"]["existing"], cell["pins"]["B"]["existing"]} == {"qa", "qb"}
    assert patch["connections"] == [{"instance": "u_core/q_y$_DFF_P_", "pin": "D",
                                     "net": {"new": cell["pins"]["Y"]}}]
    assert patch["figures"]["copied_cells"] == 1 and patch["figures"]["changed_endpoints"] == 1


def test_existing_net_is_reused(tmp_path):
    result = run(CASES / "new_reuse.v", tmp_path)
    assert passed(result)
    patch = patch_of(tmp_path)
    assert [cell["master"] for cell in patch["cells"]] == ["XOR2"]
    inputs = {value["existing"] for pin, value in patch["cells"][0]["pins"].items() if pin != "Y"}
    # The AND's own net, not the hold buffer's copy of it
    assert inputs == {"n_and", "qc"}
    assert patch["figures"]["reused_nets"] == 2


def test_new_register(tmp_path):
    result = run(CASES / "new_register.v", tmp_path)
    assert passed(result)
    patch = patch_of(tmp_path)
    assert len(patch["new_registers"]) == 1
    register = patch["new_registers"][0]
    assert register["name"] == "u_core/q_n$_DFF_P_" and register["master"] == "DFF"
    assert register["clock_root"] == "clk"
    drivers = {cell["pins"][pin]: cell for cell in patch["cells"] for pin in cell["pins"]
               if isinstance(cell["pins"][pin], str)}
    assert drivers[register["d"]["new"]]["master"] == "OR2"
    assert any(value == {"new": register["qn"]} for cell in patch["cells"] for value in cell["pins"].values())
    assert patch["changed_endpoints"] == [{"instance": "u_core/q_z$_DFF_P_", "pin": "D"}]
    assert patch["figures"]["new_registers"] == 1
    assert "new registers by clock root: clk 1" in result.stdout


def test_constant_gets_a_tie_cell(tmp_path):
    result = run(CASES / "new_tie.v", tmp_path)
    assert passed(result)
    patch = patch_of(tmp_path)
    assert [cell["master"] for cell in patch["cells"]] == ["TIEHI"]
    assert patch["connections"][0]["instance"] == "u_core/q_g$_DFF_P_"


def test_rare_change_is_found_where_signatures_agree(tmp_path):
    library = eco_cones.read_liberty([LIBERTY])
    start = eco_cones.Model(eco_cones.read_netlist(START, "eco_top", library), library, ["clk"])
    new = eco_cones.Model(eco_cones.read_netlist(CASES / "new_rare.v", "eco_top", library), library, ["clk"])
    sweep = eco_cones.Sweep(start, new, 1, 64)
    key = ("pin", "u_core/q_w$_DFF_P_", "D")
    new_net, start_net = new.endpoints[key], start.endpoints[key]
    assert sweep.other_values[new_net] == sweep.start_values[start_net]
    assert sweep.other_second[new_net] == sweep.start_second[start_net]
    assert not sweep.same(new_net, start_net)

    result = run(CASES / "new_rare.v", tmp_path, "--patterns", "64")
    assert passed(result)
    assert patch_of(tmp_path)["changed_endpoints"] == [{"instance": "u_core/q_w$_DFF_P_", "pin": "D"}]


def test_combinational_loop_fails(tmp_path):
    result = run(CASES / "new_loop.v", tmp_path)
    assert failure(result) == "combinational loop through 1 cells, among them u_core/_45_"
    assert not (tmp_path / "patch.json").exists()


def test_removed_register_fails_unless_allowed(tmp_path):
    result = run(CASES / "new_removed.v", tmp_path)
    assert "not in the new netlist" in failure(result)
    assert "removed cell u_core/q_g$_DFF_P_" in result.stdout
    result = run(CASES / "new_removed.v", tmp_path, "--allow-removed")
    assert passed(result)


def test_self_check_rejects_a_wrong_patch(tmp_path):
    result = run(CASES / "new_or.v", tmp_path, "--check", str(CASES / "bad_patch.json"), out=False)
    assert failure(result) == "the patched start netlist does not match the new netlist"
    assert "1 mismatches" in result.stdout
    assert "u_core/q_y$_DFF_P_/D differs" in result.stdout


def test_self_check_accepts_the_computed_patch(tmp_path):
    assert passed(run(CASES / "new_or.v", tmp_path))
    result = run(CASES / "new_or.v", tmp_path, "--check", str(tmp_path / "patch.json"), out=False)
    assert passed(result)


@pytest.mark.parametrize("change, message", [
    (("XOR2 _14_", "XOR9 _14_"), "no Liberty cell or module XOR9"),
    ((".QN(qz_n));", ".QX(qz_n));"), "cell SDFF has no pin QX"),
    (("    .Y(qa));", "    .Y(qb));"), "net qb has more than one driver"),
    ((" AND2 _13_ (.A(qa),", " AND2 _13_ (.A(qa), .Y(qb),"), "_13_: pin Y connected twice"),
])
def test_bad_start_netlist_fails(tmp_path, change, message):
    start = tmp_path / "start.v"
    text = START.read_text()
    assert text.count(change[0]) == 1
    start.write_text(text.replace(*change))
    result = run(CASES / "new_same.v", tmp_path, start=start)
    assert message in failure(result)


def test_missing_liberty_fails(tmp_path):
    result = run(CASES / "new_same.v", tmp_path, liberty=tmp_path / "none.lib")
    assert failure(result).startswith("cannot read")


def test_malformed_patch_fails(tmp_path):
    patch = json.loads((CASES / "bad_patch.json").read_text())
    patch["cells"][0]["master"] = "NOPE"
    path = tmp_path / "unknown_master.json"
    path.write_text(json.dumps(patch))
    result = run(CASES / "new_or.v", tmp_path, "--check", str(path), out=False)
    assert failure(result).startswith("malformed patch")

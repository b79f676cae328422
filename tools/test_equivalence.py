# Equivalence driver

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent / "equivalence.py"
sys.path.insert(0, str(SCRIPT.parent))
import equivalence  # noqa: E402

NETLIST = """module top (clk,
    d,
    q,
    scan_in,
    scan_out);
 input clk;
 input d;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 SDFHx1_ASAP7_75t_R q_reg (.CLK(clk), .D(d), .SE(1'b0), .SI(scan_in[0]), .QN(n1));
 INVx1_ASAP7_75t_R u_out (.A(n1), .Y(q));
 assign scan_out[0] = n1;
 assign scan_out[1] = scan_in[1];
endmodule
"""

# Stand-ins for the two tools: the reference writer and the checker
REFERENCE_STUB = """import os, sys
args = sys.argv[1:]
output = args[args.index("-o") + 1]
open(output, "w").write("module top; endmodule\\n")
open(output + ".boxes", "w").write("")
open(args[args.index("--findings") + 1], "w").write(os.environ.get("STUB_FINDINGS", "wire a\\n"))
"""

CHECKER_STUB = """import os, shutil, sys
assert os.path.isfile("job.yaml")
if os.environ.get("STUB_REPORT"):
    shutil.copy(os.environ["STUB_REPORT"], "report.json")
print("[info] [checker] Verdict: stub")
sys.exit(int(os.environ["STUB_EXIT"]))
"""


def report(verdict, why=""):
    return {"verdict": verdict, "why": why, "claim": "", "comparison": {"compare_points_compared": 12},
            "counted": {"stores": [3, 3]}, "resources": {"wall_s": 1.0}, "assumes": ["inputs held"]}


@pytest.fixture
def setup(tmp_path):
    (tmp_path / "top.v").write_text(NETLIST)
    (tmp_path / "files.f").write_text("// sources\nrtl/top.sv\nrtl/macros/ram.v\n")
    (tmp_path / "cells.lib").write_text("library (cells) { }\n")
    stages = tmp_path / "synth" / "stages"
    stages.mkdir(parents=True)
    (stages / "hints.lec").write_text("guide\n")
    (tmp_path / "reference_stub.py").write_text(REFERENCE_STUB)
    (tmp_path / "checker_stub.py").write_text(CHECKER_STUB)
    return tmp_path


def run(folder, exit_code, verdict=None, findings=None, stages=None):
    environment = dict(os.environ)
    environment["SYNTHESIS"] = f"{sys.executable} {folder / 'reference_stub.py'}"
    environment["EQUIVALENCE"] = f"{sys.executable} {folder / 'checker_stub.py'}"
    environment["STUB_EXIT"] = str(exit_code)
    environment.pop("STUB_REPORT", None)
    if verdict is not None:
        (folder / "stub_report.json").write_text(json.dumps(report(verdict, "a difference")))
        environment["STUB_REPORT"] = str(folder / "stub_report.json")
    if findings is not None:
        environment["STUB_FINDINGS"] = findings
    command = [sys.executable, str(SCRIPT), "--netlist", str(folder / "top.v"),
               "--stages", str(stages or folder / "synth" / "stages"), "--work", str(folder / "work"),
               "--files", str(folder / "files.f"), "--top", "top", "--liberty", str(folder / "cells.lib"),
               "--clock", "clk", "--clock", "tck", "--constant", "scan_en=0", "--remove-port", "scan_out"]
    return subprocess.run(command, capture_output=True, text=True, env=environment)


def test_scan_out_becomes_a_wire():
    text = equivalence.strip_outputs(NETLIST, "top", ["scan_out"])
    assert "module top (clk,\n    d,\n    q,\n    scan_in);" in text
    assert " wire [1:0] scan_out;" in text
    assert "output [1:0] scan_out" not in text
    assert "assign scan_out[0] = n1;" in text


def test_unknown_or_input_port_is_refused():
    with pytest.raises(ValueError, match="no port"):
        equivalence.strip_outputs(NETLIST, "top", ["test_out"])
    with pytest.raises(ValueError, match="not declared as an output"):
        equivalence.strip_outputs(NETLIST, "top", ["scan_in"])


def test_proof_passes(setup):
    result = run(setup, 0, "EQUIVALENT")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "equivalence: PASS" in result.stdout
    job = (setup / "work" / "job.yaml").read_text()
    assert "control_rule: off" in job
    assert "constants: {scan_en: 0}" in job
    assert "golden_x: free" in job
    assert "scan_out" not in (setup / "work" / "netlist" / "netlist.v").read_text().split(";")[0]


def test_x_in_the_reference_gives_dont_care(setup):
    result = run(setup, 0, "EQUIVALENT", findings="wire a\nx Const in top\n")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "golden_x: dont_care" in (setup / "work" / "job.yaml").read_text()


def test_difference_fails(setup):
    result = run(setup, 1, "NOT-EQUIVALENT")
    assert result.returncode == 1
    assert "FAIL NOT-EQUIVALENT (exit 1): a difference" in result.stdout


def test_no_answer_fails(setup):
    result = run(setup, 2, "INCONCLUSIVE")
    assert result.returncode == 1
    assert "FAIL INCONCLUSIVE (exit 2)" in result.stdout


def test_missing_report_fails(setup):
    result = run(setup, 0)
    assert result.returncode == 1
    assert "FAIL no report" in result.stdout


def test_missing_stages_fail(setup):
    result = run(setup, 0, "EQUIVALENT", stages=setup / "elsewhere")
    assert result.returncode == 1
    assert "hints.lec" in result.stdout

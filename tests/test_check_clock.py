# Clock skew and insertion check

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_clock.py"
CASES = ROOT / "tests" / "cases" / "clock"
BALANCED = CASES / "balanced.rpt"
LATE = CASES / "late_memories.rpt"


def run(*reports, modes="func", extra=()):
    result = subprocess.run([sys.executable, str(SCRIPT), "--modes", modes, *extra, *map(str, reports)],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def failed(result):
    return re.findall(r"^check_clock: FAIL (.*?):", result.stdout, re.M)


def write(tmp_path, text, name="clock_func.rpt"):
    path = tmp_path / name
    path.write_text(text)
    return path


def test_balanced_tree_passes():
    result = run(BALANCED)
    assert result.returncode == 0
    assert "check_clock: PASS\n" in result.stdout
    assert not failed(result)
    for corner in ("ss", "ff"):
        assert re.search(rf"func {corner} clk all: 60 sinks, arrival min [\d.]+ mean [\d.]+ max [\d.]+ ps", result.stdout)
        assert f"PASS func {corner} clk memories: 28 of 28 memories reached by 52 clock pins" in result.stdout


def test_late_memories_fail():
    result = run(LATE)
    assert result.returncode == 1
    assert set(failed(result)) == {
        "func ss clk register skew", "func ss clk memory skew", "func ss clk all skew",
        "func ss clk memory offset", "func ss clk insertion delay", "func ff clk all skew"}
    assert "func ss clk memories' mean +33.6 ps from the registers'" in result.stdout


def test_missing_mode_fails():
    result = run(BALANCED, modes="func,shift")
    assert result.returncode == 1
    assert failed(result) == ["shift report"]


# Each case breaks the balanced report in one way; the value is the check that must fail.
def drop_memory(text):
    return "".join(line for line in text.splitlines(keepends=True) if "g_lane[3].u_counter_lane.g_bank[1]" not in line)


def untimed_sink(text):
    return re.sub(r"(sink clk macro rise) \S+ \S+ (g_lane\[0\]\S+/wclk)", r"\1 none none \2", text, count=1)


BROKEN = {
    "corner missing": ("func ff", lambda t: t[:t.index("corner ff")] + "end\n"),
    "cut short": (None, lambda t: t[:t.rindex("end corner ff")]),
    "unparsed line": (None, lambda t: t.replace("corner ss\n", "corner ss\nskew 12.0\n", 1)),
    "memory missing": ("func ss clk memories", drop_memory),
    "untimed sink": ("func ss clk arrivals", untimed_sink),
    "unclocked memory pin": ("func ss clk arrivals", lambda t: t.replace(
        "end corner ss", "sink none macro rise none none g_lane[9].u_counter_lane.g_bank[0].u_ram.u_ram/wclk\n"
        "end corner ss", 1)),
    "register without clock": ("func ss every register clocked",
                               lambda t: t.replace("registers 12", "registers 13", 1)),
    "no clk section": ("func ss clk", lambda t: re.sub(r"\bclk\b", "core_clk", t)),
    "late register": ("func ss clk register skew", lambda t: re.sub(
        r"(sink clk register rise) \S+ \S+ (u_crossbar\.conflicts)", r"\1 300.000 340.000 \2", t, count=1)),
}


@pytest.mark.parametrize("case", sorted(BROKEN))
def test_broken_report_fails(tmp_path, case):
    check, breaker = BROKEN[case]
    text = BALANCED.read_text()
    broken = breaker(text)
    assert broken != text
    result = run(write(tmp_path, broken))
    assert result.returncode == 1
    if check is None:
        assert any(name.endswith("readable") for name in failed(result))
    else:
        assert check in failed(result)


def test_missing_report_fails(tmp_path):
    result = run(tmp_path / "clock_func.rpt")
    assert result.returncode == 1
    assert any(name.endswith("readable") for name in failed(result))


def test_constraints_without_derates_fail(tmp_path):
    (tmp_path / "func.sdc").write_text("create_clock -name clk -period 709 [get_ports clk]\n")
    result = run(BALANCED, extra=("--constraints", str(tmp_path)))
    assert result.returncode != 0
    assert "no design-wide -early derate" in result.stdout + result.stderr


def test_capture_report_required_by_default():
    shift = write_mode(BALANCED, "shift")
    result = subprocess.run([sys.executable, str(SCRIPT), str(BALANCED), str(shift)], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert result.returncode == 1
    assert failed(result) == ["capture report"]


def test_mode_sdc_outside_the_folder(tmp_path):
    sdc = tmp_path / "grade_func.sdc"
    sdc.write_text("set_timing_derate -early 0.96\nset_timing_derate -late 1.04\n")
    result = run(BALANCED, extra=("--sdc", f"func={sdc}"))
    assert result.returncode == 0
    assert "func limits: skew 30.0 ps, memory offset +/-15.0 ps, insertion 375.0 ps (derates 0.96 and 1.04)" \
        in result.stdout


def test_mode_sdc_malformed():
    result = run(BALANCED, extra=("--sdc", "func"))
    assert result.returncode != 0
    assert "--sdc func is not MODE=PATH" in result.stderr


def write_mode(report, mode):
    """The report given under another mode, in a temporary folder of its own"""
    import tempfile
    folder = Path(tempfile.mkdtemp())
    path = folder / f"clock_{mode}.rpt"
    path.write_text(report.read_text().replace("mode func", f"mode {mode}", 1))
    return path

"""Floorplan check on good and broken layouts"""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import check_floorplan  # noqa: E402

UNITS = 1000
REGFILE = "fakeregfile_128x64"
REGFILE_SIZE = (8.36, 33.6)
RAM = "fakeram7_128x64"
RAM_SIZE = (16.72, 21.6)
CELL = "SDFHx4_ASAP7_75t_R"
CELL_AREA = 1.674 * 0.27


def dbu(value):
    return round(value * UNITS)


def channel_widths(settings):
    words = settings["channel_widths"].split()
    return {master: float(width) for master, width in zip(words[::2], words[1::2])}


def layout(west_band=None, ram_channel=None):
    """Build a small layout that meets every target: a 1R1W macro pair flush
    with the core's south and north edges and a single-port macro east of it,
    pins facing west into reserved channels of their own widths, a west band
    a little over the least width, ports on their specified edges and cells
    for 63% utilization. The west band and the single-port channel can be
    given instead."""
    settings = check_floorplan.read_settings(ROOT / "flow/settings.tcl")
    margin = settings["core_margin"]
    halo = settings["macro_halo"]
    widths = channel_widths(settings)
    core_height = 72.36
    die_height = core_height + 2 * margin
    die_width = round(settings["die_aspect"] * die_height / 0.108) * 0.108
    core = (margin, margin, die_width - margin, die_height - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if west_band is None:
        west_band = settings["west_band_min"] + 2.0
    if ram_channel is None:
        ram_channel = widths[RAM]
    regfile_x = core[0] + west_band + widths[REGFILE]
    ram_x = regfile_x + REGFILE_SIZE[0] + ram_channel
    macro_area = 2 * REGFILE_SIZE[0] * REGFILE_SIZE[1] + RAM_SIZE[0] * RAM_SIZE[1]
    cells = round((settings["core_utilization"] * core_area - macro_area) / CELL_AREA)

    lines = ["VERSION 5.8 ;", "DESIGN hogfish_cmr ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {dbu(die_width)} {dbu(die_height)} ) ;"]
    west_rows = int((regfile_x - widths[REGFILE] - core[0]) / 0.054)
    for row in range(round(core_height / 0.27)):
        y = core[1] + row * 0.27
        lines.append(f"ROW W_{row} asap7sc7p5t {dbu(core[0])} {dbu(y)} N DO {west_rows} BY 1 STEP 54 0 ;")

    macros = [("regfile_south", REGFILE, regfile_x, core[1], REGFILE_SIZE),
              ("regfile_north", REGFILE, regfile_x, core[3] - REGFILE_SIZE[1], REGFILE_SIZE),
              ("ram_south", RAM, ram_x, core[1], RAM_SIZE)]
    components = [f"- {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) N ;" for name, master, x, y, _ in macros]
    components += [f"- cell_{index} {CELL} ;" for index in range(cells)]
    lines += [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS"]

    edges = check_floorplan.spec_edges(ROOT / "doc/interface.rst")
    pins = []
    offsets = {"west": 0, "east": 0, "north": 0, "south": 0}
    for port, edge in edges.items():
        if port in ("clk", "rst_n"):
            x, y = die_width / 2 + (0 if port == "clk" else 0.48), 0.042
        else:
            offsets[edge] += 0.2
            along = 5.0 + offsets[edge]
            x, y = {"west": (0.042, along), "east": (die_width - 0.042, along),
                    "south": (along, 0.042), "north": (along, die_height - 0.042)}[edge]
        layer = "M4" if edge in ("west", "east") else "M5"
        pins.append(f"- {port} + NET {port} + DIRECTION INPUT + USE SIGNAL + PORT + LAYER {layer} "
                    f"( -42 -42 ) ( 42 42 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines += [f"PINS {len(pins)} ;", *pins, "END PINS"]

    blockages = [f"- PLACEMENT + SOFT RECT ( {dbu(x - min(widths[master], ram_channel) + halo)} {dbu(y)} ) "
                 f"( {dbu(x - halo)} {dbu(y + size[1])} ) ;" for name, master, x, y, size in macros]
    lines += [f"BLOCKAGES {len(blockages)} ;", *blockages, "END BLOCKAGES"]
    lines += ["SPECIALNETS 2 ;",
              "- VDD ( * VDD ) + USE POWER + ROUTED M9 432 + SHAPE STRIPE ( 1000 0 ) ( 1000 9000 ) ;",
              "- VSS ( * VSS ) + USE GROUND + ROUTED M8 432 + SHAPE STRIPE ( 0 1000 ) ( 9000 1000 ) ;",
              "END SPECIALNETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def good_die():
    """The good layout's die in um, which the test's settings fix as the outline"""
    match = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", layout())
    return int(match.group(1)) / UNITS, int(match.group(2)) / UNITS


def run_check(tmp_path, text, pins=None):
    """Run the check with the project's settings, the fixed outline replaced by
    the good layout's die, and with pins compared to the DEF text pins if given"""
    width, height = good_die()
    settings = (ROOT / "flow/settings.tcl").read_text()
    settings = re.sub(r"^set die_width \S+$", f"set die_width {width:.3f}", settings, flags=re.M)
    settings = re.sub(r"^set die_height \S+$", f"set die_height {height:.3f}", settings, flags=re.M)
    settings_path = tmp_path / "settings.tcl"
    settings_path.write_text(settings)
    path = tmp_path / "2_place.def"
    path.write_text(text)
    extra = []
    if pins is not None:
        pins_path = tmp_path / "reference.def"
        pins_path.write_text(pins)
        extra = ["--pins", str(pins_path)]
    result = subprocess.run([sys.executable, str(ROOT / "flow/check_floorplan.py"), str(path),
                             "--floorplan", str(path), "--settings", str(settings_path), *extra],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_good_layout_passes(tmp_path):
    result = run_check(tmp_path, layout())
    assert result.returncode == 0
    assert "FAIL" not in result.stdout
    assert result.stdout.count("PASS") >= 14


# Each case breaks one target; the key names the case and the first field the check that must fail.
BROKEN = {
    "pins east": ("macro pins face west", lambda t: re.sub(r"(regfile_south .*?\)) N ;", r"\1 FN ;", t)),
    "north macro low": ("macros flush with core edges", lambda t: re.sub(
        r"(regfile_north \S+ \+ FIXED \( \d+ )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) - 540), t)),
    "keep-out missing": ("pin-side keep-outs", lambda t: re.sub(r"BLOCKAGES 3 ;\n- PLACEMENT[^\n]*\n",
                                                               "BLOCKAGES 2 ;\n", t)),
    "1R1W channel narrow": ("pin-side channel width", lambda t: re.sub(
        r"- regfile_south \S+ \+ FIXED \( (\d+) (\d+) \) N ;",
        lambda m: m.group(0) + f"\n- blocker {REGFILE} + FIXED ( {int(m.group(1)) - 8360 - 1500} {m.group(2)} ) N ;", t)),
    "single-port channel narrow": ("pin-side channel width", lambda t: layout(ram_channel=1.91)),
    "west band narrow": ("west band", lambda t: layout(west_band=5.0)),
    "pin off its edge": ("pin sides", lambda t: re.sub(r"(- pkt_valid .*?PLACED \( )(\d+)", r"\g<1>60000", t)),
    "die too wide": ("die aspect", lambda t: re.sub(r"DIEAREA \( 0 0 \) \( (\d+)",
                                                    lambda m: f"DIEAREA ( 0 0 ) ( {int(m.group(1)) + 12000}", t)),
    "outline moved": ("die outline", lambda t: re.sub(
        r"DIEAREA \( 0 0 \) \( (\d+) (\d+)",
        lambda m: f"DIEAREA ( 0 0 ) ( {int(m.group(1)) + 2592} {int(m.group(2)) + 1620}", t)),
    "too few cells": ("starting utilization",
                      lambda t: "\n".join(l for l in t.splitlines() if not l.startswith("- cell_1")) + "\n"),
    "plain flop": ("scan flops", lambda t: t.replace("- cell_0 SDFHx4_ASAP7_75t_R", "- cell_0 DFFHQNx1_ASAP7_75t_R")),
    "supply low": ("supply above signals",
                   lambda t: t.replace("ROUTED M9", "ROUTED M7").replace("ROUTED M8", "ROUTED M6")),
    "row in halo": ("macro halos", lambda t: re.sub(r"(ROW W_0 \S+ \S+ \S+ \S+ DO )(\d+)",
                                                    lambda m: m.group(1) + str(int(m.group(2)) + 50), t)),
}


@pytest.mark.parametrize("case", sorted(BROKEN))
def test_broken_layout_fails(tmp_path, case):
    check, breaker = BROKEN[case]
    text = layout()
    broken = breaker(text)
    assert broken != text
    result = run_check(tmp_path, broken)
    assert result.returncode != 0
    assert re.search(rf"^FAIL {re.escape(check)}:", result.stdout, re.M)



def test_same_pins_pass(tmp_path):
    result = run_check(tmp_path, layout(), pins=layout())
    assert result.returncode == 0
    assert re.search(r"^PASS pins as the reference layout:", result.stdout, re.M)


@pytest.mark.parametrize("change", ["moved", "layer", "missing"])
def test_other_pins_fail(tmp_path, change):
    text = layout()
    if change == "moved":
        reference = re.sub(r"(- pkt_valid .*?PLACED \( \d+ )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 144),
                           text)
    elif change == "layer":
        reference = re.sub(r"(- pkt_valid .*?LAYER )M4", r"\g<1>M6", text)
    else:
        reference = re.sub(r"^- pkt_valid [^\n]*\n", "", text, flags=re.M)
    assert reference != text
    result = run_check(tmp_path, text, pins=reference)
    assert result.returncode != 0
    assert re.search(r"^FAIL pins as the reference layout: .*differ \['pkt_valid'\]", result.stdout, re.M)

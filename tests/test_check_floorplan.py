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
MACRO = "fakeregfile_128x64"
MACRO_SIZE = (8.36, 33.6)
CELL = "SDFHx4_ASAP7_75t_R"
CELL_AREA = 1.674 * 0.27


def layout():
    """Build a small layout that meets every target: one macro pair flush with
    the core's south and north edges, pins facing west into a reserved
    channel, ports on their specified edges and cells for 63% utilization."""
    settings = check_floorplan.read_settings(ROOT / "flow/settings.tcl")
    margin = settings["core_margin"]
    halo = settings["macro_halo"]
    channel = settings["channel_width"]
    core_height = 72.36
    die_height = core_height + 2 * margin
    die_width = round(settings["die_aspect"] * die_height / 0.108) * 0.108
    core = (margin, margin, die_width - margin, die_height - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_x = core[0] + 40.0
    cells = round((settings["core_utilization"] * core_area - 2 * MACRO_SIZE[0] * MACRO_SIZE[1]) / CELL_AREA)

    def dbu(value):
        return round(value * UNITS)

    lines = ["VERSION 5.8 ;", "DESIGN hogfish_cmr ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {dbu(die_width)} {dbu(die_height)} ) ;"]
    west_rows = int((macro_x - halo - core[0]) / 0.054)
    for row in range(round(core_height / 0.27)):
        y = core[1] + row * 0.27
        lines.append(f"ROW W_{row} asap7sc7p5t {dbu(core[0])} {dbu(y)} N DO {west_rows} BY 1 STEP 54 0 ;")

    components = [f"- macro_south {MACRO} + FIXED ( {dbu(macro_x)} {dbu(core[1])} ) N ;",
                  f"- macro_north {MACRO} + FIXED ( {dbu(macro_x)} {dbu(core[3] - MACRO_SIZE[1])} ) N ;"]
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

    blockages = [f"- PLACEMENT + SOFT RECT ( {dbu(macro_x - channel + halo)} {dbu(y0)} ) "
                 f"( {dbu(macro_x - halo)} {dbu(y0 + MACRO_SIZE[1])} ) ;"
                 for y0 in (core[1], core[3] - MACRO_SIZE[1])]
    lines += [f"BLOCKAGES {len(blockages)} ;", *blockages, "END BLOCKAGES"]
    lines += ["SPECIALNETS 2 ;",
              "- VDD ( * VDD ) + USE POWER + ROUTED M9 432 + SHAPE STRIPE ( 1000 0 ) ( 1000 9000 ) ;",
              "- VSS ( * VSS ) + USE GROUND + ROUTED M8 432 + SHAPE STRIPE ( 0 1000 ) ( 9000 1000 ) ;",
              "END SPECIALNETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run_check(tmp_path, text):
    path = tmp_path / "2_place.def"
    path.write_text(text)
    result = subprocess.run([sys.executable, str(ROOT / "flow/check_floorplan.py"), str(path),
                             "--floorplan", str(path)], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_good_layout_passes(tmp_path):
    result = run_check(tmp_path, layout())
    assert result.returncode == 0
    assert "FAIL" not in result.stdout
    assert result.stdout.count("PASS") >= 14


BROKEN = {
    "macro pins face west": lambda t: re.sub(r"(macro_south .*?\)) N ;", r"\1 FN ;", t),
    "macros flush with core edges": lambda t: re.sub(r"(macro_north \S+ \+ FIXED \( \d+ )(\d+)",
                                                     lambda m: m.group(1) + str(int(m.group(2)) - 540), t),
    "pin-side keep-outs": lambda t: re.sub(r"BLOCKAGES 2 ;\n- PLACEMENT[^\n]*\n", "BLOCKAGES 1 ;\n", t),
    "pin-side channel width": lambda t: re.sub(r"- macro_south \S+ \+ FIXED \( (\d+) (\d+) \) N ;",
                                               lambda m: m.group(0) + f"\n- blocker {MACRO} + FIXED "
                                               f"( {int(m.group(1)) - 8360 - 2000} {m.group(2)} ) N ;", t),
    "pin sides": lambda t: re.sub(r"(- pkt_valid .*?PLACED \( )(\d+)", r"\g<1>60000", t),
    "die aspect": lambda t: re.sub(r"DIEAREA \( 0 0 \) \( (\d+)",
                                   lambda m: f"DIEAREA ( 0 0 ) ( {int(m.group(1)) + 12000}", t),
    "starting utilization": lambda t: "\n".join(l for l in t.splitlines() if not l.startswith("- cell_1")) + "\n",
    "signal layers": lambda t: re.sub(r"(- color_valid .*?LAYER )M4", r"\g<1>M8", t),
    "scan flops": lambda t: t.replace("- cell_0 SDFHx4_ASAP7_75t_R", "- cell_0 DFFHQNx1_ASAP7_75t_R"),
    "supply above signals": lambda t: t.replace("ROUTED M9", "ROUTED M7").replace("ROUTED M8", "ROUTED M6"),
    "macro halos": lambda t: re.sub(r"(ROW W_0 \S+ \S+ \S+ \S+ DO )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 20), t),
}


@pytest.mark.parametrize("check", sorted(BROKEN))
def test_broken_layout_fails(tmp_path, check):
    text = layout()
    broken = BROKEN[check](text)
    assert broken != text
    result = run_check(tmp_path, broken)
    assert result.returncode != 0
    assert re.search(rf"^FAIL {re.escape(check)}:", result.stdout, re.M)

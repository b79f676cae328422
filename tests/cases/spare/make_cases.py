#!/usr/bin/env python3
"""Generator of the spare check's test layouts and views (writes the files beside it)."""

import copy
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
UNITS = 1000
SITE_WIDTH = 54
ROW_HEIGHT = 270
CORE_X = 2160
CORE_Y = 2160
SITES = 1120
ROWS = 72

CELLS = {
    # name: (width um, class, pins as (name, direction, use))
    "TIELOx1_ASAP7_75t_R": (0.162, "CORE TIELOW", [("L", "OUTPUT", "SIGNAL")]),
    "TIEHIx1_ASAP7_75t_R": (0.162, "CORE TIEHIGH", [("H", "OUTPUT", "SIGNAL")]),
    "NAND2x1_ASAP7_75t_R": (0.324, "CORE", [("A", "INPUT", "SIGNAL"), ("B", "INPUT", "SIGNAL"),
                                             ("Y", "OUTPUT", "SIGNAL")]),
    "NAND2x1_ASAP7_75t_SL": (0.324, "CORE", [("A", "INPUT", "SIGNAL"), ("B", "INPUT", "SIGNAL"),
                                              ("Y", "OUTPUT", "SIGNAL")]),
    "NOR2x1_ASAP7_75t_R": (0.324, "CORE", [("A", "INPUT", "SIGNAL"), ("B", "INPUT", "SIGNAL"),
                                            ("Y", "OUTPUT", "SIGNAL")]),
    "INVx1_ASAP7_75t_R": (0.162, "CORE", [("A", "INPUT", "SIGNAL"), ("Y", "OUTPUT", "SIGNAL")]),
    "BUFx4_ASAP7_75t_R": (0.378, "CORE", [("A", "INPUT", "SIGNAL"), ("Y", "OUTPUT", "SIGNAL")]),
    "SDFHx1_ASAP7_75t_R": (1.350, "CORE", [("CLK", "INPUT", "CLOCK"), ("D", "INPUT", "SIGNAL"),
                                            ("SE", "INPUT", "SIGNAL"), ("SI", "INPUT", "SIGNAL"),
                                            ("QN", "OUTPUT", "SIGNAL")]),
    "ICGx1_ASAP7_75t_R": (0.972, "CORE", [("CLK", "INPUT", "CLOCK"), ("ENA", "INPUT", "SIGNAL"),
                                           ("SE", "INPUT", "SIGNAL"), ("GCLK", "OUTPUT", "SIGNAL")]),
    "TAPCELL_ASAP7_75t_R": (0.108, "CORE WELLTAP", []),
    "FILLER_ASAP7_75t_R": (0.108, "CORE SPACER", []),
    "DECAPx1_ASAP7_75t_R": (0.216, "CORE SPACER", []),
}
SIZES = {name: round(width * UNITS) for name, (width, kind, pins) in CELLS.items()}
MACROS = {"testram_32x8": (8.064, 10.8, 1.89), "testrom_32x8": (8.064, 8.1, 2.16)}
SIZES.update({name: round(width * UNITS) for name, (width, height, channel) in MACROS.items()})
MIX = [("tielo", "TIELOx1_ASAP7_75t_R", "-"), ("tiehi", "TIEHIx1_ASAP7_75t_R", "-"),
       ("nand2_0", "NAND2x1_ASAP7_75t_R", "low"), ("nor2_0", "NOR2x1_ASAP7_75t_R", "high"),
       ("inv_0", "INVx1_ASAP7_75t_R", "low"), ("flop_0", "SDFHx1_ASAP7_75t_R", "low")]
INPUTS = {"nand2_0": ["A", "B"], "nor2_0": ["A", "B"], "inv_0": ["A"], "flop_0": ["D", "SI", "SE"]}


def site(um):
    return CORE_X + round((um * UNITS - CORE_X) / SITE_WIDTH) * SITE_WIDTH


def row(um):
    return CORE_Y + round((um * UNITS - CORE_Y) / ROW_HEIGHT) * ROW_HEIGHT


def orient(y):
    return "N" if (y - CORE_Y) // ROW_HEIGHT % 2 == 0 else "FS"


class Design:
    def __init__(self):
        self.components = {}
        self.nets = {}
        self.blockages = []
        self.pins = ["clk", "en", "scan_en", "scan_in", "din"]

    def place(self, name, master, x_um, y_um):
        x, y = site(x_um), row(y_um)
        self.components[name] = [master, x, y, orient(y)]

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def disconnect(self, instance, pin):
        for net, connections in self.nets.items():
            if (instance, pin) in connections:
                connections.remove((instance, pin))
                return net
        raise KeyError(f"{instance} {pin}")

    def remove(self, instance):
        del self.components[instance]
        for net in list(self.nets):
            self.nets[net] = [item for item in self.nets[net] if item[0] != instance]
            if not self.nets[net]:
                del self.nets[net]


def add_cluster(design, cluster, x_um, y_um, leaf):
    x = site(x_um)
    for role, master, inputs in MIX:
        name = f"spare_{cluster}_{role}"
        design.components[name] = [master, x, row(y_um), orient(row(y_um))]
        x += SIZES[master]
        if role == "tielo":
            design.connect(f"spare_{cluster}_lo", name, "L")
        elif role == "tiehi":
            design.connect(f"spare_{cluster}_hi", name, "H")
        else:
            for pin in INPUTS[role]:
                design.connect(f"spare_{cluster}_{'lo' if inputs == 'low' else 'hi'}", name, pin)
    design.connect(leaf, f"spare_{cluster}_flop_0", "CLK")


def good():
    design = Design()

    # Memories and their hold strips
    design.components["u_ram_a"] = ["testram_32x8", 20088, 2160, "N"]
    design.components["u_rom_b"] = ["testrom_32x8", 44064, 13500, "N"]
    design.blockages = [(18738, 2160, 19548, 12960), (42444, 13500, 43524, 21600)]

    # Clock tree: one gated branch and an inverter pair
    design.place("clkbuf_0", "BUFx4_ASAP7_75t_R", 34.0, 8.0)
    design.place("clkbuf_1_0", "BUFx4_ASAP7_75t_R", 10.0, 9.0)
    design.place("clkbuf_1_1", "BUFx4_ASAP7_75t_R", 31.0, 17.0)
    design.place("clkinv_1_2a", "INVx1_ASAP7_75t_R", 50.0, 6.0)
    design.place("clkinv_1_2b", "INVx1_ASAP7_75t_R", 54.0, 10.5)
    design.place("u_gate", "ICGx1_ASAP7_75t_R", 12.0, 14.0)
    design.connect("clk", "PIN", "clk")
    design.connect("clk", "clkbuf_0", "A")
    for sink in (("clkbuf_0", "Y"), ("clkbuf_1_0", "A"), ("clkbuf_1_1", "A"), ("clkinv_1_2a", "A"),
                 ("u_gate", "CLK")):
        design.connect("clknet_0", *sink)
    design.connect("clknet_1_0", "clkbuf_1_0", "Y")
    design.connect("clknet_1_1", "clkbuf_1_1", "Y")
    design.connect("clknet_1_2n", "clkinv_1_2a", "Y")
    design.connect("clknet_1_2n", "clkinv_1_2b", "A")
    design.connect("clknet_1_2", "clkinv_1_2b", "Y")
    design.connect("gclk", "u_gate", "GCLK")
    design.connect("en", "PIN", "en")
    design.connect("en", "u_gate", "ENA")
    design.connect("scan_en", "PIN", "scan_en")
    design.connect("scan_en", "u_gate", "SE")

    # Logic
    design.place("u_logic_0", "NAND2x1_ASAP7_75t_R", 5.0, 5.0)
    design.place("u_logic_1", "INVx1_ASAP7_75t_R", 30.0, 19.5)
    design.place("u_logic_2", "NAND2x1_ASAP7_75t_R", 57.0, 18.0)
    design.place("u_reg_0", "SDFHx1_ASAP7_75t_R", 10.0, 10.5)
    design.place("u_reg_1", "SDFHx1_ASAP7_75t_R", 33.0, 17.5)
    design.place("u_reg_2", "SDFHx1_ASAP7_75t_R", 56.0, 5.0)
    design.place("u_reg_g", "SDFHx1_ASAP7_75t_R", 13.0, 15.0)
    design.place("hold_0", "BUFx4_ASAP7_75t_R", 18.8, 2.5)
    for register, leaf in (("u_reg_0", "clknet_1_0"), ("u_reg_1", "clknet_1_1"), ("u_reg_2", "clknet_1_2"),
                           ("u_reg_g", "gclk")):
        design.connect(leaf, register, "CLK")
        design.connect("scan_en", register, "SE")
    design.connect("scan_in", "PIN", "scan_in")
    design.connect("scan_in", "u_reg_0", "SI")
    design.connect("n_0", "u_logic_0", "Y")
    design.connect("n_0", "u_reg_0", "D")
    for sink in (("u_reg_0", "QN"), ("u_logic_0", "A"), ("u_logic_0", "B"), ("u_logic_1", "A"), ("u_reg_1", "SI")):
        design.connect("n_1", *sink)
    for sink in (("u_logic_1", "Y"), ("u_reg_1", "D"), ("u_logic_2", "A"), ("u_logic_2", "B")):
        design.connect("n_2", *sink)
    for sink in (("u_logic_2", "Y"), ("u_reg_2", "D"), ("u_reg_g", "D"), ("hold_0", "A")):
        design.connect("n_3", *sink)
    design.connect("din", "PIN", "din")
    design.connect("din", "u_ram_a", "din")
    design.connect("n_4", "hold_0", "Y")
    design.connect("n_4", "u_rom_b", "addr[0]")

    # Cells that reach does not judge
    design.place("PHY_TAP_71", "TAPCELL_ASAP7_75t_R", 2.16, 21.33)
    design.place("FILLER_71_2", "FILLER_ASAP7_75t_R", 2.268, 21.33)
    design.place("DECAP_71_3", "DECAPx1_ASAP7_75t_R", 2.376, 21.33)

    # Spare clusters
    add_cluster(design, "01", 7.0, 7.83, "clknet_1_0")
    add_cluster(design, "02", 28.5, 15.66, "clknet_1_1")
    add_cluster(design, "03", 53.0, 11.61, "clknet_1_2")
    design.connect("spare_01_nand2_0_y", "spare_01_nand2_0", "Y")
    return design


def variants():
    base = good()
    cases = {"good": base}

    design = copy.deepcopy(base)
    for name in [name for name in design.components if name.startswith("spare_02_")]:
        design.remove(name)
    cases["no_cluster_02"] = design

    design = copy.deepcopy(base)
    design.remove("spare_02_inv_0")
    cases["missing_cell"] = design

    design = copy.deepcopy(base)
    design.components["spare_03_nand2_0"][0] = "NAND2x1_ASAP7_75t_SL"
    cases["slvt_cell"] = design

    design = copy.deepcopy(base)
    design.disconnect("spare_01_nand2_0", "A")
    design.connect("spare_02_lo", "spare_01_nand2_0", "A")
    cases["tie_other_cluster"] = design

    design = copy.deepcopy(base)
    design.disconnect("spare_01_nand2_0", "B")
    cases["input_open"] = design

    design = copy.deepcopy(base)
    design.connect("n_2", "spare_03_inv_0", "Y")
    cases["output_loaded"] = design

    design = copy.deepcopy(base)
    design.components["clkbuf_1_1"][1] = site(41.0)
    cases["flop_far"] = design

    design = copy.deepcopy(base)
    design.disconnect("spare_02_flop_0", "CLK")
    design.connect("gclk", "spare_02_flop_0", "CLK")
    cases["flop_gated"] = design

    design = copy.deepcopy(base)
    design.disconnect("spare_03_flop_0", "CLK")
    design.connect("clknet_1_2n", "spare_03_flop_0", "CLK")
    cases["flop_inverted"] = design

    design = copy.deepcopy(base)
    for name in design.components:
        if name.startswith("spare_03_"):
            design.components[name][1] += site(5.0) - site(2.0)
    cases["open_end_far"] = design

    design = copy.deepcopy(base)
    design.components["u_rom_c"] = ["testrom_32x8", site(17.0), 13500, "N"]
    cases["closed_channel"] = design

    design = copy.deepcopy(base)
    design.place("spare_01_nand3_0", "NAND2x1_ASAP7_75t_R", 9.0, 7.29)
    cases["bad_name"] = design

    design = copy.deepcopy(base)
    for name in [name for name in design.components if name.startswith("spare_")]:
        design.remove(name)
    cases["no_spares"] = design
    return cases


# Release 1.3: a NOR2 and a flop of the spares take part in a change
EDITS = [
    ("spare_02_nor2_0", "A", "spare_02_hi", "n_2", "term input"),
    ("spare_02_nor2_0", "B", "spare_02_hi", "spare_02_lo", "held low, so the NOR2 inverts A"),
    ("spare_02_nor2_0", "Y", "-", "eco2_n2b", "inverted n_2"),
    ("u_reg_1", "D", "n_2", "eco2_n2b", "the register takes the inverted term"),
    ("spare_03_flop_0", "D", "spare_03_lo", "n_3", "a cycle of delay on n_3"),
    ("spare_03_flop_0", "SI", "spare_03_lo", "spare_03_lo", "held low"),
    ("spare_03_flop_0", "SE", "spare_03_lo", "spare_03_lo", "held low"),
    ("spare_03_flop_0", "QN", "-", "eco2_q", "delayed n_3"),
    ("u_logic_2", "B", "n_2", "eco2_q", "the gate takes the delayed bit"),
]


def apply_edits(design, edits):
    for instance, pin, from_net, to_net, reason in edits:
        if from_net != "-":
            design.disconnect(instance, pin)
        else:
            for net in [net for net, connections in design.nets.items() if connections == [(instance, pin)]]:
                del design.nets[net]
        design.connect(to_net, instance, pin)
    return design


def eco_variants():
    cases = {"eco_good": apply_edits(good(), EDITS)}

    design = apply_edits(good(), EDITS)
    design.disconnect("spare_01_inv_0", "A")
    design.connect("n_0", "spare_01_inv_0", "A")
    cases["eco_unlisted"] = design
    return cases


def write_edits(path, edits, junk=None):
    lines = ["# instance\tpin\tfrom_net\tto_net\treason"] + ["\t".join(row) for row in edits]
    if junk:
        lines.append(junk)
    path.write_text("\n".join(lines) + "\n")


def write_def(design, path, nets_section=True, junk=None):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", "DIEAREA ( 0 0 ) ( 64800 23760 ) ;"]
    for index in range(ROWS):
        y = CORE_Y + index * ROW_HEIGHT
        lines.append(f"ROW ROW_{index} asap7sc7p5t {CORE_X} {y} {orient(y)} DO {SITES} BY 1 STEP {SITE_WIDTH} 0 ;")
    lines.append(f"COMPONENTS {len(design.components)} ;")
    for name, (master, x, y, orientation) in design.components.items():
        source = "+ SOURCE DIST " if master.startswith(("TAPCELL", "FILLER", "DECAP")) else ""
        lines.append(f"    - {name} {master} {source}+ PLACED ( {x} {y} ) {orientation} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(design.pins)} ;")
    for pin in design.pins:
        lines.append(f"    - {pin} + NET {pin} + DIRECTION INPUT + USE {'CLOCK' if pin == 'clk' else 'SIGNAL'}")
        lines.append("      + PORT")
        lines.append("        + LAYER M4 ( -12 -12 ) ( 12 12 )")
        lines.append("        + PLACED ( 0 12000 ) N ;")
    lines.append("END PINS")
    lines.append(f"BLOCKAGES {len(design.blockages)} ;")
    for x0, y0, x1, y1 in design.blockages:
        lines.append(f"    - PLACEMENT + SOFT RECT ( {x0} {y0} ) ( {x1} {y1} ) ;")
    lines.append("END BLOCKAGES")
    if nets_section:
        lines.append(f"NETS {len(design.nets)} ;")
        for net, connections in design.nets.items():
            pairs = [f"( {instance} {pin} )" for instance, pin in connections]
            use = "CLOCK" if net.startswith(("clk", "gclk")) else "SIGNAL"
            # Long lists wrap, and the tie nets carry a route, as the router writes them
            lines.append(f"    - {net} {' '.join(pairs[:3])}")
            for start in range(3, len(pairs), 3):
                lines.append(f"      {' '.join(pairs[start:start + 3])}")
            if net.endswith("_lo"):
                lines.append(f"      + USE {use}")
                lines.append("      + ROUTED M2 ( 1000 1000 ) ( 2000 * )")
                lines.append("      NEW M1 ( 1000 1000 ) VIA12 ;")
            else:
                lines[-1] += f" + USE {use} ;"
            if junk and net == "n_0":
                lines.append(junk)
        lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def write_cells_lef(path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "", "SITE asap7sc7p5t", "  CLASS CORE ;",
             "  SIZE 0.054 BY 0.270 ;", "END asap7sc7p5t", ""]
    for name, (width, kind, pins) in CELLS.items():
        lines += [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {width:.3f} BY 0.27 ;", "  SITE asap7sc7p5t ;"]
        for pin, direction, use in pins + [("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                      "      LAYER M1 ;", "      RECT 0.000 0.000 0.018 0.018 ;", "    END", f"  END {pin}"]
        lines += [f"END {name}", ""]
    lines.append("END LIBRARY")
    path.write_text("\n".join(lines) + "\n")


def write_macro_lef(path, east_pin=None):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "PROPERTYDEFINITIONS", "  MACRO depth INTEGER ;",
             "END PROPERTYDEFINITIONS", ""]
    for name, (width, height, channel) in MACROS.items():
        lines += [f"MACRO {name}", "  PROPERTY depth 32 ;", f"  SIZE {width:.3f} BY {height:.3f} ;", "  CLASS BLOCK ;"]
        pins = [("clk", "INPUT", "CLOCK"), ("din", "INPUT", "SIGNAL"), ("addr[0]", "INPUT", "SIGNAL"),
                ("dout", "OUTPUT", "SIGNAL")]
        for number, (pin, direction, use) in enumerate(pins):
            y = 0.048 + 0.144 * number
            x0, x1 = (width - 0.024, width) if pin == east_pin else (0.0, 0.024)
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                      "      LAYER M4 ;", f"      RECT {x0:.3f} {y:.3f} {x1:.3f} {y + 0.024:.3f} ;", "    END",
                      f"  END {pin}"]
        lines += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "    PORT", "      LAYER M4 ;",
                  f"      RECT 0.000 1.000 {width:.3f} 1.096 ;", "    END", "  END VDD",
                  "  OBS", "    LAYER M1 ;", f"    RECT 0 0 {width:.3f} {height:.3f} ;", "  END",
                  f"END {name}", ""]
    lines.append("END LIBRARY")
    path.write_text("\n".join(lines) + "\n")


def main(folder):
    for name, design in variants().items():
        write_def(design, folder / f"{name}.def")
    base = good()
    write_def(base, folder / "unparsed.def", junk="      ( u_logic_0 Y ) stray text")
    write_def(base, folder / "no_nets.def", nets_section=False)
    for name, design in eco_variants().items():
        write_def(design, folder / f"{name}.def")
    write_edits(folder / "edits_good.tsv", EDITS)
    write_edits(folder / "edits_left_tied.tsv",
                EDITS + [("spare_01_inv_0", "A", "spare_01_lo", "spare_01_lo", "held low for a later use")])
    write_edits(folder / "edits_row_dropped.tsv", EDITS[1:])
    wrong = [row if row[0] != "u_reg_1" else row[:3] + ("eco2_q",) + row[4:] for row in EDITS]
    write_edits(folder / "edits_wrong_net.tsv", wrong)
    write_edits(folder / "edits_missing_cell.tsv",
                EDITS + [("spare_04_inv_0", "A", "spare_04_lo", "n_1", "a cluster that is not there")])
    write_edits(folder / "edits_unparsed.tsv", EDITS, junk="u_reg_0 D n_0 eco2_n0 written with spaces")
    write_cells_lef(folder / "cells.lef")
    write_macro_lef(folder / "macros.lef")
    write_macro_lef(folder / "macros_two_edges.lef", east_pin="dout")

    widths = " ".join(f"{name} {channel}" for name, (width, height, channel) in MACROS.items())
    settings = f"# Test settings\n\nset channel_widths {{{widths}}}\nset macro_halo 0.54\n"
    (folder / "settings.tcl").write_text(settings)
    (folder / "settings_no_widths.tcl").write_text(settings.replace(f"set channel_widths {{{widths}}}\n", ""))
    (folder / "mix.tsv").write_text("# Test cluster\n# role\tmaster\tinputs\n"
                                  + "".join(f"{role}\t{master}\t{inputs}\n" for role, master, inputs in MIX))
    chains = ["# chain scan_in scan_out length, then the registers from scan_in to scan_out",
              "chain 0 scan_in[0] scan_out[0] 4", "u_reg_0", "u_reg_1", "u_reg_2", "u_reg_g"]
    (folder / "chains.txt").write_text("\n".join(chains) + "\n")
    (folder / "chains_with_spare.txt").write_text("\n".join(chains[:3] + ["spare_01_flop_0"] + chains[3:]) + "\n")


if __name__ == "__main__":
    main(Path(sys.argv[1]) if len(sys.argv) > 1 else HERE)

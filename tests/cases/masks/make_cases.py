#!/usr/bin/env python3
"""Mask check test cases: writes the GDS files with the klayout module, and the DEF and layer map, beside it"""

import sys
from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent
DBU = 0.00025
SITE = 216
ROW = 1080

# Layer numbers as in the kit, names in the layer properties form
LAYERS = {
    "Gate drawing": (7, 0), "Active drawing": (11, 0), "V0 drawing": (18, 0), "M1 drawing": (19, 0),
    "M1 pin": (19, 251), "M2 drawing": (20, 0), "V1 drawing": (21, 0), "M3 drawing": (30, 0),
    "M4 label": (40, 2), "M7 drawing": (70, 0), "V7 drawing": (75, 0), "M8 drawing": (80, 0),
    "SDT drawing": (88, 0), "M9 drawing": (90, 0), "M9 label": (90, 2), "BOUNDARY drawing": (100, 0),
}
LEFDEF_MAP = [("DIEAREA", (235, 0)), ("M1", (19, 0)), ("M2", (20, 0))]


class Builder:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("block")

    def shapes(self, cell, name):
        return cell.shapes(self.layout.layer(*(LAYERS[name] if name in LAYERS else dict(LEFDEF_MAP)[name])))


def build(variant="base"):
    builder = Builder()
    layout, top = builder.layout, builder.top

    # Standard cell
    inverter = layout.create_cell("INVx1")
    gate_width = 120 if variant == "cell_edited" else 80
    builder.shapes(inverter, "Gate drawing").insert(db.Box(176, 0, 176 + gate_width, ROW))
    builder.shapes(inverter, "Active drawing").insert(db.Box(0, 120, 432, 960))
    builder.shapes(inverter, "V0 drawing").insert(db.Box(100, 400, 172, 472))
    builder.shapes(inverter, "M1 drawing").insert(db.Box(80, 300, 152, 780))
    builder.shapes(inverter, "M1 pin").insert(db.Box(80, 300, 152, 780))

    # Vias
    via12 = layout.create_cell("VIA12")
    builder.shapes(via12, "M1 drawing").insert(db.Box(-36, -52, 36, 52))
    builder.shapes(via12, "V1 drawing").insert(db.Box(-36, -36, 36, 36))
    builder.shapes(via12, "M2 drawing").insert(db.Box(-52, -36, 52, 36))
    via78 = layout.create_cell("VIA78")
    builder.shapes(via78, "M7 drawing").insert(db.Box(-160, -160, 160, 160))
    builder.shapes(via78, "V7 drawing").insert(db.Box(-128, -128, 128, 128))
    builder.shapes(via78, "M8 drawing").insert(db.Box(-160, -160, 160, 160))

    # Cell placements
    shift = SITE if variant == "cell_moved" else 0
    places = [(db.Trans(db.Vector(8640 + shift, 8640))), (db.Trans(db.Trans.M0, db.Vector(9504, 8640 + 2 * ROW))),
              (db.Trans(db.Vector(10368, 8640 + ROW)))]
    if variant == "reordered":
        places.reverse()
    for trans in places:
        top.insert(db.CellInstArray(inverter.cell_index(), trans))
    vias = [(8760, 9120), (9780, 9120), (10500, 10200)]
    if variant == "metal_change":
        vias.append((11400, 9120))
    for x, y in vias:
        top.insert(db.CellInstArray(via12.cell_index(), db.Trans(db.Vector(x, y))))
    top.insert(db.CellInstArray(via78.cell_index(), db.Trans(db.Vector(14000, 12000)), db.Vector(0, 4000),
                                db.Vector(0, 0), 2, 1))

    # Routing
    wires = [[(8760, 9120), (9780, 9120)], [(9780, 9120), (9780, 10200), (10500, 10200)]]
    if variant == "metal_change":
        wires.append([(9780, 9120), (11400, 9120)])
    if variant == "reordered":
        wires.reverse()
    for points in wires:
        builder.shapes(top, "M2 drawing").insert(db.Path([db.Point(x, y) for x, y in points], 72))
    m3_x = 12096 if variant == "metal_change" else 12000
    builder.shapes(top, "M3 drawing").insert(db.Path([db.Point(m3_x, 8000), db.Point(m3_x, 16000)], 72))
    label_x = 15000 if variant == "metal_change" else 14800
    builder.shapes(top, "M4 label").insert(db.Text("pkt_valid", db.Trans(db.Vector(label_x, 400))))

    # Supply straps and their labels
    strap_width = 1000 if variant == "strap_wider" else 864
    builder.shapes(top, "M8 drawing").insert(db.Box(4000, 11568, 20000, 11568 + strap_width))
    builder.shapes(top, "M8 drawing").insert(db.Box(4000, 15568, 20000, 16432))
    builder.shapes(top, "M9 drawing").insert(db.Box(13568, 4000, 14432, 20000))
    if variant != "dropped_label":
        builder.shapes(top, "M9 label").insert(db.Text("VDD", db.Trans(db.Vector(14000, 4400))))

    # Outline
    builder.shapes(top, "DIEAREA").insert(db.Box(0, 0, 24000, 24000))
    builder.shapes(top, "BOUNDARY drawing").insert(db.Box(0, 0, 24000, 24000))

    if variant == "new_layer":
        builder.shapes(top, "SDT drawing").insert(db.Box(8640, 8640, 9504, 9720))
    if variant == "unmapped":
        top.shapes(layout.layer(250, 0)).insert(db.Box(0, 0, 100, 100))
    if variant == "two_tops":
        layout.create_cell("loose").shapes(layout.layer(*LAYERS["M2 drawing"])).insert(db.Box(0, 0, 100, 100))
    return layout


VARIANTS = ("base", "reordered", "metal_change", "cell_moved", "cell_edited", "strap_wider", "new_layer",
            "dropped_label", "unmapped", "two_tops")


def write_gds(layout, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = "CASES"
    layout.write(str(path), options)


def write_def(path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN block ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 6000 6000 ) ;",
             "ROW ROW_0 asap7sc7p5t 2160 2160 N DO 20 BY 1 STEP 54 0 ;",
             "ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 20 BY 1 STEP 54 0 ;",
             "ROW ROW_2 asap7sc7p5t 2160 2700 N DO 20 BY 1 STEP 54 0 ;",
             "COMPONENTS 4 ;",
             "    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;",
             "    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;",
             "    - u_inv_1 INVx1_ASAP7_75t_R",
             "      + PLACED ( 2376 2430 ) FS ;",
             "    - u_inv_2 INVx1_ASAP7_75t_R + PLACED ( 2592 2700 ) N ;",
             "END COMPONENTS",
             "NETS 1 ;",
             "    - n_0 ( u_inv_0 Y ) ( u_inv_1 A ) + USE SIGNAL ;",
             "END NETS",
             "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def write_platform(folder):
    folder.mkdir(parents=True, exist_ok=True)
    entries = []
    for name, (layer, datatype) in LAYERS.items():
        entries += [" <properties>", f"  <name>{layer:<4} / {datatype:<5} {name}</name>",
                    f"  <source>{layer}/{datatype}@1</source>", " </properties>"]
    properties = ['<?xml version="1.0" encoding="utf-8"?>', "<layer-properties>"] + entries + ["</layer-properties>"]
    (folder / "cases.lyp").write_text("\n".join(properties) + "\n")
    layer_map = ";".join(f"'{name} : {layer}/{datatype}'" for name, (layer, datatype) in LEFDEF_MAP)
    technology = ['<?xml version="1.0" encoding="utf-8"?>', "<technology>", " <name>cases</name>",
                  " <reader-options>", "  <lefdef>", f"   <layer-map>layer_map({layer_map})</layer-map>",
                  "  </lefdef>", " </reader-options>", "</technology>"]
    (folder / "cases.lyt").write_text("\n".join(technology) + "\n")


def main(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for variant in VARIANTS:
        write_gds(build(variant), folder / f"{variant}.gds")
    write_def(folder / "base.def")
    write_platform(folder / "platform" / "KLayout")


if __name__ == "__main__":
    main(Path(sys.argv[1]) if len(sys.argv) > 1 else HERE)

# ECO layout picture
# Run as: klayout -zz -r flow/eco1_picture.py -rd def=FINAL.def -rd cells=eco1_cells.txt -rd png=OUT.png
# The die and the memories are drawn from the DEF, and every cell that the ECO
# added is marked by a box of 2 um around its origin.

import re

import pya

# Memory outlines (um), as their LEF gives them
MACRO_SIZES = {"fakeram7_128x64": (16.72, 21.6), "fakeregfile_128x64": (8.36, 33.6)}

def_path = globals()["def"]
cells_path = globals()["cells"]
png_path = globals()["png"]

# Read the added cells
added = set()
with open(cells_path) as stream:
    for line in stream:
        words = line.split()
        if len(words) >= 2 and words[0] == "added":
            added.add(words[1].replace("\\", ""))

# Read the die, the memories and the added cells' places
units = 1000.0
die = None
macros = []
marks = []
in_components = False
with open(def_path) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = pya.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if not match:
                continue
            name, master, x, y = match.group(1).replace("\\", ""), match.group(2), int(match.group(3)), int(match.group(4))
            if master in MACRO_SIZES:
                width, height = MACRO_SIZES[master]
                macros.append(pya.DBox(x / units, y / units, x / units + width, y / units + height))
            if name in added:
                marks.append(pya.DBox(x / units - 1.0, y / units - 1.0, x / units + 1.0, y / units + 1.0))
if die is None:
    raise RuntimeError(f"no DIEAREA in {def_path}")

# Draw
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco1")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
mark_layer = layout.layer(3, 0)
top.shapes(die_layer).insert(die)
for box in macros:
    top.shapes(macro_layer).insert(box)
for box in marks:
    top.shapes(mark_layer).insert(box)

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for layer, fill, frame in ((die_layer, "#f2f2f2", "#000000"), (macro_layer, "#9bbbd4", "#3b6e91"),
                           (mark_layer, "#e8201a", "#a00000")):
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die.enlarged(2.0, 2.0))
view.save_image(png_path, 1600, 1000)
print(f"eco1 picture: {len(marks)} added cells marked of {len(added)} listed, {len(macros)} memories, {png_path}")

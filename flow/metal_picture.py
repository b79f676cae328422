# Metal-only change picture
# Run as: klayout -zz -r flow/metal_picture.py -rd def=FINAL.def -rd cells=metal_cells.txt -rd png=OUT.png
# The die, the memories and every spare cell are drawn from the DEF. A used
# spare gets a red box of 8 um around its origin, so that it shows at the
# size of the whole block.

import re

import pya

# Memory outlines (um), as their LEF gives them
MACRO_SIZES = {"fakeram7_128x64": (16.72, 21.6), "fakeregfile_128x64": (8.36, 33.6)}
MARK = 4.0
SPARE = 0.6

def_path = globals()["def"]
cells_path = globals()["cells"]
png_path = globals()["png"]

# Read the used spares
used = set()
with open(cells_path) as stream:
    for line in stream:
        words = line.split()
        if len(words) >= 2 and words[0] == "used":
            used.add(words[1].replace("\\", ""))
if not used:
    raise RuntimeError(f"no used spare in {cells_path}")

# Read the die, the memories and the spares' places
units = 1000.0
die = None
macros = []
spares = []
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
            name, master = match.group(1).replace("\\", ""), match.group(2)
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            if master in MACRO_SIZES:
                width, height = MACRO_SIZES[master]
                macros.append(pya.DBox(x, y, x + width, y + height))
            if name in used:
                marks.append(pya.DBox(x - MARK, y - MARK, x + MARK, y + MARK))
                used.discard(name)
            elif name.startswith("spare_"):
                spares.append(pya.DBox(x - SPARE, y - SPARE, x + SPARE, y + SPARE))
if die is None:
    raise RuntimeError(f"no DIEAREA in {def_path}")
if used:
    raise RuntimeError(f"used spares not in {def_path}: {', '.join(sorted(used))}")

# Draw
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("metal")
layers = []
for number, boxes, fill, frame in ((1, [die], "#f2f2f2", "#000000"), (2, macros, "#9bbbd4", "#3b6e91"),
                                   (3, spares, "#7a7a7a", "#4a4a4a"), (4, marks, "#e8201a", "#a00000")):
    layer = layout.layer(number, 0)
    for box in boxes:
        top.shapes(layer).insert(box)
    layers.append((layer, fill, frame))

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for layer, fill, frame in layers:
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
print(f"metal picture: {len(marks)} used spares marked among {len(spares) + len(marks)} spares, wrote {png_path}")

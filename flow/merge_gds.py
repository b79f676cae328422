# GDS merge

import glob
import os
import re
import sys

import pya

def_path = globals()["def"]
gds_path = globals()["gds"]
platform = globals()["platform"]
allow_empty = re.compile(globals().get("allow_empty", "fake.*"))

# Read the DEF with the kit's layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(platform, "lef", "fakeregfile_128x64.lef"),
    os.path.join(platform, "lef", "fakeram7_128x64.lef")]
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"merge: read {def_path}, top cell {top.name}, {layout.cells()} cells")

# Replace each cell's abstract with its layout
sources = {}
libraries = []
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        sources.setdefault(cell.name, cell)

macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))

used = {layout.cell(index).name for index in top.called_cells()} & macros
replaced = 0
emptied = []
missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if name in sources:
        cell.clear()
        cell.copy_tree(sources[name])
        replaced += 1
    elif allow_empty.fullmatch(name):
        cell.clear()
        emptied.append(name)
    else:
        missing.append(name)

# Stop on a cell that has neither a layout in the kit nor leave to stay empty
print(f"merge: {replaced} cells from the kit's layouts, {len(emptied)} left empty ({', '.join(emptied)})")
if missing:
    print(f"merge: no layout for {', '.join(missing)}")
    sys.exit(1)

layout.write(gds_path)
print(f"merge: wrote {gds_path}")

"""Stream the final DEF to GDS with the kit's cell layouts."""

import fnmatch
import os
import sys

import klayout.db as db

# Usage: python gds.py DEF GDS
def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech_file = os.path.join(platform, "KLayout", "asap7.lyt")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef",
)]
cell_gds = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
)]

# The macros are abstracts with no layout, so they stay empty cells in the GDS. Any other empty cell
# means a missing layout and stops the stream.
allowed_empty = ["fakeram_*", "fakeregfile_*"]

# Metal layers and the datatypes of drawn shapes and of pins
metal_layers = [19, 20] + [10 * n for n in range(3, 10)]
drawn, pin = 0, 251

for path in [def_file, tech_file] + lef_files + cell_gds:
    if not os.path.isfile(path):
        sys.exit(f"gds: cannot read {path}")

# Read the cell layouts
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
dbu = libraries[0].dbu
print(f"gds: {len(libraries)} cell libraries read, unit {dbu} um")

# Read the DEF with the kit's layer map
# The technology file names its LEFs relative to the DEF's folder, so they are given here in full, or
# the DEF's vias would be lost with only a warning.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = libraries
config.dbu = dbu
layout = db.Layout()
layout.dbu = dbu
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Check for empty cells
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() or cell.bbox().empty():
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
            continue
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# Copy the block's pin shapes to the drawn metal
# The reader puts the DEF's pins on the pin datatype alone. A wire of the level above would then stop
# short of metal that the rule decks see, so each pin shape is drawn on its layer too.
copied = 0
for number in metal_layers:
    source = layout.find_layer(number, pin)
    if source is None:
        continue
    target = layout.layer(number, drawn)
    for shape in top.shapes(source).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(target).insert(shape)
            copied += 1
print(f"gds: {copied} pin shapes copied to the drawn layers")

layout.write(gds_file)
print(f"gds: wrote {gds_file}")

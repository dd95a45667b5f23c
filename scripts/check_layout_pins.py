"""LEF pins against the GDS"""

import os
import re
import sys

import klayout.db as db

# Usage: python check_layout_pins.py LEF GDS
lef_file, gds_file = sys.argv[1:3]
tech_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")
failures = []


def fail(text):
    failures.append(text)
    if len(failures) <= 20:
        print(f"layout_pins: FAIL {text}")


for path in (lef_file, gds_file, tech_file):
    if not os.path.isfile(path):
        sys.exit(f"layout_pins: FAIL cannot read {path}")

# Read the kit's layer numbers
with open(tech_file) as file:
    entries = re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", file.read())
layer_map = {name: (int(layer), int(datatype)) for name, layer, datatype in entries}
if "M1.PIN" not in layer_map:
    sys.exit(f"layout_pins: FAIL no pin layers in the layer map of {tech_file}")

# Read the abstract
# Only the block's macro is read: its size, each pin's rectangles and the obstructions.
pins = []
obstructions = {}
size = None
section = None
pin_name = None
layer = None
with open(lef_file) as file:
    for number, line in enumerate(file, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            section, pin_name = "pin", words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and len(words) > 1 and words[1] == pin_name:
            section = None
        elif keyword == "END" and section == "obs":
            section = None
        elif keyword == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif keyword == "RECT" and section in ("pin", "obs"):
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pins.append((pin_name, layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
if size is None or not pins:
    sys.exit(f"layout_pins: FAIL {lef_file} has no macro size or no pins")
names = {name for name, _, _ in pins}
print(f"layout_pins: {lef_file}: {len(names)} pins with {len(pins)} rectangles, "
      f"obstructions on {', '.join(sorted(obstructions))}")

# Read the layout
layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "mtf":
    sys.exit(f"layout_pins: FAIL {gds_file} has top cells {[cell.name for cell in tops]}, not mtf alone")
top = tops[0]
print(f"layout_pins: {gds_file}: top cell {top.name}, unit {layout.dbu} um")


def to_box(box):
    return db.Box(*(round(value / layout.dbu) for value in box))


def layer_index(name):
    layer_number, datatype = layer_map[name]
    return layout.find_layer(layer_number, datatype)


# Check the outline
outline = top.bbox()
die = db.Box(0, 0, round(size[0] / layout.dbu), round(size[1] / layout.dbu))
if not die.contains(outline.p1) or not die.contains(outline.p2):
    fail(f"the layout {outline} reaches outside the abstract's size {size[0]} by {size[1]} um")

# Match every pin rectangle of the abstract
# Each must be a pin shape of the same layer at the same place, and lie on drawn metal.
matched = set()
for name, layer, box in pins:
    pin_layer = layer_index(f"{layer}.PIN")
    drawn_layer = layer_index(layer)
    target = to_box(box)
    if pin_layer is None or drawn_layer is None:
        fail(f"{name}: the layout has no {layer} pin or drawn layer")
        continue
    found = [shape for shape in top.shapes(pin_layer).each_overlapping(target) if shape.bbox() == target]
    if not found:
        fail(f"{name}: no {layer} pin shape at {box}")
        continue
    matched.add((layer, target.to_s()))
    metal = db.Region([shape.polygon for shape in top.shapes(drawn_layer).each_overlapping(target) if shape.polygon])
    if not (db.Region(target) - metal).is_empty():
        fail(f"{name}: the {layer} pin at {box} is not on drawn {layer}")
print(f"layout_pins: {len(matched)} of {len(pins)} pin rectangles found in the layout")

# Find pin shapes that the abstract lacks
extra = 0
for layer_name in sorted({layer for _, layer, _ in pins} | {f"M{n}" for n in range(1, 10)}):
    pin_layer = layer_index(f"{layer_name}.PIN")
    if pin_layer is None:
        continue
    for shape in top.shapes(pin_layer).each():
        if (layer_name, shape.bbox().to_s()) not in matched:
            extra += 1
            fail(f"pin shape {shape.dbbox()} on {layer_name} is not in the abstract")
print(f"layout_pins: {extra} pin shapes of the layout are not in the abstract")

# Cover the chip grid layers
# M8 and M9 are left open for the chip's wires, so every shape of the block there must lie under the
# abstract's obstructions or pins.
for layer_name in ("M8", "M9"):
    drawn_layer = layer_index(layer_name)
    if drawn_layer is None:
        continue
    metal = db.Region(top.begin_shapes_rec(drawn_layer))
    covered = db.Region()
    for box in obstructions.get(layer_name, []):
        covered.insert(to_box(box))
    for _, layer, box in pins:
        if layer == layer_name:
            covered.insert(to_box(box))
    uncovered = metal - covered
    if not uncovered.is_empty():
        fail(f"{uncovered.count()} shapes on {layer_name} lie outside the abstract's obstructions and pins, "
             f"first at {uncovered.bbox()}")
    print(f"layout_pins: {layer_name}: {metal.count()} shapes, {uncovered.count()} outside the abstract")

if failures:
    print(f"layout_pins: FAIL {len(failures)} mismatches")
    sys.exit(1)
print(f"layout_pins: PASS every pin of {lef_file} is in {gds_file} on its layer and place")

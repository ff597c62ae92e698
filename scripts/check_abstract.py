#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# sky130 layers of the abstract with their GDS layer, and the datatypes of drawing, pins and labels
LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING = 20
PIN = 16
LABEL = 5
BOUNDARY = (235, 4)

parser = argparse.ArgumentParser(description="compare a block's LEF abstract with its GDS")
parser.add_argument("lef")
parser.add_argument("gds")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)


def read_lef(path):
    macro = None
    size = None
    origin = (0.0, 0.0)
    units = 1000
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                units = int(words[2])
            elif keyword == "MACRO":
                if macro is not None:
                    sys.exit(f"{path}:{number}: a second MACRO {words[1]}")
                macro = words[1]
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {}
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                values = words[1:]
                if keyword == "POLYGON" or len(values) != 4:
                    sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
                box = db.DBox(*(float(value) for value in values))
                if section == "pin":
                    pins[pin].setdefault(layer, []).append(box)
                elif section == "obs":
                    obstructions.setdefault(layer, []).append(box)
                else:
                    sys.exit(f"{path}:{number}: RECT outside a pin or obstruction")
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                section = None
                pin = None
            elif keyword == "END" and len(words) == 1 and section == "obs":
                section = None
    if macro is None or size is None or not pins:
        sys.exit(f"{path}: no MACRO with a SIZE and pins")
    return macro, size, origin, units, pins, obstructions


macro, size, origin, units, pins, obstructions = read_lef(arguments.lef)
layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(macro)
if top is None or len(layout.top_cells()) != 1:
    sys.exit(f"{arguments.gds}: no single top cell {macro}, found {[cell.name for cell in layout.top_cells()]}")
if abs(layout.dbu * units - 1) > 1e-9:
    fail(f"database units differ: GDS {layout.dbu} um, LEF {units} a micron")


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return []
    return list(top.shapes(index).each())


# outline
boundary = [shape.dbbox() for shape in shapes(*BOUNDARY)]
outline = db.DBox(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
if len(boundary) != 1:
    fail(f"GDS has {len(boundary)} boundary shapes on {BOUNDARY[0]}/{BOUNDARY[1]}")
elif boundary[0] != outline:
    fail(f"outline: LEF {outline}, GDS {boundary[0]}")
else:
    print(f"outline: {size[0]} x {size[1]} um in both")

# pins: every LEF shape is a pin shape of the GDS on its layer, with the pin's label on it,
# and the GDS has no pin shape or label that the LEF lacks
gds_pins = {}
gds_labels = {}
for name, number in LAYERS.items():
    gds_pins[name] = {shape.bbox() for shape in shapes(number, PIN) if shape.is_box() or shape.is_polygon()}
    gds_labels[name] = [(shape.text_string, shape.dtext.position()) for shape in shapes(number, LABEL) if shape.is_text()]

compared = 0
matched_shapes = {name: set() for name in LAYERS}
for pin, layers in sorted(pins.items()):
    if not layers:
        fail(f"{pin}: no shape in the LEF")
    for layer, boxes in layers.items():
        if layer not in LAYERS:
            fail(f"{pin}: pin on {layer}, which is no routing layer")
            continue
        for box in boxes:
            compared += 1
            if box.to_itype(layout.dbu) in gds_pins[layer]:
                matched_shapes[layer].add(box.to_itype(layout.dbu))
            else:
                fail(f"{pin}: LEF shape {box} on {layer} is no pin shape of the GDS")
        labelled = [position for text, position in gds_labels[layer] if text == pin]
        if not any(box.contains(position) for box in boxes for position in labelled):
            fail(f"{pin}: no GDS label on {layer} within its LEF shapes")

for layer, boxes in gds_pins.items():
    for box in sorted(boxes - matched_shapes[layer], key=str):
        fail(f"GDS pin shape {box.to_dtype(layout.dbu)} on {layer} is not in the LEF")
    for text, position in gds_labels[layer]:
        if layer not in pins.get(text, {}):
            fail(f"GDS label {text} on {layer} names no LEF pin on that layer")
print(f"pins: {len(pins)} in the LEF with {compared} shapes, "
      f"{sum(len(boxes) for boxes in gds_pins.values())} GDS pin shapes, "
      f"{sum(len(labels) for labels in gds_labels.values())} GDS labels")

# layers: every routing layer that the GDS uses is obstructed or carries pins in the LEF over
# all of its shapes, and the LEF names no layer that the GDS leaves empty
used = {}
for name, number in LAYERS.items():
    index = layout.find_layer(number, DRAWING)
    if index is not None and not top.bbox_per_layer(index).empty():
        used[name] = top.dbbox_per_layer(index)
covered = set(obstructions) | {layer for layers in pins.values() for layer in layers}
for name in LAYERS:
    if name in used and name not in covered:
        fail(f"{name} is drawn in the GDS but neither obstructed nor pinned in the LEF")
    elif name in covered and name not in used:
        fail(f"{name} is in the LEF but has no shapes in the GDS")
    elif name in used:
        region = db.Region()
        for box in obstructions.get(name, []) + [box for layers in pins.values() for box in layers.get(name, [])]:
            region.insert(box.to_itype(layout.dbu))
        extent = db.Region(used[name].to_itype(layout.dbu))
        if not (extent - region).is_empty():
            fail(f"{name}: GDS shapes within {used[name]} reach beyond the LEF's obstruction and pins")
print(f"layers: GDS draws {', '.join(used)}; LEF obstructs {', '.join(obstructions)}")

if failures:
    print("abstract check failed:")
    for message in failures[:40]:
        print(f"  {message}")
    if len(failures) > 40:
        print(f"  and {len(failures) - 40} more")
    sys.exit(1)
print("abstract check passed")

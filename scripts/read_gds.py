#!/usr/bin/env python3
import re
import sys

import klayout.db as db

# sky130 GDS numbers: drawing, pin and label datatypes of the routing layers
LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, LABEL = 20, 16, 5
BOUNDARY = (235, 4)
# Floorplan markers that the stream writes for blockages: routing blockages on met1 to met3, and placement.
MARKERS = {(68, 10), (69, 10), (70, 10), (15, 0)}

failures = []


def mismatch(message):
    failures.append(message)
    print("MISMATCH " + message)


def finish():
    print("read-back gds: " + (f"FAIL, {len(failures)} mismatches" if failures else "PASS"))
    sys.exit(1 if failures else 0)


def read_lef(path):
    macro = {"pins": {}, "obstructions": []}
    state = "top"
    pin = None
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.strip()
            words = line.rstrip(";").split()
            if not words:
                continue
            key = words[0]
            ending = key == "END" and words[1:]
            if state == "top" and key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            elif state == "top" and key == "UNITS":
                state = "units"
            elif state == "units" and key == "DATABASE":
                continue
            elif state == "units" and ending == ["UNITS"]:
                state = "top"
            elif state == "top" and key == "MACRO":
                macro["name"] = words[1]
                state = "macro"
            elif state == "top" and ending == ["LIBRARY"]:
                state = "done"
            elif state == "macro" and key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            elif state == "macro" and key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif state == "macro" and key == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
                state = "pin"
            elif state == "macro" and key == "OBS":
                state = "obs"
            elif state == "macro" and ending == [macro["name"]]:
                state = "top"
            elif state == "pin" and key in ("DIRECTION", "USE", "SHAPE"):
                pin[key.lower()] = words[1]
            elif state == "pin" and key == "PORT":
                state = "port"
            elif state == "pin" and ending == [pin["name"]]:
                state = "macro"
            elif state in ("port", "obs") and key == "LAYER":
                layer = words[1]
            elif state in ("port", "obs") and key == "RECT":
                rect = db.DBox(*[float(value) for value in words[1:5]])
                (pin["rects"] if state == "port" else macro["obstructions"]).append((layer, rect))
            elif state == "port" and ending == []:
                state = "pin"
            elif state == "obs" and ending == []:
                state = "macro"
            else:
                mismatch(f"{path}:{number}: line not understood: {line}")
    if state != "done":
        mismatch(f"{path}: ends inside {state}")
    for key in ("name", "size"):
        if key not in macro:
            mismatch(f"{path}: no {key}")
    return macro


def read_settings(path):
    values = {}
    with open(path) as settings:
        for line in settings:
            found = re.match(r"set (die_width|die_height|keepout_size)\s+([0-9.]+)", line)
            if found:
                values[found.group(1)] = float(found.group(2))
    for key in ("die_width", "die_height", "keepout_size"):
        if key not in values:
            mismatch(f"{path}: no {key}")
    return values


gds_path, lef_path, settings_path = sys.argv[1:4]
print(f"read {gds_path}, {lef_path}, {settings_path}")
try:
    macro = read_lef(lef_path)
    settings = read_settings(settings_path)
    layout = db.Layout()
    layout.read(gds_path)
except (OSError, RuntimeError, ValueError, IndexError, KeyError) as error:
    mismatch(f"read failed: {error}")
    finish()
if failures:
    finish()

# OUTLINE
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != macro["name"]:
    mismatch(f"top cells {[cell.name for cell in tops]}, LEF macro {macro['name']}")
    finish()
top = tops[0]
width, height = macro["size"]
outline = db.DBox(0, 0, width, height)
print(f"gds: top cell {top.name}, bounding box {top.dbbox()}, LEF SIZE {width} x {height}")
if top.dbbox() != outline:
    mismatch(f"bounding box {top.dbbox()} is not the LEF outline {outline}")
if abs(width - settings["die_width"]) > 1e-3 or abs(height - settings["die_height"]) > 1e-3:
    mismatch(f"LEF SIZE {width} x {height}, floorplan {settings['die_width']} x {settings['die_height']}")
boundary = layout.find_layer(*BOUNDARY)
if boundary is None or [shape.dbbox() for shape in top.shapes(boundary).each()] != [outline]:
    mismatch("boundary layer 235/4 does not hold exactly the outline")


def region(number, datatype, recursive=False):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    if recursive:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.shapes(index))


def to_dbu(box):
    return box.to_itype(layout.dbu)


# PINS
# Every LEF pin rectangle is a pin shape on the same layer in the GDS, and every pin carries its name in a
# label inside one of its rectangles. The GDS has no labelled pin that the LEF lacks.
labels = {}
for name, number in LAYERS.items():
    for datatype in (LABEL, PIN):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((name, db.DPoint(shape.text_dpos.x, shape.text_dpos.y)))
pin_shapes = {name: region(number, PIN) for name, number in LAYERS.items()}
checked = 0
for name, pin in macro["pins"].items():
    for layer, rect in pin["rects"]:
        checked += 1
        if layer not in LAYERS:
            mismatch(f"pin {name} on {layer}, which has no GDS number here")
            continue
        if (db.Region(to_dbu(rect)) - pin_shapes[layer]).count():
            mismatch(f"pin {name}: {layer} {rect} has no pin shape in the GDS")
    placed = [(layer, point) for layer, point in labels.get(name, [])
              if any(layer == pin_layer and rect.contains(point) for pin_layer, rect in pin["rects"])]
    if not placed:
        mismatch(f"pin {name}: no label on its layer inside its rectangles (labels {labels.get(name, [])})")
for name in labels:
    if name not in macro["pins"]:
        mismatch(f"GDS label {name} is no LEF pin")
print(f"gds: {len(macro['pins'])} LEF pins with {checked} rectangles, {len(labels)} labelled names in the GDS")

# Every met5 shape belongs to a supply pin, so met5 needs no obstruction.
supply = db.Region()
for pin in macro["pins"].values():
    if pin["use"] in ("POWER", "GROUND"):
        for layer, rect in pin["rects"]:
            if layer == "met5":
                supply.insert(to_dbu(rect))
loose = region(LAYERS["met5"], DRAWING, recursive=True) - supply
if loose.count():
    mismatch(f"{loose.count()} met5 shapes outside the supply pins, first {loose.bbox()}")

# KEEP-OUT
# Nothing below met4 in the north-east corner: only met4, via4, met5, the boundary and blockage markers.
size = settings["keepout_size"]
keepout = db.DBox(width - size, height - size, width, height)
found = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    inside = db.Region(top.begin_shapes_rec_touching(index, keepout)) & db.Region(to_dbu(keepout))
    if inside.is_empty():
        continue
    kind = "allowed" if info.layer in (LAYERS["met4"], LAYERS["met5"]) or (info.layer, info.datatype) == BOUNDARY \
        else "marker" if (info.layer, info.datatype) in MARKERS else "forbidden"
    found.append(f"{info.layer}/{info.datatype} {kind}")
    if kind == "forbidden":
        mismatch(f"keep-out {keepout} holds {inside.count()} shapes on {info.layer}/{info.datatype}, within {inside.bbox().to_dtype(layout.dbu)}")
print(f"gds: keep-out {keepout} holds {', '.join(found)}")
print("not checked: shapes of the standard cells and SRAMs against their own LEFs, and layers other than the pins outside the keep-out")
finish()

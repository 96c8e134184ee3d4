import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

failures = 0


def match(text):
    print(f"MATCH {text}")


def fail(text):
    global failures
    failures += 1
    print(f"FAIL {text}")


def cannot_run(text):
    print(f"FAIL cannot run: {text}")
    sys.exit(1)


def read_layer_map(path):
    # The kit's technology file maps LEF layer names, with .PIN and .LABEL purposes, to GDS numbers.
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        cannot_run(f"layer map {path}: {error}")
    text = root.findtext("reader-options/lefdef/layer-map") or ""
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", text)}
    if not layers:
        cannot_run(f"no LEF/DEF layer map in {path}")
    return layers


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot_run(f"LEF {path}: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
    if size is None or not pins:
        cannot_run(f"no SIZE or no pins in {path}")
    return size, pins


def read_die(path):
    units = None
    with open(path) as def_file:
        for line in def_file:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                return tuple(int(value) / units for value in found.groups())
            if line.startswith("COMPONENTS"):
                break
    cannot_run(f"no DIEAREA in {path}")


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--layers", required=True)
args = parser.parse_args()

layers = read_layer_map(args.layers)
(width, height), pins = read_lef(args.lef)
die = read_die(args.def_file)

# LAYOUT
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    cannot_run(f"GDS {args.gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "im2c":
    fail(f"GDS top cells {[cell.name for cell in tops]}, expected im2c alone")
    if not tops:
        sys.exit(1)
top = tops[0]
box = top.dbbox()
print(f"GDS {args.gds}: top cell {top.name}, database unit {layout.dbu} um")

# OUTLINE
tolerance = layout.dbu
outline = (box.left, box.bottom, box.right, box.top)
if all(abs(a - b) <= tolerance for a, b in zip(outline, (0.0, 0.0, width, height))):
    match(f"GDS top cell box {box.width():.3f} x {box.height():.3f} um at the origin equals the LEF SIZE")
else:
    fail(f"GDS top cell box ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um, "
         f"LEF SIZE {width:.3f} x {height:.3f} um")
if all(abs(a - b) <= tolerance for a, b in zip(outline, die)):
    match(f"GDS top cell box equals the die of the final DEF ({die[2]:.3f} x {die[3]:.3f} um)")
else:
    fail(f"GDS top cell box ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um, "
         f"die ({die[0]:.3f} {die[1]:.3f}) ({die[2]:.3f} {die[3]:.3f}) um")


def layer_index(name):
    if name not in layers:
        cannot_run(f"layer {name} is not in the layer map")
    return layout.find_layer(*layers[name])


def shapes_in(index, rect, texts):
    if index is None:
        return []
    found = []
    search = db.DBox(*rect)
    for shape in top.begin_shapes_rec_touching(index, search).each():
        if texts != shape.shape().is_text():
            continue
        found.append((shape.shape(), shape.dtrans()))
    return found


def same_box(box, rect):
    return all(abs(a - b) <= tolerance for a, b in zip((box.left, box.bottom, box.right, box.top), rect))


# SIGNAL PINS
# Each needs a pin shape equal to its LEF rectangle and a label with its name inside it.
signal_misses = 0
signal_count = 0
per_layer = {}
for name, pin in sorted(pins.items()):
    if pin["use"] in ("POWER", "GROUND"):
        continue
    signal_count += 1
    for layer, rect in pin["shapes"]:
        pin_shapes = shapes_in(layer_index(f"{layer}.PIN"), rect, False)
        if not any(same_box(transform * shape.dbbox(), rect) for shape, transform in pin_shapes):
            fail(f"pin {name}: no {layer}.PIN {layers[layer + '.PIN']} shape at {rect}")
            signal_misses += 1
        labels = [shape for shape, transform in shapes_in(layer_index(f"{layer}.LABEL"), rect, True)
                  if shape.text_string == name]
        if not labels:
            fail(f"pin {name}: no {layer}.LABEL {layers[layer + '.LABEL']} text '{name}' inside {rect}")
            signal_misses += 1
        per_layer[layer] = per_layer.get(layer, 0) + 1
if not signal_misses:
    counts = ", ".join(f"{count} on {layer} (pin {layers[layer + '.PIN'][0]}/{layers[layer + '.PIN'][1]}, "
                       f"label {layers[layer + '.LABEL'][0]}/{layers[layer + '.LABEL'][1]})"
                       for layer, count in sorted(per_layer.items()))
    match(f"all {signal_count} LEF signal pins have their pin shape and label in the GDS: {counts}")

# SUPPLY PINS
# The straps that the abstract offers for VDD and VSS must be drawn metal in the GDS.
for name, pin in sorted(pins.items()):
    if pin["use"] not in ("POWER", "GROUND"):
        continue
    missing = 0
    for layer, rect in pin["shapes"]:
        index = layer_index(layer)
        wanted = db.Region(db.Box(db.DBox(*rect).to_itype(layout.dbu)))
        drawn = db.Region(top.begin_shapes_rec_touching(index, db.DBox(*rect)))
        if not (wanted - drawn).is_empty():
            missing += 1
    layer_names = sorted({layer for layer, rect in pin["shapes"]})
    if missing:
        fail(f"supply pin {name}: {missing} of {len(pin['shapes'])} LEF rectangles are not covered in the GDS")
    else:
        match(f"supply pin {name}: all {len(pin['shapes'])} LEF rectangles on {', '.join(layer_names)} are drawn in the GDS")

if failures:
    print(f"VIEWS CHECK FAIL (gds): {failures} mismatches")
    sys.exit(1)
print("VIEWS CHECK PASS (gds)")

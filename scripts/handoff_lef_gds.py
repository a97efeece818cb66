"""Abstract of the hand-off against its GDS, its netlist and the planned outline."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--top", required=True)
parser.add_argument("--die", required=True, help="planned die size in um, WIDTHxHEIGHT")
args = parser.parse_args()

# Edges of the plan's pin table: port patterns and pin layers
EDGES = [
    ("north", r"^(clk|rst_n|edge_.*|rank_.*)$", {"M5", "M7"}),
    ("south", r"^(spill_.*|refill_.*)$", {"M5", "M7"}),
    ("west", r"^scan_.*$", {"M4", "M6"}),
]
BLOCKED = {"M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"}
SUPPLY_LAYER = "M9"

failures = []


def check(ok, text):
    print(("ok    " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


# LEF: size, pins with their direction, use and shapes, and obstructions
macro = None
size = None
pins = {}
obstructions = {}
with open(args.lef) as stream:
    section = None
    pin = None
    layer = None
    for raw in stream:
        words = raw.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and section is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin = "pin", words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs":
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pins[pin]["shapes"].add((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)

check(macro == args.top, f"LEF macro {macro}")
check(size is not None, f"LEF size {size}")

# Netlist ports, bit by bit
ports = {}
with open(args.netlist) as stream:
    text = stream.read()
start = re.search(r"^module\s+" + re.escape(args.top) + r"\b", text, re.M)
body = text[start.start():text.find("endmodule", start.start())] if start else ""
for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
    for name in (name.strip() for name in names.split(",")):
        if high:
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
check(bool(ports), f"netlist {args.top} has {len(ports)} ports")

# GDS layer map of the kit's technology file: drawing, pin and label layers of each metal
with open(args.tech) as stream:
    entries = re.findall(r"'(\w+)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", stream.read())
layer_map = {(name, kind): (int(number), int(datatype)) for name, kind, number, datatype in entries}

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
check(top is not None, f"GDS holds {args.top}")
if top is None:
    sys.exit(1)
dbu = layout.dbu


def layer_index(name, kind=""):
    number, datatype = layer_map[(name, kind)]
    return layout.find_layer(number, datatype)


def to_dbu(box):
    return tuple(round(value / dbu) for value in box)


# Outline: the LEF size against the GDS die area and the plan
die_layer = layer_index("DIEAREA")
die_boxes = [shape.box for shape in top.shapes(die_layer).each()] if die_layer is not None else []
check(len(die_boxes) == 1, f"GDS die area: {len(die_boxes)} box")
width, height = size or (0.0, 0.0)
if die_boxes:
    die = die_boxes[0]
    gds_size = (die.width() * dbu, die.height() * dbu)
    check(die.left == 0 and die.bottom == 0 and abs(gds_size[0] - width) < dbu and abs(gds_size[1] - height) < dbu,
          f"LEF size {width:.3f} x {height:.3f} um, GDS die {gds_size[0]:.4f} x {gds_size[1]:.4f} um")
plan = tuple(float(value) for value in args.die.split("x"))
check(abs(width - plan[0]) <= 0.005 and abs(height - plan[1]) <= 0.005,
      f"LEF size against the plan's {plan[0]} x {plan[1]} um (its figures are rounded to 0.01 um)")

# Pin names and directions against the netlist
signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
missing = sorted(set(ports) - set(signals))
extra = sorted(set(signals) - set(ports))
check(not missing and not extra,
      f"LEF signal pins {len(signals)}, netlist ports {len(ports)}; missing {missing[:5]}, extra {extra[:5]}")
wrong = [name for name in set(ports) & set(signals) if signals[name]["direction"] != ports[name].upper()]
check(not wrong, f"pin directions as in the netlist; {len(wrong)} differ {sorted(wrong)[:5]}")
supplies = {pins[name]["use"] for name in ("VDD", "VSS") if name in pins}
check(supplies == {"POWER", "GROUND"}, f"supply pins VDD and VSS: uses {sorted(supplies)}")

# Pin shapes: LEF rectangles against the GDS pin shapes of the same net, and a label inside each pin
gds_pins = {}
labels = {}
for (name, kind), _ in layer_map.items():
    if kind == ".PIN" and layer_index(name, ".PIN") is not None:
        for shape in top.shapes(layer_index(name, ".PIN")).each():
            net = shape.property(1)
            box = shape.bbox()
            gds_pins.setdefault(net, set()).add((name, (box.left, box.bottom, box.right, box.top)))
    if kind == ".LABEL" and layer_index(name, ".LABEL") is not None:
        for shape in top.shapes(layer_index(name, ".LABEL")).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((name, shape.text_pos))
moved = []
unlabelled = []
for name, pin in pins.items():
    lef_shapes = {(layer, to_dbu(box)) for layer, box in pin["shapes"]}
    if lef_shapes != gds_pins.get(name, set()):
        moved.append(name)
        continue
    inside = any(layer == label_layer and box[0] <= point.x <= box[2] and box[1] <= point.y <= box[3]
                 for layer, box in lef_shapes for label_layer, point in labels.get(name, []))
    if not inside:
        unlabelled.append(name)
stray = sorted(set(gds_pins) - set(pins))
check(not moved, f"pin shapes of {len(pins)} pins equal to the GDS pin shapes; {len(moved)} differ {sorted(moved)[:5]}")
check(not unlabelled, f"GDS label inside a pin shape for every pin; {len(unlabelled)} without {sorted(unlabelled)[:5]}")
check(not stray, f"GDS pin shapes of no LEF pin: {stray[:5]}")

# Pin edges and layers as in the plan; clk at the north midpoint
misplaced = []
for name, pin in signals.items():
    edge = next(((label, layers) for label, pattern, layers in EDGES if re.match(pattern, name.split("[")[0])), None)
    if edge is None:
        misplaced.append(f"{name} (no edge)")
        continue
    label, layers = edge
    for layer, (left, bottom, right, top_edge) in pin["shapes"]:
        touches = {"north": abs(top_edge - height) < 1e-6, "south": abs(bottom) < 1e-6, "west": abs(left) < 1e-6}[label]
        if layer not in layers or not touches:
            misplaced.append(f"{name} {layer} ({left}, {bottom})")
check(not misplaced, f"signal pins on their planned edge and layers; {len(misplaced)} not {misplaced[:5]}")
if "clk" in signals:
    centres = [(box[0] + box[2]) / 2 for _, box in signals["clk"]["shapes"]]
    check(all(abs(centre - width / 2) <= 0.1 for centre in centres), f"clk at x = {centres} um, die midpoint {width / 2:.3f} um")

# Obstructions: M1 to M8 over the whole die and nothing else. M9 stays open, so every M9 shape
# of the layout must lie inside the supply pins.
whole = (0.0, 0.0, width, height)
check(set(obstructions) == BLOCKED, f"obstruction layers {sorted(obstructions)}, expected {sorted(BLOCKED)}")
partial = [layer for layer, boxes in obstructions.items() if not any(tuple(round(v, 3) for v in box) == tuple(round(v, 3) for v in whole) for box in boxes)]
check(not partial, f"every obstruction covers the die; {partial} do not")
supply = db.Region()
for name in ("VDD", "VSS"):
    for layer, box in pins.get(name, {"shapes": set()})["shapes"]:
        if layer == SUPPLY_LAYER:
            supply.insert(db.Box(*to_dbu(box)))
drawn = db.Region(top.begin_shapes_rec(layer_index(SUPPLY_LAYER)))
outside = drawn - supply
check(not supply.is_empty() and outside.is_empty(),
      f"{SUPPLY_LAYER}: {drawn.count()} drawn shapes, {supply.count()} supply pin shapes, {outside.count()} shapes outside them")
unused = [layer for layer in sorted(BLOCKED) if db.Region(top.begin_shapes_rec(layer_index(layer))).is_empty()]
check(not unused, f"every blocked layer is drawn in the layout; empty: {unused}")

if failures:
    print(f"Abstract check: FAIL, {len(failures)} findings")
    sys.exit(1)
print(f"Abstract check: PASS, {len(signals)} signal pins and 2 supply pins against {args.gds}")

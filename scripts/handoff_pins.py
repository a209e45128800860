"""Pins and outline of the hand-off abstract against its GDS, the netlist's ports and the edges.

    python3 scripts/handoff_pins.py ABSTRACT.lef LAYOUT.gds NETLIST.v [TABLE.txt]
"""
import os
import re
import sys

import klayout.db as db

lef_path, gds_path, netlist_path = sys.argv[1:4]
# the signal pins by edge, with their layers and places, if a table is named
table_path = sys.argv[4] if len(sys.argv) > 4 else None
problems = []

# The requirements' edges; every other signal port is unplaced.
EDGES = [
    ("west", r"rx_i\[\d+\]|rx_q\[\d+\]|clk_rx|rx_rst_n|cmd_\w+(\[\d+\])?"),
    ("east", r"res_\w+(\[\d+\])?|pc_\w+"),
    ("south", r"clk_pll|clk_ref|clk_scan|rst_n|pll_\w+|scan_\w+(\[\d+\])?"),
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
GRID = 0.005


def edge_of(name):
    return next((edge for edge, pattern in EDGES if re.fullmatch(pattern, name)), None)


# abstract
size = None
pins = {}
pin = None
layer = None
for line in open(lef_path):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "SIZE" and pin is None:
        size = (float(words[1]), float(words[3]))
    elif words[0] == "ORIGIN" and pin is None and (float(words[1]), float(words[2])) != (0.0, 0.0):
        problems.append("the abstract's origin is %s %s, not 0 0" % (words[1], words[2]))
    elif words[0] == "PIN":
        pin = words[1]
        pins[pin] = {"use": "SIGNAL", "direction": None, "rects": []}
    elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
        pin = None
    elif pin is not None and words[0] == "USE":
        pins[pin]["use"] = words[1]
    elif pin is not None and words[0] == "DIRECTION":
        pins[pin]["direction"] = words[1]
    elif pin is not None and words[0] == "LAYER":
        layer = words[1]
    elif pin is not None and words[0] == "RECT":
        pins[pin]["rects"].append((layer, tuple(float(value) for value in words[1:5])))
if size is None:
    problems.append("the abstract has no SIZE")
    size = (0.0, 0.0)

# netlist ports
ports = set()
with open(netlist_path) as netlist:
    for line in netlist:
        found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
        if found:
            _, high, low, name = found.groups()
            if high is None:
                ports.add(name)
            else:
                ports.update("%s[%d]" % (name, bit) for bit in range(min(int(high), int(low)),
                                                                    max(int(high), int(low)) + 1))
        elif re.match(r"\s*(wire|sg13g2_|RM_)", line):
            break
if not ports:
    problems.append("no ports in " + netlist_path)

# layout: the kit's map gives each layer's pin and label numbers
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
map_path = os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.map")
pin_layer = {}
label_layer = {}
outline_layer = None
for line in open(map_path):
    words = line.split()
    if len(words) == 4 and words[1] == "PIN,LEFPIN":
        pin_layer[words[0]] = (int(words[2]), int(words[3]))
    elif len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
        label_layer[words[1][:-4]] = (int(words[2]), int(words[3]))
    elif len(words) == 4 and words[0] == "DIEAREA":
        outline_layer = (int(words[2]), int(words[3]))


# The block's own pins are shapes of the top cell; the cells' pins below are not.
def region_of(numbers):
    index = layout.find_layer(*numbers)
    if index is None:
        return db.Region()
    return db.Region(top.shapes(index))


def labels_of(numbers):
    index = layout.find_layer(*numbers)
    found = {}
    if index is None:
        return found
    for shape in top.shapes(index).each():
        if shape.is_text():
            point = shape.text.trans.disp
            found.setdefault(shape.text.string, []).append((point.x * layout.dbu, point.y * layout.dbu))
    return found


outline = region_of(outline_layer) if outline_layer else db.Region()
if outline.is_empty():
    problems.append("the GDS has no outline")
else:
    box = outline.bbox().to_dtype(layout.dbu)
    if box.left != 0 or box.bottom != 0 or abs(box.width() - size[0]) > GRID or abs(box.height() - size[1]) > GRID:
        problems.append("outline %.3f x %.3f um at (%.3f, %.3f) in the GDS, %.3f x %.3f um in the abstract"
                        % (box.width(), box.height(), box.left, box.bottom, size[0], size[1]))

pin_shapes = {name: region_of(numbers) for name, numbers in pin_layer.items()}
labels = {name: labels_of(numbers) for name, numbers in label_layer.items()}

# every port a pin, and every pin a port or a supply
signal_pins = {name for name, info in pins.items() if info["use"] not in ("POWER", "GROUND")}
for name in sorted(ports - signal_pins):
    problems.append("port %s has no pin in the abstract" % name)
for name in sorted(signal_pins - ports):
    problems.append("pin %s is no port of the netlist" % name)

table = []
for name, info in sorted(pins.items()):
    if not info["rects"]:
        problems.append("pin %s has no shape" % name)
        continue
    supply = info["use"] in ("POWER", "GROUND")
    for layer_name, (x0, y0, x1, y1) in info["rects"]:
        if supply and layer_name != SUPPLY_LAYER:
            problems.append("supply pin %s has a shape on %s, not %s" % (name, layer_name, SUPPLY_LAYER))
        if not supply and layer_name not in SIGNAL_LAYERS:
            problems.append("pin %s is on %s, above Metal5" % (name, layer_name))
        if layer_name not in pin_shapes:
            problems.append("pin %s is on %s, which the kit's map does not know" % (name, layer_name))
            continue
        shape = db.Region(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
        if not (shape - pin_shapes[layer_name]).is_empty():
            problems.append("pin %s: its %s shape at (%.3f, %.3f) is not a pin shape in the GDS"
                            % (name, layer_name, x0, y0))
    layers_used = sorted({layer_name for layer_name, _ in info["rects"]})
    placed = [point for layer_name in layers_used for point in labels.get(layer_name, {}).get(name, [])]
    on_pin = [(x, y) for x, y in placed
              if any(x0 - GRID <= x <= x1 + GRID and y0 - GRID <= y <= y1 + GRID for _, (x0, y0, x1, y1) in info["rects"])]
    if not on_pin:
        problems.append("pin %s has no label on its shapes in the GDS" % name)
    if supply:
        continue

    # the edge that the pin touches
    x0, y0, x1, y1 = info["rects"][0][1]
    touched = [edge for edge, hit in (("west", x0 <= GRID), ("east", x1 >= size[0] - GRID),
                                      ("south", y0 <= GRID), ("north", y1 >= size[1] - GRID)) if hit]
    wanted = edge_of(name)
    if wanted is None:
        problems.append("pin %s belongs to no edge of the requirements" % name)
    elif touched != [wanted]:
        problems.append("pin %s touches %s, not the %s edge" % (name, " and ".join(touched) or "no edge", wanted))
    along = (y0 + y1) / 2 if wanted in ("west", "east") else (x0 + x1) / 2
    table.append((wanted or "none", name, info["rects"][0][0], along, info["direction"]))

for name in ("VDD", "VSS"):
    if name not in pins:
        problems.append("supply pin %s is missing" % name)

if table_path:
    with open(table_path, "w") as out:
        out.write("# demod signal pins by edge: layer, centre along the edge in um (y on west and\n")
        out.write("# east, x on south), direction. Written by scripts/handoff_pins.py.\n")
        for row in sorted(table, key=lambda row: (row[0], row[3])):
            out.write("%-6s %-14s %-7s %9.3f %s\n" % row)

for problem in problems:
    print("FAIL pins: " + problem)
if problems:
    sys.exit(1)
supplies = {name: len(pins[name]["rects"]) for name in ("VDD", "VSS")}
print("PASS pins: outline %.2f x %.2f um as in the GDS, %d signal pins on their edges and in the GDS, "
      "%d VDD and %d VSS straps on %s" % (size[0], size[1], len(signal_pins), supplies["VDD"], supplies["VSS"],
                                         SUPPLY_LAYER))

# Layers that differ between two GDS files of the same block, each layer
# flattened and compared by XOR, with the kit's layer names.
#   klayout -zz -r scripts/gds_layers.py -rd before=GDS -rd after=GDS -rd lyp=LYP -rd wiring=NAMES
# wiring lists the layer names (such as Metal2,Via2) that may differ; the
# script exits 1 if another layer differs, or if a kit cell is added,
# lost or moved.
import re
import sys
import pya

names = {}
text = open(lyp).read()
for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
    source = re.search(r"<source>(\d+)/(\d+)", block)
    name = re.search(r"<name>(.*?)</name>", block)
    if source and name:
        names[(int(source.group(1)), int(source.group(2)))] = name.group(1)


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def placed_cells(layout, top):
    # kit cells and macros by place; the router's via cells are wiring
    found = []
    for instance in top.each_inst():
        name = instance.cell.name
        if not re.match(r"(?i)^via|_VIA|^VIA", name):
            found.append(f"{name} {instance.trans}")
    return sorted(found)


first, first_top = load(before)
second, second_top = load(after)
status = 0
if placed_cells(first, first_top) != placed_cells(second, second_top):
    print("FAIL gds layers: the placed cells differ")
    status = 1
else:
    print(f"gds layers: placed cells: same ({len(placed_cells(first, first_top))})")

keys = set()
for layout in (first, second):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

allowed = [word.strip() for word in wiring.split(",") if word.strip()]
changed = []
for key in sorted(keys):
    regions = []
    for layout, top in ((first, first_top), (second, second_top)):
        index = layout.find_layer(key[0], key[1])
        regions.append(pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index)))
    label = f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}"
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        print(f"gds layers: {label}: same")
        continue
    area = difference.area() / 1e6
    print(f"gds layers: {label}: differs, XOR area {area:.2f} um2 in {difference.count()} polygons")
    changed.append(names.get(key, label))
    if names.get(key, "").split(".")[0] not in allowed:
        print(f"FAIL gds layers: {label} differs and is not a wiring layer")
        status = 1
print("gds layers: differ: " + (", ".join(changed) if changed else "none"))
sys.exit(status)

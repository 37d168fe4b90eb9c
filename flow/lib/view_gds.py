import os
import sys

import pya


# KLayout returns 0 on sys.exit with a message, so the message is printed and 1 is returned.
def fail(message):
    print(f"view_gds: {message}", file=sys.stderr)
    sys.exit(1)


# A cell's own shapes by layer, its instances and its extent. Two layouts of one routed block
# agree on all of them, and a block from another run differs in its routing at least.
def fingerprint(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    box = cell.bbox()
    return {"box": (box.left, box.bottom, box.right, box.top), "instances": cell.child_instances(), "shapes": shapes}


def read(path):
    if not os.path.exists(path):
        fail(f"no GDS at {path}")
    layout = pya.Layout()
    layout.read(path)
    return layout


def top_cell(layout, path, name):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        fail(f"{path} has top cells {tops}, not {name}")
    cell = layout.cell(name)
    if cell.is_empty() or cell.bbox().empty():
        fail(f"{name} in {path} is empty")
    return cell


# The level's own GDS holds exactly its top cell, with shapes. Each partition cell in it must be
# that partition's own hand-off GDS, which an empty cell of a top on placed partitions, or a
# partition merged from another run, is not.
gds = os.environ["VIEW_GDS"]
level = os.environ["VIEW_LEVEL"]
layout = read(gds)
top_cell(layout, gds, level)
faults = []
for entry in os.environ.get("VIEW_PARTITIONS", "").split():
    name, path = entry.split("=", 1)
    cell = layout.cell(name)
    if cell is None:
        faults.append(f"no cell {name}")
        continue
    own = read(path)
    expected = fingerprint(own, top_cell(own, path, name))
    found = fingerprint(layout, cell)
    if found != expected:
        differing = [key for key in expected if expected[key] != found[key]]
        faults.append(f"{name} differs from {path} in its {', '.join(differing)}")
    else:
        print(f"view_gds: {name} in {gds} is the layout of {path}")
if faults:
    fail(f"{gds}: " + "; ".join(faults))
print(f"view_gds: {gds} holds {level}")

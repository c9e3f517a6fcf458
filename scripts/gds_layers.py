# Layers on which two GDS files differ

import collections
import os
import re
import sys

import pya

before_file = before  # noqa: F821
after_file = after  # noqa: F821
design_name = "joliet_xp"

# Name the layers from the kit's layer properties
names = {}
properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
with open(properties) as handle:
    for match in re.finditer(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)</name>", handle.read()):
        names[(int(match.group(1)), int(match.group(2)))] = f"{match.group(3)} {match.group(4)}"


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout, layout.cell(design_name)


def layers_of(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def top_shapes(layout, top):
    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            shapes[(info.layer, info.datatype)][str(shape.polygon if shape.is_path() else shape)] += 1
    return shapes


def instances(layout, top):
    found = collections.Counter()
    for instance in top.each_inst():
        found[(instance.cell.name, str(instance.cplx_trans))] += 1
    return found


print(f"gds layers: reading {before_file} and {after_file}")
layout_before, top_before = read(before_file)
layout_after, top_after = read(after_file)

# Compare the top cell's own shapes, layer by layer
differing = collections.Counter()
shapes_before = top_shapes(layout_before, top_before)
shapes_after = top_shapes(layout_after, top_after)
for layer in set(shapes_before) | set(shapes_after):
    difference = (shapes_before[layer] - shapes_after[layer]) + (shapes_after[layer] - shapes_before[layer])
    if difference:
        differing[layer] += sum(difference.values())

# Compare the placed cells, vias among them, by the layers that each one draws
placed_before = instances(layout_before, top_before)
placed_after = instances(layout_after, top_after)
changed_cells = collections.Counter()
for key in set(placed_before) | set(placed_after):
    count = abs(placed_before[key] - placed_after[key])
    if count:
        changed_cells[key[0]] += count
for name, count in changed_cells.items():
    layout = layout_after if layout_after.has_cell(name) else layout_before
    for layer in layers_of(layout, layout.cell(layout.cell_by_name(name))):
        differing[layer] += count

print(f"gds layers: {sum(changed_cells.values())} placed cells or vias differ: "
      + (", ".join(f"{name} {count}" for name, count in sorted(changed_cells.items())) or "none"))
for layer in sorted(differing):
    print(f"gds layers: {layer[0]}/{layer[1]} ({names.get(layer, 'unnamed')}) differs in {differing[layer]} shapes or cells")
print(f"gds layers: {len(differing)} layers differ")

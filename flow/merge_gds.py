# GDS merge

import os
import re
import sys

import pya

design_name = "joliet_xp"
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    sys.exit("merge_gds: FLOW_HOME is not set: point it at the flow's install folder, which holds platforms/asap7")
platform_dir = os.path.join(flow_home, "platforms", "asap7")
vt_flavours = ["R", "L", "SL"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# Read the routed design with the kit's layer map
# The LEF paths are given in full, because the technology file counts its
# own relative to the folder of the DEF.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_flavours]
lef_files.append(os.path.join(platform_dir, "lef", "fakeregfile_128x64.lef"))
options.lefdef_config.lef_files = lef_files
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design_name)
print(f"gds: read {def_file} with {top.child_instances()} instances")  # noqa: F821

# Empty the cells that the LEF views gave, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Fill them from the cells' layouts
for vt in vt_flavours:
    layout.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# Keep the design's own tree and check that every cell has a layout
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design_name).copy_tree(top)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
merged.write(gds_file)  # noqa: F821
print(f"gds: wrote {gds_file} with {merged.cells()} cells, {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)

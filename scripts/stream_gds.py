# GDS of the routed design, from its DEF and the kit's cell layouts (klayout -zz -r)
import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(lef_dir, name + ".lef")
              for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256")]
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

# The SRAMs have no layout in the kit; they stay black boxes.
allowed_empty = re.compile(r"^fakeram")

# Layers by the platform's map. The LEF files are named in full, because the
# technology file's own list counts from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Cells named in the LEF files lose their abstract views and take the
# kit's layouts; vias and the top cell keep what the DEF gave them.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
for path in cell_gds:
    layout.read(path)

# Only the design's own tree goes out, its cells kept as instances
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.name != top_name and cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is not placed")
        errors += 1

output.write(gds_file)
print(f"stream_gds: {gds_file}, {output.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)

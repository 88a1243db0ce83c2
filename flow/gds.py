# Stream the routed DEF to GDS with the kit's cell layouts merged in.
# Run as: klayout -zz -rd def_file=... -rd gds_file=... -rd design=... -r flow/gds.py
import os
import re
import sys

import pya

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeregfile_128x64.lef")]
cell_gds = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds")]

# The SRAMs are abstracts without a layout
abstract = re.compile(r"^fake(ram|regfile)_")

# LEF paths in the kit's .lyt count from the DEF's folder, so they are given
# here in full; otherwise the signal vias are lost with only a warning.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not abstract.match(cell.name):
        print("ERROR: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("ERROR: orphan cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit(1)
merged.write(gds_file)
print("wrote %s" % gds_file)

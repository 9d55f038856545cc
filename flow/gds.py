import glob
import os
import re
import sys

import klayout.db as db

# SETTINGS
top_name, def_path, gds_path = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_[LRS]*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef")
         for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")]
no_layout = re.compile(r"fake(ram|regfile)_.*")  # the kit has only abstracts of these
pin_datatype, drawn_datatype = 251, 0

# READ THE ROUTED DEF
# The technology's LEF paths count from the DEF's folder, so they are given in full here
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)

# MERGE THE CELLS' LAYOUTS
# Cells made from LEF are emptied and filled again from the kit's GDS. Vias stay as the DEF gave them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if no_layout.match(cell.name):
            print(f"cell {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1

# PINS ON BOTH DATATYPES
# The DEF reader draws the block's pins on the pin datatype only. The checks trace metal on
# the drawn datatype, so every pin shape is copied there.
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = merged.layer(info.layer, drawn_datatype)
    merged_top.shapes(drawn).insert(merged_top.shapes(index))

merged.write(gds_path)
print(f"wrote {gds_path}: {len(list(merged.each_cell()))} cells, {errors} errors")
sys.exit(1 if errors else 0)

import os
import sys

import pya

# def_path and gds_path come from klayout -rd
design = os.environ["DESIGN"]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["SRAM_LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split()

# The technology's LEF paths are relative to the DEF, so every LEF is named here in full.
technology = pya.Technology()
technology.load(os.environ["LAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_path}")

# cell views from the DEF read are replaced by the library's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# cells kept as instances
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != design]
srams = [name for name in empty if name.startswith("fakeram")]
missing = sorted(set(empty) - set(srams))
if missing:
    sys.exit("cells without a layout: " + " ".join(missing))
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    sys.exit("cells outside the top: " + " ".join(orphans))

# The SRAMs have abstract views only and stay as empty cells, as the platform ships them.
print("empty SRAM cells:", " ".join(sorted(srams)))
# no time stamps, so that the same database gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(gds_path, save)
print(f"wrote {gds_path}")

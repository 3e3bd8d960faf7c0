# Stream the final DEF to GDS with KLayout: klayout -zz -r stream_gds.py -rd def_file=... -rd gds_file=...
# -rd top=... -rd platform=... -rd allow_empty=REGEX. Cell layouts come from the kit's GDS, and every LEF is
# named by its absolute path, since the technology file's own paths count from the DEF's folder.
import glob
import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeregfile_64x64")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
empty = re.compile(allow_empty)
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top:
        if empty.match(cell.name):
            print(f"note: {cell.name} has no layout and stays a black box")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print(f"{result.cells()} cells, {vias} via cells")
if vias == 0:
    print("error: no via cells, so the LEF vias were not found")
    errors += 1
if errors:
    sys.exit(1)
# The file name may end in .tmp, so the format is named
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
result.write(gds_file, save_options)

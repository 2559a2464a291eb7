# klayout -zz -r flow/catalpa/gds.py -rd def_file=ROUTED.def -rd gds_file=OUT.gds -rd platform=DIR
# The routed DEF is read with the kit's LEF files named in full, since the technology file
# finds its LEF relative to the DEF and would lose the vias, and the cells are then taken from
# the kit's GDS. The memories have no GDS and stay empty.
import glob
import os

import pya

memories = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_32x46"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{memory}.lef") for memory in memories]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells from the kit, in place of their LEF views
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds, cell_options)

missing = []
for cell in layout.each_cell():
    if cell.name in memories:
        cell.clear()
    elif cell.cell_index() != top.cell_index() and cell.is_empty() and cell.parent_cells():
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(missing)))

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.select_cell(top.cell_index())
layout.write(gds_file, save_options)
print(f"gds: {top.name} written to {gds_file}, {layout.cells()} cells")

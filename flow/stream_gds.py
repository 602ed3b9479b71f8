# GDS merge of sfc
#
# Run as: klayout -zz -rd in_def=D -rd out_gds=G -rd lefs="L..." -rd cells="C..." -rd tech=T -rd top=sfc -r stream_gds.py
# (pya binds the -rd values to names of this script).

import sys
import pya

lef_files = lefs.split()
cell_gds = cells.split()

# Read the DEF with the technology's layer map and every LEF by its full path
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
print(f"stream: read {in_def} with {len(lef_files)} LEF files")

# Empty the abstracts, keeping the DEF's vias
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill in the cells from the kit's GDS
for name in cell_gds:
    layout.read(name)
    print(f"stream: merged {name}")

# Copy the tree below the top into a clean layout
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

# Report cells left without layout: only the macros, which are black boxes
empty = sorted(cell.name for cell in result.each_cell()
               if cell.is_empty() and cell.name != top)
print(f"stream: cells without layout: {' '.join(empty)}")
allowed = {"fakeregfile_128x64", "fakeram_256x128", "thermal_sensor"}
unexpected = [name for name in empty if name not in allowed]
if unexpected:
    print(f"stream: error: standard cells without layout: {' '.join(unexpected[:10])}")
    sys.exit(1)

# Write the GDS with zero header times
# By default every BGNLIB and BGNSTR record carries the time of writing, which changes the
# checksum of each write of the same layout.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(out_gds, save_options)
print(f"stream: wrote {out_gds} without time stamps")

import os
import sys

import klayout.db as db

build_dir = os.environ["BUILD_DIR"]
def_file = os.environ["DEF_IN"]
gds_file = os.environ["GDS_OUT"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
srams = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# VIEWS
technology = db.Technology()
technology.load(os.path.join(platform_dir, "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd_merged.lef"),
] + [os.path.abspath(os.path.join(build_dir, "macro", name + ".lef")) for name in srams]
lefdef.read_lef_with_def = False
gds_files = [os.path.join(kit, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")]
gds_files += [os.path.join(kit, "sky130_sram_macros", "gds", name + ".gds") for name in srams]

# MERGE
# The DEF brings the top cell, its wires and vias. Every cell that a GDS
# file defines is emptied of its LEF view and filled from that file.
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for path in gds_files:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is not None and target.cell_index() != top.cell_index():
            target.clear()
    layout.read(path)

missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA")]
# Fill and tap cells are drawn, so an empty cell is a view that no GDS gave.
if missing:
    sys.exit("gds: cells without a GDS view: " + " ".join(sorted(missing)[:20]))

# PIN SHAPES
# The kit's cells and macros draw their pins on datatype 16 only. A copy on
# datatype 20 makes them metal for the checks, which would else see the
# top's wires end short of them.
for layer_number in (67, 68, 69, 70, 71, 72):
    pin = layout.find_layer(layer_number, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer_number, 20)
    for cell in layout.each_cell():
        cell.shapes(drawing).insert(cell.shapes(pin))

layout.write(gds_file)
print("gds: wrote %s, top %s, %d cells" % (gds_file, top.name, layout.cells()))

# Yecla-LRR GDS stream

import os
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
platform = f"{flow_home}/platforms/sky130hd"
kit = f"{os.environ['PDK_ROOT']}/sky130A/libs.ref"
srams = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
views = os.environ["FLOW_VIEWS"]
top = "yecla_lrr"

# reader options
# Every LEF is named with its full path, and no other LEF of the DEF's folder is read, so that the vias of the
# routing come from the technology LEF wherever the DEF lies.
technology = pya.Technology()
technology.load(f"{platform}/sky130hd.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False

# Give each SRAM abstract a FOREIGN line in a scratch copy. Without one the reader places a mirrored macro
# from its GDS origin, a whole macro height away from where the DEF puts it.
def foreign_lef(name):
    text = open(f"{views}/{name}.lef").read()
    if "FOREIGN" not in text:
        text = text.replace(f"MACRO {name}\n", f"MACRO {name}\n   FOREIGN {name} ;\n", 1)
    path = os.path.join(os.path.dirname(os.path.abspath(gds_file)), f"{name}.foreign.lef")
    with open(path, "w") as copy:
        copy.write(text)
    return path


lefdef.lef_files = [f"{platform}/lef/sky130_fd_sc_hd.tlef", f"{platform}/lef/sky130_fd_sc_hd_merged.lef"] + [
    foreign_lef(sram) for sram in srams
]

# Take every cell's layout from its GDS, never from the LEF abstract.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [f"{platform}/gds/sky130_fd_sc_hd.gds"] + [
    f"{kit}/sky130_sram_macros/gds/{sram}.gds" for sram in srams
]
options.lefdef_config = lefdef

print(f"gds: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
cell = layout.cell(top)
if cell is None:
    sys.exit(f"gds: no cell {top} in {def_file}")

# check that every placed cell has a layout
missing = sorted({layout.cell(inst.cell_index).name for inst in cell.each_inst() if layout.cell(inst.cell_index).is_empty()})
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, such as {missing[:5]}")
print(f"gds: {cell.child_instances()} instances, every placed cell has a layout")

# Copy the top's pin shapes from datatype 16 to the drawing datatype 20, or the deck sees pins without metal
# and wires that stop short of them.
copied = 0
for number in (67, 68, 69, 70, 71, 72):
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawing = layout.layer(number, 20)
    for shape in cell.shapes(pins).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            cell.shapes(drawing).insert(shape)
            copied += 1
print(f"gds: {copied} pin shapes copied to the drawing datatype")

# Keep only the design's top cell at the top.
for other in [c for c in layout.top_cells() if c.name != top]:
    other.prune_cell()

# Write zero timestamps, so that a rebuild gives the same stream byte for byte.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: wrote {gds_file}")

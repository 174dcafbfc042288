# gtc_deframer GDS merge

import os
import sys

import klayout.db as db

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
views_dir = os.environ["VIEWS_DIR"]
def_path = os.environ["FINAL_DEF"]
gds_path = os.environ["FINAL_GDS"]
sram_masters = ["sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
kit_dir = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
cell_gds = [os.path.join(kit_dir, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")] + [
    os.path.join(kit_dir, "sky130_sram_macros", "gds", master + ".gds") for master in sram_masters
]

# Read the DEF with the LEF views, by the platform's layer map
# The LEF paths are given in full, because the technology file counts them from the DEF's folder and would
# otherwise drop the vias with only a warning. Blockages and regions are left out, since they draw no mask.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd_merged.lef"),
] + [os.path.abspath(os.path.join(views_dir, master + ".lef")) for master in sram_masters]
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_blockages = False
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"read {def_path}: top cell {top.name}, {layout.cells()} cells")

# Replace each cell's abstract by its layout from the kit
placed_cells = {layout.cell(index).name: index for index in top.called_cells()}
replaced = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    for name, index in placed_cells.items():
        source = library.cell(name)
        if source is None or name in replaced:
            continue
        target = layout.cell(index)
        target.clear()
        target.copy_tree(source)
        replaced.add(name)
    print(f"merged {path}")

# Fail on a placed cell that has no layout
missing = sorted(name for name in placed_cells if name not in replaced and not name.startswith("VIA_"))
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")

# Copy the block's pin shapes to the drawing datatype
# The DEF reader writes pins on datatype 16 alone, and a wire of the next level can stop short of a shape that
# is not drawn metal.
pin_shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16 or info.layer < 67 or info.layer > 72:
        continue
    drawing = layout.layer(info.layer, 20)
    for shape in top.shapes(index).each():
        top.shapes(drawing).insert(shape)
        pin_shapes += 1
print(f"copied {pin_shapes} pin shapes to datatype 20")

# Drop the kit's cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Write without time stamps, so that a rebuild gives the same file
os.makedirs(os.path.dirname(gds_path), exist_ok=True)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_path, options)
print(f"wrote {gds_path}: {len(placed_cells)} cell masters, {len(replaced)} from the kit")

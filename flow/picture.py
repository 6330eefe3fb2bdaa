import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, platform, png = sys.argv[1:4]
lef_dir = os.path.abspath(os.path.join(platform, "lef"))

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, "asap7_tech_7m.lef")] \
    + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_*.lef"))) \
    + [os.path.join(lef_dir, "fakeram7_256x256.lef")]
# cells from their LEF abstracts, not from a GDS named by FOREIGN
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE : 100/0"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE : 101/0"
config.produce_routing_blockages = True
config.routing_blockage_suffix = ".BLK"
layout = db.Layout()
layout.read(def_file, options)

top = layout.top_cell()

# the die area comes in on the cell outline layer of the top cell
outline = layout.find_layer(db.LayerInfo("OUTLINE"))
if outline is None:
    sys.exit(f"picture: no cell outlines in {def_file}")
die_layer = layout.layer(db.LayerInfo(103, 0, "DIE"))
top.shapes(die_layer).insert(top.shapes(outline))
top.shapes(outline).clear()

macro_layer = layout.layer(db.LayerInfo(102, 0, "MACRO"))
macro = layout.cell("fakeram7_256x256")
if macro is None:
    sys.exit(f"picture: no fakeram7_256x256 in {def_file}")
for instance in top.each_inst():
    if instance.cell_index == macro.cell_index():
        top.shapes(macro_layer).insert(instance.bbox())

# die, soft blockages, M7 band, M7 supply straps, cells and macros, later ones on top;
# the straps are pale and underneath, because the dense grid would hide the rest
styles = [
    ("DIE", 0xffffff, 0x000000, 1),
    ("BLOCKAGE", 0xe0c060, 0xe0c060, 9),
    ("M7.BLK", 0xf0a0a0, 0xf0a0a0, 5),
    ("M7", 0xf8dcc8, 0xf8dcc8, 0),
    ("OUTLINE", 0x2f6fb5, 0x2f6fb5, 0),
    ("MACRO", 0xb8b8b8, 0x505050, 0),
]
# drawing in the calling thread, or the image can be taken before the layers are drawn
view = lay.LayoutView()
view.set_config("drawing-workers", "0")
view.show_layout(layout, False)
view.clear_layers()
found = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}
for name, fill, frame, pattern in styles:
    if name not in found:
        if name in ("DIE", "OUTLINE", "MACRO", "M7.BLK"):
            sys.exit(f"picture: layer {name} is not in {def_file}")
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{found[name].layer}/{found[name].datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("inst-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = 800
height = int(round(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"picture: {png} {width} x {height} px, {os.path.getsize(png)} bytes")

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, platform, png = sys.argv[1:4]
# optional: a file whose lines start with the names of cells to mark (an ECO's cells)
marked_file = sys.argv[4] if len(sys.argv) > 4 else None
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
config.instance_property_name = 1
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
text_layer = layout.layer(db.LayerInfo(104, 0, "TEXT"))


def label(text, point):
    shape = db.Text(text, db.Trans(point))
    shape.halign = db.Text.HAlignCenter
    shape.valign = db.Text.VAlignCenter
    top.shapes(text_layer).insert(shape)


marked = set()
if marked_file:
    with open(marked_file) as stream:
        marked = {line.split()[0].replace("\\", "") for line in stream if line.strip()}
marked_layer = layout.layer(db.LayerInfo(105, 0, "MARKED"))
spare_layer = layout.layer(db.LayerInfo(106, 0, "SPARE"))
found_marked = 0
spares = 0
groups = {}
for instance in top.each_inst():
    name = str(instance.property(1)).replace("\\", "")
    if name.startswith("spare_"):
        top.shapes(spare_layer).insert(instance.bbox().enlarged(1000, 1000))
        spares += 1
    if marked and name in marked:
        # three microns around each marked cell, so that one cell shows at 800 pixels
        top.shapes(marked_layer).insert(instance.bbox().enlarged(3000, 3000))
        found_marked += 1
    if instance.cell_index == macro.cell_index():
        box = instance.bbox()
        top.shapes(macro_layer).insert(box)
        numbers = re.findall(r"\d+", str(instance.property(1)))
        if len(numbers) < 2:
            sys.exit(f"picture: cannot read subtable and bank from {instance.property(1)}")
        subtable, bank = numbers[0], numbers[1]
        label(f"bank {bank}", box.center())
        groups[subtable] = groups.get(subtable, db.Box()) + box

# subtable groups, band and strip
for subtable, box in groups.items():
    north = box.center().y > top.bbox().center().y
    edge = box.top if north else box.bottom
    offset = -box.height() // 8 if north else box.height() // 8
    label(f"subtable {subtable}", db.Point(box.center().x, edge + offset))
band_layer = layout.find_layer(db.LayerInfo("M7.BLK"))
if band_layer is not None:
    band = db.Region(top.shapes(band_layer)).bbox()
    label("M7 band (chip)", db.Point(band.center().x, band.top - band.height() // 12))
die = top.bbox()
label("logic strip", die.center())

# die, soft blockages, M7 band, M7 supply straps, cells and macros, later ones on top;
# the straps are pale and underneath, because the dense grid would hide the rest
styles = [
    ("DIE", 0xffffff, 0x000000, 1),
    ("BLOCKAGE", 0xe0c060, 0xe0c060, 9),
    ("M7.BLK", 0xf0a0a0, 0xf0a0a0, 5),
    ("M7", 0xf8dcc8, 0xf8dcc8, 0),
    ("OUTLINE", 0x2f6fb5, 0x2f6fb5, 0),
    ("MACRO", 0xb8b8b8, 0x505050, 0),
    ("SPARE", 0x109040, 0x109040, 0),
    ("MARKED", 0xd02020, 0xd02020, 0),
    ("TEXT", 0x000000, 0x000000, 0),
]
if marked and found_marked != len(marked):
    sys.exit(f"picture: {found_marked} of {len(marked)} marked cells found in {def_file}")
# drawing in the calling thread, or the image can be taken before the layers are drawn
view = lay.LayoutView()
view.set_config("drawing-workers", "0")
view.show_layout(layout, False)
view.clear_layers()
found = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}
for name, fill, frame, pattern in styles:
    if name not in found:
        if name in ("DIE", "OUTLINE", "MACRO", "M7.BLK") or (name == "MARKED" and marked):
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
view.set_config("text-visible", "true")
view.set_config("default-text-size", "5")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "false")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = 800
height = int(round(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"picture: {png} {width} x {height} px, {os.path.getsize(png)} bytes, {spares} spare cells")

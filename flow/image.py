# Layout picture

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def tcl_setting(name):
    # Read one plain value from the layout settings
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")) as handle:
        for line in handle:
            match = re.match(r"set\s+%s\s+(\S+)\s*$" % name, line)
            if match:
                return match.group(1)
    sys.exit("image: no setting %s" % name)

design = tcl_setting("design")
width = int(tcl_setting("image_width"))
stage = sys.argv[1] if len(sys.argv) > 1 else "place"
if stage not in ("place", "final"):
    sys.exit("image: no stage %s, give place or final" % stage)
stage_dir = os.path.join(os.environ["LAYOUT_BUILD"], stage)
def_path = os.path.join(stage_dir, design + ".def")
png_path = os.path.join(stage_dir, design + ".png")
routed = stage == "final"

# Read the design with its cell and macro outlines, and the wires of a routed one
options = db.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = os.environ["TECH_LEF"].split() + os.environ["CELL_LEF"].split() + os.environ["MACRO_LEF"].split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False
config.produce_routing = routed
config.produce_net_names = routed
config.net_property_name = "net"
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_lef_pins = False
config.produce_labels = False
config.macro_resolution_mode = 1
options.lefdef_config = config
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print("image: read %s" % def_path)

# Paint each instance's box on a layer of its kind, with the pins on top
groups = [
    ("macros", r"^fakeram", 0xa8d08d),
    ("scan flops", r"^SDFH", 0x3a6fd8),
    ("other registers and clock gates", r"^(DFF|ICG)", 0xe08a2c),
    ("taps", r"^TAPCELL", 0x707070),
    ("fill", r"^FILLER", 0xf0f0f0),
    ("logic", r"", 0xc0c0c0),
]
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(design)
layers = [picture.layer(index + 1, 0) for index in range(len(groups))]
counts = [0] * len(groups)
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    for index, (label, pattern, color) in enumerate(groups):
        if re.search(pattern, name):
            canvas.shapes(layers[index]).insert(instance.bbox())
            counts[index] += 1
            break
for (label, pattern, color), count in zip(groups, counts):
    print("image: %6d %s" % (count, label))
pin_layer = picture.layer(len(groups) + 1, 0)
for index in layout.layer_indexes():
    if re.match(r"M[4-7]\.PIN$", layout.get_info(index).name):
        for shape in top.shapes(index).each():
            canvas.shapes(pin_layer).insert(shape.bbox().enlarged(600, 600))
die = top.bbox()
die_layer = picture.layer(len(groups) + 2, 0)
canvas.shapes(die_layer).insert(die)

# Draw the clock nets' wires of a routed design over the cells
clock_layer = picture.layer(len(groups) + 3, 0)
clock_shapes = 0
if routed:
    for index in layout.layer_indexes():
        if not re.match(r"M[1-7]$", layout.get_info(index).name):
            continue
        for shape in top.shapes(index).each():
            net = layout.properties(shape.prop_id) if shape.prop_id else []
            names = [value for key, value in net if key == "net"]
            if names and re.match(r"(clk|pclk|clknet_|macro_clock_)", str(names[0])):
                canvas.shapes(clock_layer).insert(shape.bbox())
                clock_shapes += 1
    print("image: %6d clock wire shapes" % clock_shapes)

# Draw them on white
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, color in enumerate([group[2] for group in groups] + [0xd02020]):
    node = lay.LayerProperties()
    node.source = "%d/0" % (index + 1)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = lay.LayerProperties()
node.source = "%d/0" % (len(groups) + 2)
node.frame_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)
node = lay.LayerProperties()
node.source = "%d/0" % (len(groups) + 3)
node.fill_color = 0x8a1fb0
node.frame_color = 0x8a1fb0
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(die.to_dtype(layout.dbu).enlarged(2.0, 2.0))
height = int(width * die.height() / die.width())
view.save_image(png_path, width, height)
print("image: wrote %s (%d bytes)" % (png_path, os.path.getsize(png_path)))

import os

import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
source = os.environ["PICTURE_SOURCE"]
picture = os.environ["PICTURE_PNG"]
placed = os.environ.get("PICTURE_KIND") == "placed"

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    os.path.join(pdk, "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
    os.path.join(platform, "lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
    os.path.abspath("views/process_monitor.lef"),
]
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "999/0"
layout = pya.Layout()
layout.read(source, options)
top = max(layout.top_cells(), key=lambda cell: cell.child_instances())

# The picture is drawn from a flat copy that holds only what it shows.
picture_layout = pya.Layout()
picture_layout.dbu = layout.dbu
canvas = picture_layout.create_cell("picture")
styles = []


def add(name, region, colour, pattern):
    index = picture_layout.layer(pya.LayerInfo(len(styles) + 1, 0, name))
    canvas.shapes(index).insert(region)
    styles.append((index, colour, pattern))


def flat(number, datatype):
    found = layout.find_layer(number, datatype)
    if found is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(found))


add("die", pya.Region(top.bbox()), 0xd0d0d0, 1)
if placed:
    cells = pya.Region()
    macros = pya.Region()
    pads = pya.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        box = instance.bbox()
        if name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Corner"):
            pads.insert(box)
        elif name.startswith("RM_IHPSG13") or name == "process_monitor":
            macros.insert(box)
        elif name.startswith("sg13g2_"):
            cells.insert(box)
    add("cells", cells.merged(), 0x4a90d9, 0)
    add("macros", macros, 0x8a8a8a, 0)
    add("pads", pads, 0xe0a030, 0)
    add("TopMetal1", flat(126, 0), 0xc03030, 1)
    add("TopMetal2", flat(134, 0), 0x30a030, 1)
else:
    for number, colour in ((10, 0x2060c0), (30, 0x30a060), (50, 0xc08020), (67, 0xa040a0),
                           (126, 0xc03030), (134, 0x30a030)):
        add("metal%d" % number, flat(number, 0), colour, 1 if number >= 126 else 0)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture_layout)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
for layer_index, colour, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = index
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 800, 800)
print("picture: wrote " + picture)

import os
import sys

import pya

flow_dir = os.environ["FLOW_DIR"]
pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
top_name = "ascolite"
final_dir = os.path.join(flow_dir, "final")
def_file = os.path.join(final_dir, top_name + ".def")

cell_lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    os.path.join(pdk, "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
    os.path.join(platform, "lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
    os.path.abspath("views/process_monitor.lef"),
]
cell_layouts = [
    os.path.join(pdk, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(pdk, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
    os.path.join(pdk, "libs.ref", "sg13g2_sram", "gds", "RM_IHPSG13_2P_512x32_c2_bm_bist.gds"),
    os.path.join(pdk, "libs.ref", "sg13g2_sram", "gds", "RM_IHPSG13_1P_1024x64_c2_bm_bist.gds"),
]
monitor = "process_monitor"

# layout of the routed database, cells as abstracts
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = cell_lefs
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.produce_cell_outlines = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError("gds: no top cell " + top_name)

# The abstracts are emptied and the kit's layouts read over them by name.
# Via cells made from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

# The process monitor is a black box with no layout: its cell gets the
# outline, the pins and their labels of its abstract, and no devices.
monitor_cell = layout.cell(monitor)
boundary = pya.Box(0, 0, 250000, 250000)
monitor_cell.shapes(layout.layer(189, 4)).insert(boundary)
monitor_pins = [
    ("EN", 10, pya.Box(10060, 0, 10580, 1000)),
    ("SEL[0]", 10, pya.Box(14860, 0, 15380, 1000)),
    ("SEL[1]", 10, pya.Box(19660, 0, 20180, 1000)),
    ("SEL[2]", 10, pya.Box(24460, 0, 24980, 1000)),
    ("OSC", 10, pya.Box(239980, 0, 240500, 1000)),
    ("VDD", 126, pya.Box(60000, 10000, 70000, 240000)),
    ("VSS", 126, pya.Box(180000, 10000, 190000, 240000)),
]
for name, number, box in monitor_pins:
    monitor_cell.shapes(layout.layer(number, 0)).insert(box)
    monitor_cell.shapes(layout.layer(number, 2)).insert(box)
    monitor_cell.shapes(layout.layer(number, 25)).insert(pya.Text(name, box.center().x, box.center().y))

# Its abstract blocks Metal1 to Metal5, so fill keeps out of it there and
# from the device layers below.
for number in (1, 5, 8, 10, 30, 50, 67):
    monitor_cell.shapes(layout.layer(number, 23)).insert(boundary)

# library cells that the design does not use are dropped
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

placed = {instance.cell_index for instance in top.each_inst()}
empty = [layout.cell(index).name for index in placed if layout.cell(index).is_empty()]
if empty:
    print("gds: cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# seal ring at the die edge, from the kit's device library; its cell is the
# die less the library's own margin on each side
die = top.dbbox()
seal_library = pya.Library.library_by_name("SG13_dev")
if seal_library is None:
    raise RuntimeError("gds: the kit's device library is not loaded")
seal_declaration = seal_library.layout().pcell_declaration("sealring")
defaults = seal_declaration.params_as_hash(seal_declaration.get_parameters())
margin = float(str(defaults["edgeBox"].default).rstrip("u"))
seal_index = layout.add_pcell_variant(seal_library, seal_declaration.id(), {
    "w": "%.3fu" % (die.width() - 2 * margin),
    "l": "%.3fu" % (die.height() - 2 * margin),
})
top.insert(pya.CellInstArray(seal_index, pya.Trans(pya.Vector(int(round(die.left / layout.dbu)), int(round(die.bottom / layout.dbu))))))

# layers that map to no stream layer are not written
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer < 0:
        layout.clear_layer(index)
        layout.delete_layer(index)

save_options = pya.SaveLayoutOptions()
save_options.write_context_info = False
layout.write(os.path.join(final_dir, top_name + "_unfilled.gds"), save_options)
print("gds: wrote %s with %d cells under %d top cell" % (top_name + "_unfilled.gds", layout.cells(), len(layout.top_cells())))

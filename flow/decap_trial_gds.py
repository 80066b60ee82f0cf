import glob
import os
import re
import sys

import pya

trial_dir = os.environ["DECAP_TRIAL_DIR"]
step = os.environ.get("DECAP_TRIAL_STEP", "clip")
variants = ["routed", "fill", "decap"]
pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
top_name = "ascolite"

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
]

metal1 = (8, 0)
via1 = (19, 0)


def fail(message):
    print("decap trial: FAIL " + message)
    sys.exit(1)


def read_windows():
    windows = []
    with open(os.path.join(trial_dir, "windows.txt")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                fail("unparsed window line: " + line.strip())
            windows.append(pya.DBox(*[float(field) for field in fields[:4]]))
    if not windows:
        fail("no clip window")
    return windows


def clip_name(variant, number):
    return "%s_w%d" % (variant, number)


def base_name(name):
    return re.sub(r"\$.*$", "", name)


def write_clips(variant, windows):
    technology = pya.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = cell_lefs
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config.produce_cell_outlines = False
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False
    layout = pya.Layout()
    layout.read(os.path.join(trial_dir, variant + ".def"), options)
    top = layout.cell(top_name)
    if top is None:
        fail("no top cell %s in %s.def" % (top_name, variant))

    # kit layouts over the abstracts, as in the GDS merge
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_layouts:
        layout.read(path)

    for index in layout.layer_indexes():
        if layout.get_info(index).layer < 0:
            layout.clear_layer(index)
            layout.delete_layer(index)

    for number, window in enumerate(windows):
        box = window.to_itype(layout.dbu)

        # Every cell in the window must have its layout, and the routes their
        # vias, or the clip would pass DRC for want of shapes.
        empty = sorted({layout.cell(instance.cell_index).name
                        for instance in top.each_overlapping_inst(box) if layout.cell(instance.cell_index).is_empty()})
        if empty:
            fail("%s window %d: cells without a layout: %s" % (variant, number, " ".join(empty)))

        clip_index = layout.clip(top.cell_index(), box)
        clip = layout.cell(clip_index)
        clip.name = clip_name(variant, number)
        counts = {}
        for key, layer in (("metal1", metal1), ("via1", via1)):
            iterator = clip.begin_shapes_rec(layout.layer(*layer))
            counts[key] = 0
            while not iterator.at_end():
                counts[key] += 1
                iterator.next()
        if counts["via1"] == 0:
            fail("%s: no Via1 shapes, the DEF vias were lost" % clip.name)
        decaps = sum(1 for instance in clip.each_inst()
                     if base_name(layout.cell(instance.cell_index).name).startswith("sg13g2_decap_"))

        save_options = pya.SaveLayoutOptions()
        save_options.write_context_info = False
        save_options.select_cell(clip_index)
        path = os.path.join(trial_dir, clip.name + ".gds")
        layout.write(path, save_options)
        print("decap trial: %s %s %d instances, %d decap, %d Metal1 and %d Via1 shapes" % (
            path, window, clip.child_instances(), decaps, counts["metal1"], counts["via1"]))


def describe(layout, clip, marker):
    """Names what lies on Metal1 and Via1 at a marker."""
    found = set()
    search = marker.enlarged(0.005, 0.005)
    for name, layer in (("Metal1", metal1), ("Via1", via1)):
        iterator = clip.begin_shapes_rec_touching(layout.layer(*layer), search)
        while not iterator.at_end():
            path = iterator.path()
            if not path:
                found.add(name + " route")
            else:
                cell_name = base_name(layout.cell(path[0].cell_inst().cell_index).name)
                if cell_name.startswith("VIA_") or name == "Via1":
                    found.add(name + " via")
                else:
                    found.add(name + " of " + cell_name)
            iterator.next()
    return ", ".join(sorted(found))


def marker_box(item):
    for value in item.each_value():
        if value.is_box():
            return value.box()
        if value.is_polygon():
            return value.polygon().bbox()
        if value.is_edge_pair():
            return value.edge_pair().bbox()
        if value.is_edge():
            return value.edge().bbox()
    return None


def read_clip(variant, number):
    layout = pya.Layout()
    layout.read(os.path.join(trial_dir, clip_name(variant, number) + ".gds"))
    clip = layout.cell(clip_name(variant, number))
    if clip is None:
        fail("no cell %s in its clip" % clip_name(variant, number))
    return layout, clip


def rail_bands(box, space, rail):
    bands = pya.Region()
    bands.insert(pya.Box(box.left - space, box.bottom, box.right + space, box.bottom + rail))
    bands.insert(pya.Box(box.left - space, box.top - rail, box.right + space, box.top))
    return bands


def decap_contacts(number):
    decap_layout, decap_clip = read_clip("decap", number)
    routed_layout, routed_clip = read_clip("routed", number)
    fill_layout, fill_clip = read_clip("fill", number)
    routed = pya.Region(routed_clip.begin_shapes_rec(routed_layout.layer(*metal1)))
    space = int(round(0.18 / decap_layout.dbu))
    rail = int(round(0.44 / decap_layout.dbu))

    # The rails at the top and bottom edge are shared with the row and the
    # power grid, so only the fingers between them are compared.
    decaps = 0
    shorts = []
    close = []
    for instance in decap_clip.each_inst():
        cell = decap_layout.cell(instance.cell_index)
        if not base_name(cell.name).startswith("sg13g2_decap_"):
            continue
        decaps += 1
        own = pya.Region(cell.begin_shapes_rec(decap_layout.layer(*metal1))).transformed(instance.cplx_trans)
        box = own.bbox()
        bands = rail_bands(box, space, rail)
        fingers = own - bands
        nearby = (routed & pya.Region(box.enlarged(space, space))) - bands
        overlap = fingers & nearby
        if not overlap.is_empty():
            shorts.append((cell.name, overlap.bbox(), describe(routed_layout, routed_clip, overlap.bbox().to_dtype(decap_layout.dbu))))
            continue
        gaps = fingers.separation_check(nearby, space)
        if not gaps.is_empty():
            close.append((cell.name, gaps.bbox(), describe(routed_layout, routed_clip, gaps.bbox().to_dtype(decap_layout.dbu))))

    # The same test on the plain fill shows how many free sites have routed
    # Metal1 over them, where a decap cell could have met it.
    routes = pya.Region()
    iterator = routed_clip.begin_shapes_rec(routed_layout.layer(*metal1))
    while not iterator.at_end():
        path = iterator.path()
        if not path or routed_layout.cell(path[0].cell_inst().cell_index).name.startswith("VIA_"):
            routes.insert(iterator.shape().polygon.transformed(iterator.trans()))
        iterator.next()
    fills = 0
    covered = 0
    for instance in fill_clip.each_inst():
        cell = fill_layout.cell(instance.cell_index)
        if not base_name(cell.name).startswith("sg13g2_fill_"):
            continue
        fills += 1
        box = pya.Region(cell.begin_shapes_rec(fill_layout.layer(*metal1))).transformed(instance.cplx_trans).bbox()
        bands = rail_bands(box, space, rail)
        if not ((routes & pya.Region(box)) - bands).is_empty():
            covered += 1

    lines = ["decap_w%d: %d decap cells, %d overlap routed Metal1, %d closer than 0.18 um to it" % (
        number, decaps, len(shorts), len(close))]
    lines.append("fill_w%d: %d fill cells, %d with routed Metal1 between their rails" % (
        number, fills, covered))
    for kind, found in (("overlap", shorts), ("space", close)):
        for name, box, touched in found[:5]:
            box = box.to_dtype(decap_layout.dbu)
            lines.append("  %s %s at (%.3f, %.3f) to (%.3f, %.3f): %s" % (
                kind, base_name(name), box.left, box.bottom, box.right, box.top, touched))
    return lines


def report_markers(windows):
    # Markers within edge_margin of the window come from shapes that the clip
    # cut, in the control as well.
    edge_margin = 2.0
    lines = []
    totals = {}
    for variant in variants:
        for number, window in enumerate(windows):
            name = clip_name(variant, number)
            reports = glob.glob(os.path.join(trial_dir, "drc_" + name, "*_full.lyrdb"))
            if len(reports) != 1:
                fail("%s: expected one merged DRC report, found %d" % (name, len(reports)))
            database = pya.ReportDatabase("")
            database.load(reports[0])
            layout = pya.Layout()
            layout.read(os.path.join(trial_dir, name + ".gds"))
            clip = layout.cell(name)
            if clip is None:
                fail("no cell %s in its clip" % name)
            inner = window.enlarged(-edge_margin, -edge_margin)

            by_rule = {}
            examples = []
            for item in database.each_item():
                rule = database.category_by_id(item.category_id()).name()
                box = marker_box(item)
                if box is None:
                    fail("%s: marker of %s without a shape" % (name, rule))
                interior = inner.contains(box.p1) and inner.contains(box.p2)
                counts = by_rule.setdefault(rule, [0, 0])
                counts[0] += 1
                counts[1] += int(interior)
                if interior and rule.startswith("M1.") and len(examples) < 10:
                    examples.append((rule, box, describe(layout, clip, box)))

            total = sum(counts[0] for counts in by_rule.values())
            interior = sum(counts[1] for counts in by_rule.values())
            totals[variant] = totals.get(variant, [0, 0])
            totals[variant][0] += total
            totals[variant][1] += interior
            lines.append("%s: %d markers, %d of them inside the edge margin" % (name, total, interior))
            for rule in sorted(by_rule):
                lines.append("  %-10s %6d %6d" % (rule, by_rule[rule][0], by_rule[rule][1]))
            for rule, box, touched in examples:
                lines.append("  %s at (%.3f, %.3f) to (%.3f, %.3f): %s" % (
                    rule, box.left, box.bottom, box.right, box.top, touched))

    for number in range(len(windows)):
        lines.extend(decap_contacts(number))
    lines.append("total markers (all, inside): " + ", ".join(
        "%s %d %d" % (variant, totals[variant][0], totals[variant][1]) for variant in variants))
    with open(os.path.join(trial_dir, "markers.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print("decap trial: " + line)


windows = read_windows()
if step == "clip":
    for variant in variants:
        write_clips(variant, windows)
elif step == "markers":
    report_markers(windows)
else:
    fail("unknown step " + step)

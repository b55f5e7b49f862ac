# ============================================================================
# layout_picture.py : PNG of a placed DEF, drawn headless by KLayout
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Name, frame colour, fill colour and dither pattern, drawn bottom up
LAYERS = [
    ("DIE", 0x000000, 0xffffff, 1),
    ("PLACEMENT_BLK", 0xe0a040, 0xf0d090, 0),
    ("CELL", 0xa8a8a8, 0xc8c8c8, 0),
    ("MACRO", 0x202060, 0x8080c0, 0),
    ("M5", 0x30a040, 0x30a040, 0),
    ("M6", 0xc06060, 0xc06060, 0),
    ("M7", 0x8040b0, 0x8040b0, 0),
    ("M4.PIN", 0xd02020, 0xd02020, 0),
    ("M5.PIN", 0xd02020, 0xd02020, 0),
]

MACRO_SIZE_UM = 10.0

def main():
    if len(sys.argv) < 4:
        sys.exit("usage: layout_picture.py DEF PNG LEF...")
    def_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

    options = db.LoadLayoutOptions()
    # Relative LEF paths would count from the DEF's folder
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lef_files]
    options.lefdef_config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.load_layout(def_file, options, False)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("cell-box-visible", "false"), ("text-visible", "false")):
        view.set_config(key, value)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell

    # Instances become plain boxes, so that no cell content or label is drawn
    cell_layer = layout.layer(db.LayerInfo(253, 0, "CELL"))
    macro_layer = layout.layer(db.LayerInfo(255, 0, "MACRO"))
    die_layer = layout.layer(db.LayerInfo(254, 0, "DIE"))
    for instance in top.each_inst():
        if instance.cell.name.upper().startswith("VIA"):
            continue
        box = instance.bbox()
        large = min(box.width(), box.height()) * layout.dbu > MACRO_SIZE_UM
        top.shapes(macro_layer if large else cell_layer).insert(box)
    top.shapes(die_layer).insert(top.bbox())
    top.clear_insts()

    view.clear_layers()
    for name, frame, fill, dither in LAYERS:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.name != name:
                continue
            node = lay.LayerProperties()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.source_cellview = 0
            node.frame_color = frame
            node.fill_color = fill
            node.dither_pattern = dither
            node.width = 1
            view.insert_layer(view.end_layers(), node)

    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.zoom_fit()
    box = top.dbbox()
    view.save_image(png_file, 1600, max(400, int(1600 * box.height() / box.width())))

if __name__ == "__main__":
    main()

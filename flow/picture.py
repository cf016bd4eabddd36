# Placement picture from DEF

import re
import sys

import klayout.db as db
import klayout.lay as lay

STYLES = {
    "CELLS": (0x4a6fa5, 0),
    "MACROS": (0x9a9a9a, 0),
    "PINS": (0xe02020, 0),
    "DIE": (0x404040, 1),
}


def main():
    def_file, image, width, hidden = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4].split(",")
    lefs = sys.argv[5:]

    # Read cell outlines and pins
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_routing = False
    config.produce_obstructions = False
    config.produce_lef_pins = False
    config.produce_via_geometry = False
    config.produce_special_routing = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Draw each instance as its LEF outline in the top cell, macros apart
    sizes = {}
    for lef in lefs:
        with open(lef) as source:
            for name, size_x, size_y in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", source.read(),
                                                   re.M | re.S):
                sizes[name] = (float(size_x), float(size_y))
    target = {name: layout.layer(db.LayerInfo(name)) for name in STYLES}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name not in sizes:
            continue
        cell_width, cell_height = sizes[name]
        outline = db.DBox(0, 0, cell_width, cell_height).transformed(inst.dcplx_trans)
        top.shapes(target["MACROS" if cell_height > 2.0 else "CELLS"]).insert(outline)
    top.clear_insts()

    # Move the die outline and the pins to their own layers
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = (info.name or "").upper()
        if name == "OUTLINE":
            top.shapes(target["DIE"]).insert(top.shapes(index))
        elif name.endswith(".PIN") and name.split(".")[0] not in hidden:
            top.shapes(target["PINS"]).insert(top.shapes(index))
    for index in list(layout.layer_indexes()):
        if index not in target.values():
            layout.delete_layer(index)

    # Render
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (colour, dither) in STYLES.items():
        props = lay.LayerPropertiesNode()
        props.source = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = dither
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    box = top.dbbox()
    height = max(100, int(width * box.height() / box.width()))
    view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
    view.save_image(image, width, height)
    print(f"picture: {image} ({width} x {height})")


if __name__ == "__main__":
    main()

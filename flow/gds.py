# GDS of the routed partition

import sys

import klayout.db as db


def main():
    """Stream the final DEF with the platform's layer map, and put the cells' own layouts under their instances."""
    tech_file, def_file, gds_out, design = sys.argv[1:5]
    lefs = sys.argv[5].split(",")
    cell_gds = sys.argv[6].split(",")
    allow_empty = sys.argv[7]

    # Read the DEF with the LEFs named in full, since the technology file's paths count from the DEF's folder
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    print(f"gds: read {def_file} with {len(lefs)} LEFs")

    # Empty the cells that the LEFs gave, then load their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Copy the design's tree alone into the output
    result = db.Layout()
    result.dbu = layout.dbu
    out_top = result.create_cell(design)
    out_top.copy_tree(top)

    # Draw each port's pin shape on its metal too, since the deck reads the drawn datatype
    pins = []
    for info in [result.get_info(index) for index in result.layer_indexes()]:
        if info.datatype == 251:
            pins.append(info)
    for info in pins:
        metal = result.layer(info.layer, 0)
        out_top.shapes(metal).insert(out_top.shapes(result.layer(info.layer, 251)))

    # Refuse a cell without layout, the SRAM's abstract aside
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not cell.name.startswith(allow_empty):
            print(f"gds: ERROR cell {cell.name} has no layout")
            errors += 1
        if cell.name != design and cell.parent_cells() == 0:
            print(f"gds: ERROR orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(1)
    result.write(gds_out)
    print(f"gds: wrote {gds_out} with {result.cells()} cells")


if __name__ == "__main__":
    main()

# GDS of the top

import sys

import klayout.db as db


def merge_partition(layout, path, kit_cells):
    """Copy a partition's GDS under its abstract's cell, sharing the kit's cells and renaming any other that clashes."""
    part = db.Layout()
    part.read(path)
    if part.dbu != layout.dbu:
        sys.exit(f"gds: ERROR {path} has a database unit of {part.dbu}, the top {layout.dbu}")
    source = part.top_cell()
    target = layout.cell(source.name)
    if target is None:
        sys.exit(f"gds: ERROR the top has no cell {source.name} for {path}")
    mapping = {source.cell_index(): target.cell_index()}
    renamed = 0
    for index in source.called_cells():
        name = part.cell(index).name
        if name in kit_cells:
            mapping[index] = layout.cell(name).cell_index()
            continue
        if layout.has_cell(name):
            name = f"{source.name}_{name}"
            renamed += 1
        mapping[index] = layout.create_cell(name).cell_index()

    # Copy the shapes and instances of every cell that is not the kit's
    layers = {index: layout.layer(part.get_info(index)) for index in part.layer_indexes()}
    for index, new_index in mapping.items():
        name = part.cell(index).name
        if name in kit_cells:
            continue
        cell = part.cell(index)
        new_cell = layout.cell(new_index)
        for layer, new_layer in layers.items():
            new_cell.shapes(new_layer).insert(cell.shapes(layer))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            new_cell.insert(array)
    print(f"gds: merged {path} under {source.name}, {len(mapping)} cells, {renamed} renamed")


def main():
    """Stream the final DEF with the platform's layer map, and put the cells' and partitions' layouts under them."""
    tech_file, def_file, gds_out, design = sys.argv[1:5]
    partitions = sys.argv[7].split(",")
    lefs = sys.argv[5].split(",")
    layouts = [path for path in sys.argv[6].split(",") if path]
    cell_gds = [path for path in layouts if "/platforms/" in path]
    partition_gds = [path for path in layouts if path not in cell_gds]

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

    # Empty the cells that the LEFs gave, then load the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    kit_cells = set()
    for path in cell_gds:
        layout.read(path)
        library = db.Layout()
        library.read(path)
        kit_cells |= {cell.name for cell in library.each_cell()}
        print(f"gds: merged {path}")

    # Load each partition's own layout
    for path in partition_gds:
        merge_partition(layout, path, kit_cells)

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

    # Refuse a cell without layout, the SRAM's abstract aside and a partition that has no GDS yet
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not cell.name.startswith("fakeram7_"):
            if not partition_gds and cell.name in partitions:
                print(f"gds: partition {cell.name} left as its abstract, since it has no GDS yet")
                continue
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

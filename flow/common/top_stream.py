import os
import sys

import pya


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)


def cell_contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = sorted((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in cell.each_inst())
    return shapes, children


def same_tree(source, name, target):
    """The cell and every cell below it hold the same shapes and instances in both layouts."""
    faults = []
    top = source.cell(name)
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = source.cell(index)
        other = target.cell(cell.name)
        if other is None or cell_contents(source, cell) != cell_contents(target, other):
            faults.append(cell.name)
    return faults


def main():
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    # LEF paths count from the DEF's folder, and a wrong one drops vias or cell sizes with a warning only.
    # The macros' LEFs give each cell its size, without which a flipped instance lands beside its place. Their
    # geometry is not drawn: every macro comes in as an empty cell that takes its layout from the GDS files.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in [tech_lef] + lef_files.split()]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2

    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        fail(f"{def_file} has no cell {top}")

    # STANDARD CELLS
    # Every cell but the top and the vias stands in for a LEF macro and gets its drawn layout.
    placeholders = [cell for cell in layout.each_cell()
                    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA")]
    for cell in placeholders:
        cell.clear()
        cell.ghost_cell = True
    for path in cell_gds.split():
        layout.read(path)

    # BLOCKS
    # A block's own layout fills its ghost cell. Cells that exist already, the standard cells and vias of the same
    # name, are kept, so that no shape is drawn twice.
    skip = pya.LoadLayoutOptions()
    skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    blocks = dict(item.split("=", 1) for item in block_gds.split())
    for name, path in blocks.items():
        layout.read(path, skip)
        alone = pya.Layout()
        alone.read(path)
        faults = same_tree(alone, name, layout)
        if faults:
            fail(f"block {name} differs from {path} after the merge in {' '.join(faults[:5])}")

    # The top alone, without the library's unused cells.
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(top_cell)
    empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("VIA")]
    orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
    if orphans:
        fail(f"cells without a parent: {' '.join(orphans)}")
    for name in empty:
        print(f"empty cell {name}")
    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    result.write(out_file, save)
    print(f"wrote {out_file}: {sum(1 for _ in result.each_cell())} cells")


main()

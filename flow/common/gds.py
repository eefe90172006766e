"""GDS of a routed level: the DEF's own wires, vias and pins in the kit's
layers, with each cell taken from the kit's cell GDS or a block's GDS."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def insert_block(layout, path):
    """Fill the empty cell of a block with its own GDS. Cells that the design
    already has, the kit's cells above all, are shared rather than copied, so
    each cell name stays one cell."""
    block_layout = db.Layout()
    block_layout.read(path)
    if abs(block_layout.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds: {path} has a database unit of {block_layout.dbu}, the design {layout.dbu}")
    source = block_layout.top_cell()
    target = layout.cell(source.name)
    if target is None or not target.is_empty():
        sys.exit(f"gds: the design places no empty cell {source.name} for {path}")

    layers = {}
    for index in block_layout.layer_indexes():
        layers[index] = layout.layer(block_layout.get_info(index))
    mapped = {}
    shared = []

    def copy_cell(from_cell, to_cell):
        for index, target_index in layers.items():
            to_cell.shapes(target_index).insert(from_cell.shapes(index))
        for instance in from_cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = map_cell(instance.cell_index)
            to_cell.insert(array)

    def map_cell(index):
        if index not in mapped:
            name = block_layout.cell(index).name
            existing = layout.cell(name)
            if existing is not None:
                mapped[index] = existing.cell_index()
                shared.append(name)
            else:
                created = layout.create_cell(name)
                mapped[index] = created.cell_index()
                copy_cell(block_layout.cell(index), created)
        return mapped[index]

    copy_cell(source, target)
    print(f"gds: {source.name} from {path}, with {len(shared)} cells shared with the design")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True, help="design name, the GDS's top cell")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell GDS files")
    parser.add_argument("--blocks", nargs="*", default=[],
                        help="GDS of hardened blocks that the DEF places, each with its own top cell")
    parser.add_argument("--empty", nargs="*", default=[],
                        help="cells that have no GDS and stay empty, as name patterns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and DEF options from the kit's technology. Its LEF paths are
    # relative to wherever KLayout runs, so they are replaced by full ones:
    # a LEF that is not found costs the vias with a warning only.
    for path in [args.def_file, *args.lef, *args.gds, *args.blocks]:
        if not os.path.isfile(path):
            sys.exit(f"gds: {path} is missing")
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # Cells come from their GDS alone, never from LEF shapes
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no design {args.top}")
    for path in args.blocks:
        insert_block(layout, path)

    # Every placed cell must have shapes, except those allowed to stay empty
    placed = set()
    for instance in top.each_inst():
        placed.add(instance.cell.name)
    missing = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if name.startswith("VIA") or not cell.is_empty():
            continue
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.empty):
            print(f"gds: {name} has no GDS and stays empty, as a black box")
            continue
        missing.append(name)
    if missing:
        sys.exit(f"gds: no GDS for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # Only the design and what it uses
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()

    layout.write(args.out)
    print(f"gds: wrote {args.out} with {len(placed)} kinds of cells under {args.top}")


if __name__ == "__main__":
    main()

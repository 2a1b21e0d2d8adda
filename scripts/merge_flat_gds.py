"""GDS merge of the top and its partitions."""

import argparse
import re
import sys

import klayout.db as db


def merge_block(layout, block_file, name):
    """Fill the cell NAME of LAYOUT with the top cell of BLOCK_FILE, sharing cells of the same name."""
    source = db.Layout()
    source.read(block_file)
    if source.dbu != layout.dbu:
        sys.exit(f"merge: {block_file} has a unit of {source.dbu} um, the top {layout.dbu} um")
    if not source.has_cell(name):
        sys.exit(f"merge: {block_file} has no cell {name}")
    target = layout.cell(name) if layout.has_cell(name) else layout.create_cell(name)
    target.clear()
    mapping = {}

    # Reuse a cell of the same name that is drawn, or as empty as the block's; vias come over renamed
    def place(index):
        if index in mapping:
            return mapping[index]
        cell = source.cell(index)
        if cell.name == name:
            copy = target
        elif layout.has_cell(cell.name) and not cell.name.startswith("VIA") \
                and (not layout.cell(cell.name).is_empty() or cell.is_empty()):
            mapping[index] = layout.cell(cell.name).cell_index()
            return mapping[index]
        else:
            label = cell.name if not layout.has_cell(cell.name) else layout.unique_cell_name(f"{cell.name}_{name}")
            copy = layout.create_cell(label)
        mapping[index] = copy.cell_index()
        copy.copy_shapes(cell)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = place(instance.cell_index)
            copy.insert(array)
        return mapping[index]

    place(source.cell(name).cell_index())
    print(f"merge: {name} from {block_file}, {len(mapping)} cells")


def check(layout, top, allow_empty):
    """Count the empty cells below the top that the pattern does not allow."""
    pattern = re.compile(allow_empty) if allow_empty else None
    errors = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        if pattern and pattern.match(cell.name):
            print(f"merge: {cell.name} stays empty")
        else:
            print(f"merge: error: {cell.name} has no layout")
            errors += 1
    return errors


def write_top(layout, top_name, out_file):
    """Write the top and what it calls, without orphans."""
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(layout.cell(top_name))
    result.write(out_file)
    print(f"merge: wrote {out_file}, {result.cells()} cells")


def main():
    parser = argparse.ArgumentParser(description="Merge the top's layout with its cells and partitions.")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--def", dest="def_file", help="top DEF, read through --tech")
    parser.add_argument("--gds", help="top GDS, in place of --def")
    parser.add_argument("--tech", help="KLayout technology file whose LEFs the DEF needs")
    parser.add_argument("--cells", nargs="*", default=[], help="GDS files of the kit's cells")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="hardened block whose cell takes the layout of GDS")
    parser.add_argument("--flatten", action="store_true", help="dissolve the blocks' instances into the top")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the top
    layout = db.Layout()
    if args.def_file:
        tech = db.Technology()
        tech.load(args.tech)
        layout.read(args.def_file, tech.load_layout_options)
        top = layout.cell(args.top)
        for cell in layout.each_cell():
            if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
                cell.clear()
        print(f"merge: read {args.def_file}")
    else:
        layout.read(args.gds)
        top = layout.cell(args.top)
        print(f"merge: read {args.gds}")
    if top is None:
        sys.exit(f"merge: no top cell {args.top}")

    # Fill the kit's cells
    for file_name in args.cells:
        layout.read(file_name)
        print(f"merge: cells from {file_name}")

    # Fill the blocks
    blocks = []
    for entry in args.block:
        name, _, file_name = entry.partition("=")
        merge_block(layout, file_name, name)
        blocks.append(name)

    # Dissolve the blocks' instances
    if args.flatten:
        for name in blocks:
            index = layout.cell(name).cell_index()
            instances = [instance for instance in top.each_inst() if instance.cell_index == index]
            for instance in instances:
                instance.flatten(1)
            print(f"merge: {len(instances)} instances of {name} dissolved")
            if any(instance.cell_index == index for instance in top.each_inst()):
                sys.exit(f"merge: {name} is still placed")

    # Check and write
    errors = check(layout, top, args.allow_empty)
    if errors:
        sys.exit(f"merge: {errors} cells have no layout")
    write_top(layout, args.top, args.out)


if __name__ == "__main__":
    main()

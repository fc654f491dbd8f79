# GDS merge

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the layouts of its cells and blocks into one GDS file.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells' and macros' LEFs")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the standard cells")
    parser.add_argument("--block", action="append", default=[], help="NAME=FILE, a hardened block and its own merged GDS")
    parser.add_argument("--allow-empty", default="", help="pattern of the cells that may have no layout")
    parser.add_argument("--pin-layers", default="", help="layers whose port shapes are drawn as metal too, such as M3,M5")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the LEFs named here, not with the technology file's
    # own LEF paths. The reader takes a relative LEF path from the DEF's
    # folder and drops a LEF that it can't find there with a warning alone, so
    # every path is made absolute.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(name) for name in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # Empty the cells that the LEFs made, keep the vias, and read the cells' layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for name in args.gds:
        print(f"reading {name}")
        layout.read(name)

    # Copy each block's own layout into its emptied cell. The block's file is
    # read apart and copied as a tree, so that its cells and vias take new
    # names where they meet the top's, rather than having their shapes added
    # to the top's cells of the same name.
    for entry in args.block:
        name, _, path = entry.partition("=")
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"gds: the DEF has no block {name}")
        block = db.Layout()
        print(f"reading {path}")
        block.read(path)
        source = block.cell(name)
        if source is None:
            sys.exit(f"gds: {path} has no cell {name}")
        if block.dbu != layout.dbu:
            sys.exit(f"gds: {path} has a database unit of {block.dbu}, the top {layout.dbu}")
        cell.copy_tree(source)
        box = cell.bbox()
        print(f"copied {name} from {path}: {box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um")

    # Point the blocks' copies of the kit's cells back at the top's own, so
    # that each cell of the kit stands once in the file under its own name
    if args.block:
        kit_cells = set()
        for name in args.gds:
            kit = db.Layout()
            kit.read(name)
            kit_cells.update(cell.name for cell in kit.each_cell())
        copies = 0
        for cell in list(layout.each_cell()):
            base, mark, _ = cell.name.rpartition("$")
            if mark and base in kit_cells and layout.cell(base) is not None:
                original = layout.cell(base).cell_index()
                for parent in list(cell.each_parent_inst()):
                    parent.child_inst().cell_index = original
                copies += 1
        layout.cleanup()
        print(f"pointed {copies} copies of the kit's cells back at the originals")

    # Draw the port shapes as metal as well, so that wires from the level
    # above meet metal over the whole pin
    for name in filter(None, args.pin_layers.split(",")):
        pin = layout.find_layer(f"{name}.PIN")
        metal = layout.find_layer(name)
        if pin is None or metal is None:
            sys.exit(f"gds: no layer {name}.PIN or {name} in the layer map")
        shapes = top.shapes(pin)
        top.shapes(metal).insert(shapes)
        print(f"drew {shapes.size()} port shapes on {name}")

    # Copy the design's tree alone, leaving the rest of the cell layouts out
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # Check that every cell has its layout and hangs below the top
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"note: {cell.name} has no layout and stays an empty cell")
            else:
                print(f"error: {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: {cell.name} is not below {args.top}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, {args.out} not written")

    # Write without dates, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"wrote {args.out}: {merged.cells()} cells")


if __name__ == "__main__":
    main()

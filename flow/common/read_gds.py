"""Read a GDS view back"""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    args = parser.parse_args()

    print(f"view: reading gds {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)

    # Report the top cells and their outline
    for cell in layout.top_cells():
        box = cell.dbbox()
        print(f"view: top {cell.name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")

    # Report cells that the merge left without a layout
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            print(f"view: ghost {cell.name}")
        elif cell.is_empty():
            print(f"view: empty {cell.name}")

    # Count the placements of each cell under the top cells
    for top in layout.top_cells():
        counts = {}
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            counts[name] = counts.get(name, 0) + instance.cell_inst.size()
        for name, count in sorted(counts.items()):
            box = layout.cell(layout.cell_by_name(name)).dbbox()
            print(f"view: child {top.name} {name} {count} {box.width():.3f} {box.height():.3f}")


if __name__ == "__main__":
    main()

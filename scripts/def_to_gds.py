"""Stream a routed DEF to GDS"""

import argparse
import re
import sys

import klayout.db as kdb


def count_def_vias(def_path):
    """Count the vias that the DEF's signal wiring places."""
    count = 0
    in_nets = False
    via_after_point = re.compile(r"\)\s+([A-Za-z_][^\s;()]*)")
    with open(def_path) as stream:
        for line in stream:
            word = line.split()[:1]
            if word == ["NETS"]:
                in_nets = True
            elif word == ["END"] and line.split()[1:2] == ["NETS"]:
                in_nets = False
            elif in_nets:
                count += sum(1 for name in via_after_point.findall(line) if name not in ("NEW", "RECT", "MASK"))
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--block-gds", action="append", default=[], help="layouts of hardened blocks")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with absolute LEF paths
    # The technology file names its LEF relative to the DEF's folder, and a
    # DEF read from elsewhere then loses its vias with a warning only.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(args.def_path, options)
    print(f"gds: read {args.def_path}")

    # Empty the cells that the DEF drew from LEF, keeping the vias
    top_index = layout.cell(args.top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()

    # Fill them from the cell layouts
    for path in args.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    errors = 0

    # Replace each block's abstract with its own layout
    # Cells that a block shares with this level, standard cells and vias, are
    # kept as they are rather than drawn twice, so the abstract is renamed out
    # of the way and its instances moved to the block's cell.
    block_options = kdb.LoadLayoutOptions()
    block_options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
    for path in args.block_gds:
        probe = kdb.Layout()
        probe.read(path)
        name = probe.top_cell().name
        abstract = layout.cell(name)
        if abstract is not None:
            abstract.name = name + "_abstract"
        layout.read(path, block_options)
        block = layout.cell(name)
        if block is None or block.is_empty():
            print(f"gds: ERROR block {name} has no layout in {path}")
            errors += 1
            continue
        if abstract is not None:
            moved = 0
            for instance in list(layout.cell(args.top).each_inst()):
                if instance.cell_index == abstract.cell_index():
                    instance.cell_index = block.cell_index()
                    moved += 1
            layout.delete_cell(abstract.cell_index())
            print(f"gds: merged block {path}, {moved} instances of {name}")

    # Keep the top's tree alone
    result = kdb.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays a black box")
            else:
                print(f"gds: ERROR {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: ERROR {cell.name} is an orphan")
            errors += 1

    # Check that the signal vias came through
    def_vias = count_def_vias(args.def_path)
    gds_vias = 0
    for instance in top.each_inst():
        if result.cell(instance.cell_index).name.startswith("VIA_"):
            gds_vias += instance.size()
    print(f"gds: {def_vias} vias in the DEF's signal wiring, {gds_vias} via instances in the GDS")
    if def_vias == 0 or gds_vias < def_vias:
        print("gds: ERROR signal vias are missing")
        errors += 1

    result.write(args.out)
    print(f"gds: wrote {args.out} with {result.cells()} cells")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

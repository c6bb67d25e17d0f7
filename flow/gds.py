"""Stream a routed DEF to GDS with the kit's cells placed as instances."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

# the kit's cell GDS files use a quarter nanometre
KIT_DBU = 0.00025


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lyt", type=Path, required=True, help="KLayout technology of the seven-layer stack")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", type=Path, action="append", default=[], help="the kit's cell layouts")
    parser.add_argument("--black-box", action="append", default=[], help="macros that have no layout and stay empty")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(str(args.lyt.resolve()))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(path.resolve()) for path in args.lef]
    lefdef.dbu = KIT_DBU

    # cells come in empty from the DEF and take their shapes from the kit's layouts
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: the DEF holds no cell {args.top}", file=sys.stderr)
        return 1
    for path in args.gds:
        layout.read(str(path))

    # the kit's files bring every cell of the library; only those under the top are kept
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    failures = []
    for index in used:
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            if cell.name not in args.black_box:
                failures.append(cell.name)
            cell.clear_shapes()
    if failures:
        print(f"gds: no layout for {', '.join(sorted(failures))}", file=sys.stderr)
        return 1

    layout.write(str(args.out))
    counts = sum(1 for _ in top.each_inst())
    print(f"gds: {args.out} with {counts} instances of {len(used) - 1} cells, black boxes {', '.join(args.black_box) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

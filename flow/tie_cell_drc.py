#!/usr/bin/env python3
"""LIG.LISD.S.7 markers of the kit's DRC deck at each tie cell of a layout, and at each tie cell alone."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

RULE = "LIG.LISD.S.7"
ROW_HEIGHT = 0.27
MARGIN = 1.5

# DEF orientations for a cell whose outline starts at the origin
ORIENTATIONS = {"N": (db.DTrans.R0, 0, 0), "FS": (db.DTrans.M0, 0, ROW_HEIGHT),
                "S": (db.DTrans.R180, 1, ROW_HEIGHT), "FN": (db.DTrans.M90, 1, 0)}


def flat_deck(source, work):
    """The kit's deck run flat on the whole of a small layout, as sign-off runs its windows."""
    text = re.search(r"<text>(.*)</text>", source.read_text(), re.S)
    if not text:
        sys.exit(f"tie_cell_drc: no deck text in {source}")
    text = text.group(1)
    for entity, char in (("&lt;", "<"), ("&gt;", ">"), ("&quot;", '"'), ("&apos;", "'"), ("&amp;", "&")):
        text = text.replace(entity, char)
    text = re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M)
    if RULE not in text:
        sys.exit(f"tie_cell_drc: the deck has no rule {RULE}")
    path = work / "deck_flat.drc"
    path.write_text(text)
    return path


def markers(gds, deck, work):
    report = work / (gds.stem + ".lyrdb")
    report.unlink(missing_ok=True)
    subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                   check=True, capture_output=True, text=True, timeout=600)
    database = rdb.ReportDatabase("")
    database.load(str(report))
    found = []
    for item in database.each_item():
        if database.category_by_id(item.category_id()).name().startswith(RULE):
            for value in item.each_value():
                numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", str(value))]
                xs, ys = numbers[0::2], numbers[1::2]
                found.append(db.DBox(min(xs), min(ys), max(xs), max(ys)))
    return found


def lone_cells(library, names, work, deck):
    for name in names:
        for orientation, (code, shift, rise) in ORIENTATIONS.items():
            layout = db.Layout()
            layout.dbu = library.dbu
            top = layout.create_cell("TOP")
            cell = layout.create_cell(name)
            cell.copy_tree(library.cell(name))
            width = library.cell(name).dbbox(library.layer(100, 0)).width()
            top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(code, shift * width, rise)))
            gds = work / f"{name}_{orientation}.gds"
            layout.write(str(gds))
            print(f"alone {name} {orientation}: {len(markers(gds, deck, work))} markers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("--deck", type=Path, required=True)
    parser.add_argument("--cells", type=Path, required=True, help="the kit's cell GDS of the flavour in the layout")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    deck = flat_deck(args.deck, args.work)

    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.top_cell()
    search = top.begin_instances_rec()
    search.targets = "TIE*"
    ties = [(found.inst_cell().name, found.dtrans() * found.inst_dtrans()) for found in search.each()]
    if not ties:
        sys.exit(f"tie_cell_drc: no tie cell in {args.gds}")

    # every layer of datatype 0 within the margin of each tie cell
    part = db.Layout()
    part.dbu = layout.dbu
    cut = part.create_cell(top.name)
    outlines = []
    for name, trans in ties:
        outline = layout.cell(name).dbbox().transformed(trans)
        outlines.append((name, trans, outline))
        zone = outline.enlarged(MARGIN, MARGIN).to_itype(layout.dbu)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == 0:
                cut.shapes(part.layer(info.layer, 0)).insert(db.Region(top.begin_shapes_rec_touching(index, zone)))
    gds = args.work / "tie_cells.gds"
    part.write(str(gds))
    found = markers(gds, deck, args.work)
    for name, trans, outline in outlines:
        inside = [box for box in found if outline.contains(box.center())]
        print(f"{name} at {trans.disp.x:.3f} {trans.disp.y:.3f} ({trans}): {len(inside)} markers")
    print(f"{len(found)} markers of {RULE} within {MARGIN} um of {len(ties)} tie cells")

    library = db.Layout()
    library.read(str(args.cells))
    lone_cells(library, sorted({name for name, _, _ in outlines}), args.work, deck)


if __name__ == "__main__":
    main()

"""Layer by layer differences between two layouts of the block (GDS or DEF)."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

STACK = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
DEFAULT_LYT = Path(__file__).resolve().parents[1] / "build/platform/asap7_7m/asap7.lyt"


def layer_map(lyt):
    """{name: (layer, datatype)} of the drawing layers in the technology's map."""
    text = lyt.read_text()
    found = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        found.setdefault(name, (int(layer), int(datatype)))
    if not found:
        raise SystemExit(f"layer_change: no layer map in {lyt}")
    return found


def read_layout(path, lyt, lefs):
    layout = db.Layout()
    if path.suffix.lower() == ".def":
        if not lefs:
            raise SystemExit(f"layer_change: {path} is a DEF and needs --lef (technology LEF first)")
        technology = db.Technology()
        technology.load(str(lyt))
        options = technology.load_layout_options
        options.lefdef_config.lef_files = [str(lef.resolve()) for lef in lefs]
        with path.open() as handle:
            units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", handle.read(4096), re.M)
        if units:
            options.lefdef_config.dbu = 1.0 / int(units.group(1))
        layout.read(str(path), options)
    else:
        layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        raise SystemExit(f"layer_change: {path} needs one top cell, has {names}")
    return layout, tops[0]


def shapes(layout, top, number, dbu):
    """Every shape of a layer under the top, flat, in the given database unit, unmerged."""
    index = layout.find_layer(*number)
    if index is None:
        region = db.Region()
    else:
        region = db.Region(top.begin_shapes_rec(index), db.ICplxTrans(layout.dbu / dbu))
    region.merged_semantics = False
    return region


def via_layers(lefs, def_text):
    """{via name: its cut and metal layers} from the LEF files and the DEF's own VIAS section."""
    wiring_layers = set()
    found = {}
    for lef in lefs:
        text = lef.read_text()
        for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            if re.search(r"TYPE\s+(CUT|ROUTING)\s*;", body):
                wiring_layers.add(name)
        for name, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", text, re.M | re.S):
            found[name] = {layer for layer in re.findall(r"LAYER\s+(\S+)\s*;", body) if layer in wiring_layers}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section.group(1), re.M | re.S):
            found[name] = {word for word in body.split() if word in wiring_layers}
    return found


def net_wiring(def_text, vias):
    """{(net, layer): set of statements} of the regular and special nets of a DEF."""
    wiring = defaultdict(set)
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", def_text, re.M | re.S)
        if not match:
            continue
        for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", match.group(1), re.M | re.S):
            net = entry.group(1)
            for statement in re.split(r"(?:\+\s*(?:ROUTED|FIXED|COVER)|(?<=\s)NEW)\s", entry.group(2))[1:]:
                statement = statement.split("+ USE")[0].split("+ SOURCE")[0]
                words = statement.replace("(", " ( ").replace(")", " ) ").split()
                if not words:
                    continue
                layer = words[0]
                points = []
                x = y = None
                tail = []
                position = 1
                while position < len(words):
                    word = words[position]
                    if word == "(":
                        close = words.index(")", position)
                        values = words[position + 1:close]
                        if tail and tail[-1] == "RECT":
                            tail.append(tuple(values))
                        elif len(values) >= 2:
                            x = values[0] if values[0] != "*" else x
                            y = values[1] if values[1] != "*" else y
                            points.append((x, y, *values[2:]))
                        else:
                            tail.append(tuple(values))
                        position = close + 1
                        continue
                    if word in vias:
                        for via_layer in vias[word]:
                            wiring[(net, via_layer)].add((word, points[-1] if points else None))
                    else:
                        tail.append(word)
                    position += 1
                if len(points) > 1 or "RECT" in tail or (points and not any(word in vias for word in words)):
                    wiring[(net, layer)].add((tuple(points), tuple(tail)))
    return wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    parser.add_argument("--lef", type=Path, action="append", default=[], help="technology LEF first, for DEF inputs")
    parser.add_argument("--lyt", type=Path, default=DEFAULT_LYT, help="KLayout technology with the layer map")
    parser.add_argument("--layers", nargs="+", default=STACK,
                        help="layers by name, or 'all' for every layer and datatype of two GDS files")
    parser.add_argument("--held", nargs="+", default=[], help="layers that must not change")
    parser.add_argument("--nets", action="store_true", help="count the nets whose wiring changed (two DEF inputs)")
    parser.add_argument("--ignore-nets", type=Path, help="file of nets left out of the net count, one a line")
    args = parser.parse_args()

    numbers = layer_map(args.lyt)
    every = args.layers == ["all"]
    unknown = [name for name in ([] if every else args.layers) + args.held if name not in numbers]
    if unknown:
        raise SystemExit(f"layer_change: no such layer in {args.lyt}: {' '.join(unknown)}")
    missing = [name for name in args.held if name not in args.layers and not every]
    if missing:
        raise SystemExit(f"layer_change: held layers not compared: {' '.join(missing)}")
    for path in (args.first, args.second):
        if not path.is_file():
            raise SystemExit(f"layer_change: no file {path}")

    first, first_top = read_layout(args.first, args.lyt, args.lef)
    second, second_top = read_layout(args.second, args.lyt, args.lef)
    dbu = min(first.dbu, second.dbu)

    # every layer and datatype that either file holds, named by the map where it can be
    if every:
        if args.nets:
            raise SystemExit("layer_change: --nets needs named layers")
        names = {}
        for name, number in numbers.items():
            names.setdefault(number, name)
        found = {(info.layer, info.datatype) for layout in (first, second) for info in layout.layer_infos()}
        args.layers = []
        for number in sorted(found):
            name = names.get(number, f"{number[0]}/{number[1]}")
            numbers[name] = number
            args.layers.append(name)
        missing = [name for name in args.held if name not in args.layers]
        if missing:
            raise SystemExit(f"layer_change: held layers not in either file: {' '.join(missing)}")

    rows = []
    totals = [0, 0]
    for name in args.layers:
        old = shapes(first, first_top, numbers[name], dbu)
        new = shapes(second, second_top, numbers[name], dbu)
        only_first = old.not_in(new).count()
        only_second = new.not_in(old).count()
        changed = only_first > 0 or only_second > 0 or old.count() != new.count()
        rows.append((name, old.count(), new.count(), only_first, only_second, changed))
        totals[0] += old.count()
        totals[1] += new.count()

    # an empty read compares nothing, so it fails rather than passes
    if totals[0] == 0 or totals[1] == 0:
        raise SystemExit(f"layer_change: no shapes on {' '.join(args.layers)} in "
                         f"{args.first if totals[0] == 0 else args.second}")

    net_counts = {}
    if args.nets:
        if args.first.suffix.lower() != ".def" or args.second.suffix.lower() != ".def":
            raise SystemExit("layer_change: --nets needs two DEF inputs")
        first_text = args.first.read_text()
        second_text = args.second.read_text()
        vias = via_layers(args.lef, first_text)
        vias.update(via_layers(args.lef, second_text))
        old_wiring = net_wiring(first_text, vias)
        new_wiring = net_wiring(second_text, vias)
        ignored = set()
        if args.ignore_nets:
            ignored = set(args.ignore_nets.read_text().split())
        changed_nets = defaultdict(set)
        for key in set(old_wiring) | set(new_wiring):
            if old_wiring.get(key) != new_wiring.get(key) and key[0] not in ignored:
                changed_nets[key[1]].add(key[0])
        net_counts = {name: len(changed_nets[name]) for name in args.layers}

    header = f"{'layer':<6} {'first':>9} {'second':>9} {'only first':>11} {'only second':>12} {'changed':>8}"
    if args.nets:
        header += f" {'nets':>6}"
    print(header)
    failed = []
    for name, old_count, new_count, only_first, only_second, changed in rows:
        held = name in args.held
        line = (f"{name:<6} {old_count:>9} {new_count:>9} {only_first:>11} {only_second:>12} "
                f"{'yes' if changed else 'no':>8}")
        if args.nets:
            line += f" {net_counts[name]:>6}"
        if held:
            line += "  held"
        print(line)
        if held and changed:
            failed.append(name)

    if args.nets:
        lower = set()
        for name in args.layers:
            if name not in args.held:
                lower |= changed_nets[name]
        label = "other nets" if args.ignore_nets else "nets"
        print(f"{label} with changed wiring off the held layers: {len(lower)}")
        for net in sorted(lower):
            print(f"  {net}")

    if failed:
        print(f"layer_change: held layers changed: {' '.join(failed)}")
        return 1
    if args.held:
        print(f"layer_change: held layers unchanged: {' '.join(args.held)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

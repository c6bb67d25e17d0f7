#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_reader import Design, Library  # noqa: E402

LAYERS = ("M6", "M7")
REGIONS = ("west third", "middle third", "east third")
OUTER = ("west third", "east third")

# A track counts for the first use that covers it, so grid or signal wires in the reserved band show.
USES = ("grid", "signals", "reservation")
GRID_LIMIT = 20.0


def union_length(intervals, low, high):
    """Length of the union of intervals, clipped to [low, high]."""
    total = 0
    reach = low
    for start, end in sorted(intervals):
        start = max(start, reach)
        end = min(end, high)
        if end > start:
            total += end - start
            reach = end
    return total


def subtract(intervals, taken):
    """Parts of intervals not covered by taken."""
    result = []
    for start, end in intervals:
        pieces = [(start, end)]
        for taken_start, taken_end in taken:
            following = []
            for piece_start, piece_end in pieces:
                if taken_end <= piece_start or taken_start >= piece_end:
                    following.append((piece_start, piece_end))
                    continue
                if taken_start > piece_start:
                    following.append((piece_start, taken_start))
                if taken_end < piece_end:
                    following.append((taken_end, piece_end))
            pieces = following
        result += pieces
    return result


class TrackUse:
    def __init__(self, design, library, layer_name):
        self.layer = library.layers[layer_name]
        vertical = self.layer.direction == "VERTICAL"
        axis = "X" if vertical else "Y"
        tracks = [track for track in design.tracks if track[0] == layer_name and track[1] == axis]
        if not tracks:
            raise SystemExit(f"no {axis} tracks on {layer_name}")
        _, _, self.start, self.count, self.step = tracks[0]
        self.vertical = vertical
        self.units = design.units
        die = design.die
        self.along = (die[1], die[3]) if vertical else (die[0], die[2])
        self.intervals = {use: {} for use in USES}

    def position(self, index):
        return self.start + index * self.step

    def add(self, use, across_low, across_high, along_low, along_high):
        """Blocks every track whose centre lies in [across_low, across_high] over the given stretch."""
        first = max(0, math.ceil((across_low - self.start) / self.step))
        last = min(self.count - 1, math.floor((across_high - self.start) / self.step))
        for index in range(first, last + 1):
            self.intervals[use].setdefault(index, []).append((along_low, along_high))

    def add_wire(self, use, wire, keep_out):
        if wire.via or len(wire.points) < 2:
            return
        half = (wire.width or round(self.layer.width * self.units)) / 2
        for (x0, y0), (x1, y1) in zip(wire.points, wire.points[1:]):
            if self.vertical:
                across = (min(x0, x1) - half - keep_out, max(x0, x1) + half + keep_out)
                along = (min(y0, y1) - half, max(y0, y1) + half)
            else:
                across = (min(y0, y1) - half - keep_out, max(y0, y1) + half + keep_out)
                along = (min(x0, x1) - half, max(x0, x1) + half)
            self.add(use, *across, *along)

    def table(self, cuts):
        """Share of track length in each region for each use, counted in the order of USES."""
        shares = {}
        for region, (low, high) in zip(REGIONS, cuts):
            totals = {use: 0 for use in USES}
            length = 0
            for index in range(self.count):
                position = self.position(index)
                if self.vertical:
                    if not low <= position < high:
                        continue
                    span = self.along
                else:
                    span = (max(self.along[0], low), min(self.along[1], high))
                length += span[1] - span[0]
                taken = []
                for use in USES:
                    pieces = [(max(start, span[0]), min(end, span[1])) for start, end in self.intervals[use].get(index, [])]
                    pieces = subtract([piece for piece in pieces if piece[1] > piece[0]], taken)
                    totals[use] += union_length(pieces, *span)
                    taken += pieces
            shares[region] = {use: 100.0 * totals[use] / length if length else 0.0 for use in USES}
            shares[region]["length"] = length
        whole = {}
        total_length = sum(shares[region]["length"] for region in REGIONS)
        for use in USES:
            whole[use] = sum(shares[region][use] * shares[region]["length"] for region in REGIONS) / total_length
        shares["whole block"] = whole
        return shares


def print_table(rows):
    header = ("layer", "region", "grid %", "reservation %", "signals %", "free %")
    widths = (6, 13, 7, 14, 10, 7)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    print(rule)
    for layer_name, region, grid, reservation, signals, free in rows:
        cells = (layer_name, region, f"{grid:.1f}", f"{reservation:.1f}", "not routed" if signals is None else f"{signals:.1f}", f"{free:.1f}")
        print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Measures the use of M6 and M7 tracks by the grid, the reservation and signals.")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--rst", action="store_true", help="write the table as the run record's document")
    parser.add_argument("def_file", help="DEF of the layout")
    arguments = parser.parse_args()

    library = Library()
    library.read(arguments.lef)
    design = Design(arguments.def_file)
    die = design.die
    width = die[2] - die[0]
    cuts = [(die[0], die[0] + width / 3), (die[0] + width / 3, die[0] + 2 * width / 3), (die[0] + 2 * width / 3, die[2] + 1)]

    rows = []
    tracks = {}
    shares = {}
    routed = any(net.wires for net in design.nets.values())
    for layer_name in LAYERS:
        use = TrackUse(design, library, layer_name)
        layer = library.layers[layer_name]
        tracks[layer_name] = (use.count, use.step / design.units, "vertical" if use.vertical else "horizontal")
        for kind, blocked_layer, x0, y0, x1, y1 in design.blockages:
            if kind == "LAYER" and blocked_layer == layer_name:
                if use.vertical:
                    use.add("reservation", x0, x1, y0, y1)
                else:
                    use.add("reservation", y0, y1, x0, x1)
        for net in design.special_nets.values():
            for wire in net.wires:
                if wire.layer == layer_name:
                    strap_width = wire.width / design.units
                    keep_out = round((layer.spacing_to(strap_width) + layer.width / 2) * design.units) - 1
                    use.add_wire("grid", wire, keep_out)
        for net in design.nets.values():
            for wire in net.wires:
                if wire.layer == layer_name:
                    use.add_wire("signals", wire, 0)
        shares[layer_name] = use.table(cuts)
        for region in list(REGIONS) + ["whole block"]:
            values = shares[layer_name][region]
            free = 100.0 - sum(values[key] for key in USES)
            rows.append((layer_name, region, values["grid"], values["reservation"], values["signals"] if routed else None, free))

    # the grid's share of M7 and the empty band
    m7 = shares["M7"]
    faults = []
    for region in list(OUTER) + ["whole block"]:
        if m7[region]["grid"] > GRID_LIMIT:
            faults.append(f"M7 grid takes {m7[region]['grid']:.1f}% of the tracks of the {region}, over {GRID_LIMIT:.0f}%")
    for key in ("grid", "signals"):
        if m7["middle third"][key] > 0:
            faults.append(f"{key} on M7 over the middle third ({m7['middle third'][key]:.2f}% of its tracks)")
    verdict = f"tracks: {'FAIL' if faults else 'PASS'}, M7 grid {m7['whole block']['grid']:.1f}% of all tracks, " \
        f"{max(m7[region]['grid'] for region in OUTER):.1f}% of an outer third at most, limit {GRID_LIMIT:.0f}%"

    if arguments.rst:
        source = Path(arguments.def_file).name
        print(f".. generated by make track-table (flow/track_table.py on {source}); do not edit")
        print()
        print("M6 and M7 track use")
        print("===================")
        print()
        third = width / 3 / design.units
        print(f"The table is measured on the routed layout ({source}). Each region is a third of the")
        print(f"die's width ({third:.2f} um). A grid strap takes every track that its width and its")
        print("wide-metal spacing cover, a signal wire the tracks under it, and the reservation the M7")
        print("tracks under the top level's blockage. A track that two uses cover counts once, for the")
        print("first of grid, signals and reservation, so a wire in the reserved band would show.")
        print()
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        print("   * - Layer")
        print("     - Direction")
        print("     - Tracks")
        print("     - Pitch (um)")
        for layer_name, (count, pitch, direction) in tracks.items():
            print(f"   * - {layer_name}")
            print(f"     - {direction}")
            print(f"     - {count:,}")
            print(f"     - {pitch:.3f}")
        print()
    print_table(rows)
    if arguments.rst:
        print()
        outer = max(m7[region]["grid"] for region in OUTER)
        print(f"The grid takes {m7['whole block']['grid']:.1f}% of all M7 tracks and at most {outer:.1f}% of those of an")
        print(f"outer third, against the limit of {GRID_LIMIT:.0f}%.")
        if faults:
            print("The layout fails the table's check:")
            print()
            for fault in faults:
                print(f"* {fault}")
        else:
            print("Neither grid nor signal wires lie on M7 over the middle third.")
    else:
        for fault in faults:
            print(f"tracks: {fault}")
        print(verdict)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

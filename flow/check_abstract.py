#!/usr/bin/env python3
"""Holds the block's abstract to the reserved M7 band and to its M7 supply pins."""

import argparse
import sys

DROPPED_LAYERS = {"M8", "M9", "V7", "V8", "V9"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 1e-6


class AbstractError(Exception):
    pass


def read_abstract(path, top):
    """Size, pin directions and uses, and every shape as (owner, layer, x0, y0, x1, y1) in um."""
    lines = open(path).read().split("\n")
    size = None
    uses = {}
    shapes = []
    owner = None
    layer = None
    in_macro = False
    in_geometry = False
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == top
            continue
        if not in_macro:
            continue
        keyword = words[0]
        if keyword == "END" and words[1:2] == [top]:
            in_macro = False
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            owner = words[1]
            uses[owner] = "SIGNAL"
        elif keyword == "USE" and owner is not None and not in_geometry:
            uses[owner] = words[1]
        elif keyword in ("PORT", "OBS"):
            in_geometry = True
            if keyword == "OBS":
                owner = "OBS"
            layer = None
        elif keyword == "END" and in_geometry and len(words) == 1:
            in_geometry = False
        elif keyword == "END":
            owner = None if words[1:2] == [owner] else owner
        elif in_geometry and keyword == "LAYER":
            layer = words[1]
        elif in_geometry and keyword in ("RECT", "POLYGON"):
            numbers = [float(word) for word in words[1:] if word not in (";", "MASK") and not word.isalpha()]
            if keyword == "RECT" and words[1] == "MASK":
                numbers = numbers[1:]
            if layer is None or len(numbers) < 4 or len(numbers) % 2:
                raise AbstractError(f"{path}:{number}: shape not understood: {line.strip()}")
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((owner, layer, min(xs), min(ys), max(xs), max(ys)))
        elif in_geometry:
            raise AbstractError(f"{path}:{number}: statement not understood in {owner}: {line.strip()}")
    if size is None:
        raise AbstractError(f"{path}: no macro {top} with a size")
    return size, uses, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="tcb")
    parser.add_argument("lef", help="the block's abstract")
    arguments = parser.parse_args()

    try:
        (width, height), uses, shapes = read_abstract(arguments.lef, arguments.top)
    except (AbstractError, OSError, ValueError, IndexError) as error:
        print(f"abstract: FAIL, {error}")
        return 1
    band = (width / 3, 2 * width / 3)
    faults = []

    # nothing of the block on M7 over the middle third, and nothing above M7
    for owner, layer, x0, y0, x1, y1 in shapes:
        if layer == "M7" and x1 > band[0] + TOLERANCE and x0 < band[1] - TOLERANCE:
            faults.append(f"{owner} on M7 at x {x0:.3f} to {x1:.3f} um lies in the reserved band")
        if layer in DROPPED_LAYERS:
            faults.append(f"{owner} on {layer}, which the seven-layer stack does not have")

    # supply pins are M7 straps
    straps = {}
    for name, use in SUPPLIES.items():
        if uses.get(name) != use:
            faults.append(f"no {use.lower()} pin {name}")
            continue
        layers = {layer for owner, layer, *_ in shapes if owner == name}
        straps[name] = sum(1 for owner, layer, *_ in shapes if owner == name and layer == "M7")
        if layers != {"M7"}:
            faults.append(f"{name} has shapes on {', '.join(sorted(layers)) or 'no layer'}, not on M7 alone")

    signal_pins = sum(1 for name, use in uses.items() if use not in ("POWER", "GROUND"))
    print(f"abstract: {arguments.top} {width:.3f} x {height:.3f} um, {signal_pins} signal pins, {len(shapes)} shapes")
    print(f"abstract: reserved band on M7 from x {band[0]:.3f} to {band[1]:.3f} um")
    print("abstract: supply straps on M7, " + ", ".join(f"{name} {count}" for name, count in straps.items()))
    for fault in faults[:20]:
        print(f"abstract: {fault}")
    if len(faults) > 20:
        print(f"abstract: and {len(faults) - 20} more")
    print(f"abstract: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

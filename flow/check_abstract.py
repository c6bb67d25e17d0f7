#!/usr/bin/env python3
"""Holds the block's abstract to the reserved M7 band and to its M7 supply pins, and, given an earlier
release's abstract and layouts, to the same outline, pins, pin order and macro placement."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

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


def same_abstract(reference_path, top, size, uses, shapes):
    """Differences from a reference abstract in size, pin names and uses, and pin shapes."""
    (width, height), reference_uses, reference_shapes = read_abstract(reference_path, top)
    faults = []
    if abs(width - size[0]) > TOLERANCE or abs(height - size[1]) > TOLERANCE:
        faults.append(f"size {size[0]:.3f} x {size[1]:.3f} um, the reference's {width:.3f} x {height:.3f} um")
    for name in sorted(set(uses) | set(reference_uses)):
        if name not in uses:
            faults.append(f"pin {name} of the reference is missing")
        elif name not in reference_uses:
            faults.append(f"pin {name} is not in the reference")
        elif uses[name] != reference_uses[name]:
            faults.append(f"pin {name} is {uses[name]}, the reference's {reference_uses[name]}")
        else:
            ours = sorted(shape[1:] for shape in shapes if shape[0] == name)
            theirs = sorted(shape[1:] for shape in reference_shapes if shape[0] == name)
            if ours != theirs:
                where = ", ".join(f"{layer} {x0:.3f},{y0:.3f}" for layer, x0, y0, *_ in ours[:2])
                was = ", ".join(f"{layer} {x0:.3f},{y0:.3f}" for layer, x0, y0, *_ in theirs[:2])
                faults.append(f"pin {name} stands at {where or 'nothing'}, the reference's at {was or 'nothing'}")
    return faults, sum(1 for use in reference_uses.values() if use not in ("POWER", "GROUND"))


def same_macros(def_path, reference_path):
    """Differences from a reference layout in die area and in the macros' places."""
    from def_reader import Design

    designs = [Design(path) for path in (def_path, reference_path)]
    faults = []
    if designs[0].die != designs[1].die:
        faults.append(f"die {designs[0].die}, the reference's {designs[1].die}")
    macros = []
    for design in designs:
        macros.append({name: (component.master, component.x, component.y, component.orient, component.status)
                       for name, component in design.components.items() if re.match(r"fakeram", component.master)})
    for name in sorted(set(macros[0]) | set(macros[1])):
        if macros[0].get(name) != macros[1].get(name):
            faults.append(f"macro {name} is {macros[0].get(name)}, the reference's {macros[1].get(name)}")
    return faults, len(macros[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="tcb")
    parser.add_argument("lef", help="the block's abstract")
    parser.add_argument("--reference", help="an earlier release's abstract, whose outline and pins must stand")
    parser.add_argument("--def", dest="def_path", help="the block's routed layout")
    parser.add_argument("--reference-def", help="an earlier release's routed layout, whose macros must stand")
    arguments = parser.parse_args()
    if bool(arguments.def_path) != bool(arguments.reference_def):
        parser.error("--def and --reference-def go together")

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

    compared = []
    try:
        if arguments.reference:
            found, pins = same_abstract(arguments.reference, arguments.top, (width, height), uses, shapes)
            faults += found
            compared.append(f"outline and {pins} signal pins against {arguments.reference}")
        if arguments.def_path:
            found, macros = same_macros(arguments.def_path, arguments.reference_def)
            faults += found
            compared.append(f"die and {macros} macros against {arguments.reference_def}")
    except (AbstractError, OSError, ValueError, IndexError, AttributeError) as error:
        print(f"abstract: FAIL, {error}")
        return 1

    signal_pins = sum(1 for name, use in uses.items() if use not in ("POWER", "GROUND"))
    print(f"abstract: {arguments.top} {width:.3f} x {height:.3f} um, {signal_pins} signal pins, {len(shapes)} shapes")
    print(f"abstract: reserved band on M7 from x {band[0]:.3f} to {band[1]:.3f} um")
    print("abstract: supply straps on M7, " + ", ".join(f"{name} {count}" for name, count in straps.items()))
    for line in compared:
        print(f"abstract: compared {line}")
    for fault in faults[:20]:
        print(f"abstract: {fault}")
    if len(faults) > 20:
        print(f"abstract: and {len(faults) - 20} more")
    print(f"abstract: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

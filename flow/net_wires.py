#!/usr/bin/env python3
"""Wire length by layer of the nets that a metal-only change routes again, before and after."""
import argparse
import collections
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from def_reader import Design  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def lengths(design, name):
    net = design.nets.get(name) or design.nets.get(name.replace("[", "\\[").replace("]", "\\]"))
    found = collections.Counter()
    if net is None:
        return None
    for wire in net.wires:
        for (x0, y0), (x1, y1) in zip(wire.points, wire.points[1:]):
            found[wire.layer] += (abs(x1 - x0) + abs(y1 - y0)) / design.units
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the routed DEF that the change starts from")
    parser.add_argument("--final", required=True, help="the changed routed DEF")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    args = parser.parse_args()
    start = Design(args.start)
    final = Design(args.final)
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        sys.exit("net_wires: no changed net listed")
    print(f"{'net':48s} " + " ".join(f"{layer:>13s}" for layer in LAYERS))
    totals = {"start": collections.Counter(), "final": collections.Counter()}
    for name in names:
        before = lengths(start, name)
        after = lengths(final, name)
        if after is None:
            sys.exit(f"net_wires: net {name} is not in the changed layout")
        cells = []
        for layer in LAYERS:
            old = before[layer] if before else 0.0
            cells.append(f"{old:6.1f}>{after[layer]:6.1f}" if before else f"     -{after[layer]:7.1f}")
            totals["start"][layer] += old
            totals["final"][layer] += after[layer]
        print(f"{name:48s} " + " ".join(cells))
    print(f"{'all ' + str(len(names)) + ' nets, um':48s} " +
          " ".join(f"{totals['start'][layer]:6.1f}>{totals['final'][layer]:6.1f}" for layer in LAYERS))
    above = [layer for layer in LAYERS[4:] if abs(totals["start"][layer] - totals["final"][layer]) > 1e-6]
    print("net_wires: wire above M4 " + ("changed on " + " ".join(above) if above else "unchanged"))
    if above:
        sys.exit(1)


if __name__ == "__main__":
    main()

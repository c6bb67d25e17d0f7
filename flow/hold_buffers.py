"""Hold buffers of a layout, counted by the pin that each chain of them feeds."""

import argparse
import collections
import re
import sys
from pathlib import Path

from def_reader import Design, Library

HOLD_BUFFER = re.compile(r"^hold\d+$")
PASSING = re.compile(r"^(BUF|HB)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")


class Netlist:
    def __init__(self, def_path, lef_paths):
        library = Library()
        for path in lef_paths:
            library.read(path)
        self.design = Design(def_path)
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.net_of = {}
        for net in self.design.nets.values():
            for component, pin in net.connections:
                self.net_of[(component, pin)] = net.name
                if component == "PIN":
                    port = self.design.pins.get(pin)
                    if port is not None and port.direction == "INPUT":
                        self.driver[net.name] = ("PIN", pin)
                    else:
                        self.loads[net.name].append(("PIN", pin))
                    continue
                master = library.macros.get(self.design.components[component].master)
                if master is None:
                    raise SystemExit(f"hold_buffers: no LEF view of {self.design.components[component].master}")
                direction = master.pins.get(pin, {}).get("direction")
                if direction == "OUTPUT":
                    self.driver[net.name] = (component, pin)
                elif direction == "INPUT":
                    self.loads[net.name].append((component, pin))

    def master(self, component):
        return self.design.components[component].master

    def ends(self, component):
        """Pins behind a buffer, through any further buffers."""
        found = []
        pending = [self.net_of.get((component, "Y"))]
        while pending:
            net = pending.pop()
            if net is None:
                continue
            for load, pin in self.loads[net]:
                if load != "PIN" and PASSING.match(self.master(load)):
                    pending.append(self.net_of.get((load, "Y")))
                else:
                    found.append((load, pin))
        return found

    def source(self, component):
        """The driver ahead of a buffer, through any further buffers and inverters."""
        net = self.net_of.get((component, "A"))
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN" or not re.match(r"^(BUF|HB|INV)", self.master(driver[0])):
                return driver
            net = self.net_of.get((driver[0], "A"))
        return None

    def kind(self, component, pin):
        if component == "PIN":
            return "output port"
        master = self.master(component)
        if master.startswith("fakeram"):
            return "SRAM input"
        if SCAN_FLOP.match(master) and pin == "SI":
            return "scan input"
        if FLOP.match(master):
            return "register data"
        return "logic input"


def classify(netlist):
    """Hold buffers by class, and those on each input port's path by port."""
    classes = collections.Counter()
    ports = collections.Counter()
    for name in netlist.design.components:
        if not HOLD_BUFFER.match(name):
            continue
        kinds = {netlist.kind(*end) for end in netlist.ends(name)}
        kind = sorted(kinds)[0] if len(kinds) == 1 else "several"
        source = netlist.source(name)
        if source is not None and source[0] == "PIN" and kind in ("register data", "logic input", "SRAM input"):
            kind = "input port"
            ports[source[1]] += 1
        classes[kind] += 1
    return classes, ports


def port_paths(netlist):
    """{input port: (hold buffers on its paths, registers that they reach)}, by plain instance names."""
    found = {}
    for name in netlist.design.components:
        if not HOLD_BUFFER.match(name):
            continue
        source = netlist.source(name)
        if source is None or source[0] != "PIN":
            continue
        count, registers = found.get(source[1], (0, set()))
        for component, pin in netlist.ends(name):
            if component != "PIN" and FLOP.match(netlist.master(component)):
                registers.add(re.sub(r"\\(.)", r"\1", component))
        found[source[1]] = (count + 1, registers)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", action="append", default=[], type=Path)
    parser.add_argument("--max-scan", type=int, help="most hold buffers on scan inputs that pass")
    parser.add_argument("--max-total", type=int, help="most hold buffers in all that pass")
    args = parser.parse_args()
    if not args.def_file.exists():
        raise SystemExit(f"hold_buffers: no layout {args.def_file}")
    netlist = Netlist(args.def_file, args.lef)
    classes, ports = classify(netlist)
    total = sum(classes.values())
    cells = sum(1 for component in netlist.design.components.values()
                if not re.match(r"^(FILLER|DECAP|TAPCELL)", component.master))
    print(f"Hold buffers of {args.def_file}: {total} of {cells} cells\n")
    print(f"{'class':16} {'buffers':>8}")
    for kind, count in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"{kind:16} {count:8d}")
    groups = collections.Counter()
    for port, count in ports.items():
        groups[re.sub(r"\[\d+\]$", "[*]", port)] += count
    if groups:
        print(f"\n{'input ports':16} {'buffers':>8}")
        for group, count in sorted(groups.items(), key=lambda item: -item[1]):
            print(f"{group:16} {count:8d}")
    bars = []
    if args.max_scan is not None:
        bars.append(("scan input", classes.get("scan input", 0), args.max_scan))
    if args.max_total is not None:
        bars.append(("in all", total, args.max_total))
    if not bars:
        return 0
    print()
    misses = 0
    for what, count, bar in bars:
        verdict = "PASS" if count <= bar else "FAIL"
        misses += verdict == "FAIL"
        print(f"hold buffers {what}: {verdict}, {count} against at most {bar}")
    print(f"hold buffers: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

"""Hold of a metal-only patch's new hops, estimated before any wire exists.

A hop runs from a launching register (or input port) through the layout's logic and the patch's
spare gates to a capturing register. Its hold slack at FF is estimated from the layout's clock
arrivals and the library alone: launch arrival, plus the launching flop's fastest clock-to-output
delay, plus the fastest delay of each spare gate on it, less the capture arrival and the capture
pin's largest hold time. A gate's delay is taken at the smallest input slew and load of its
tables, and wires are left out, so the estimate is low.
"""
import collections
import gzip
import re

from eco_patch import group_body

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")


class Timing:
    def __init__(self):
        self.directions = {}
        self.delay = {}
        self.hold = {}


def table_values(body, names, first=False):
    """The numbers of a cell's tables, or the first of each: smallest input slew and load."""
    values = []
    for table in re.finditer(r"\b(%s)\s*\([^)]*\)\s*\{" % "|".join(names), body):
        table_body = group_body(body, table.end() - 1)
        numbers = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
        if numbers:
            numbers = [float(v) for v in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", numbers.group(1))]
            values += numbers[:1] if first else numbers
    return values


def read_timing(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cell = Timing()
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                cell.directions[pin.group(1)] = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body).group(1)
                for arc in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
                    arc_body = group_body(pin_body, arc.end() - 1)
                    related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", arc_body)
                    kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?", arc_body)
                    kind = kind.group(1) if kind else "combinational"
                    if related is None:
                        continue
                    if kind == "hold_rising":
                        values = table_values(arc_body, ["rise_constraint", "fall_constraint"])
                        if values:
                            cell.hold[pin.group(1)] = max(values + [cell.hold.get(pin.group(1), -1e9)])
                    elif kind in ("combinational", "rising_edge", "combinational_rise", "combinational_fall"):
                        values = table_values(arc_body, ["cell_rise", "cell_fall"], first=True)
                        if values:
                            key = (related.group(1), pin.group(1))
                            cell.delay[key] = min(values + [cell.delay.get(key, 1e9)])
            cells[name] = cell
    return cells


def fastest(cell, out_pin, in_pin=None):
    arcs = [d for (a, b), d in cell.delay.items() if b == out_pin and (in_pin is None or a == in_pin)]
    return min(arcs) if arcs else 0.0


class Layout:
    """The routed layout's connectivity with pin directions, for tracing registers through logic."""

    def __init__(self, design, timing, limit=4000):
        self.design = design
        self.timing = timing
        self.limit = limit
        self.pins_of = {name: list(net.connections) for name, net in design.nets.items()}
        self.net_of = {}
        for name, pins in self.pins_of.items():
            for pin in pins:
                self.net_of[pin] = name

    def master(self, comp):
        component = self.design.components.get(comp)
        return component.master if component else None

    def direction(self, comp, pin):
        cell = self.timing.get(self.master(comp))
        return cell.directions.get(pin) if cell else None

    def is_register(self, comp):
        master = self.master(comp)
        return bool(master and REGISTER.match(master))

    def launchers(self, net):
        """Registers and input ports whose data reach a net through the layout's logic."""
        found = set()
        seen = set()
        stack = [net]
        while stack and len(seen) < self.limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for comp, pin in self.pins_of.get(current, []):
                if comp == "PIN":
                    if current not in ("clk", "pclk"):
                        found.add(("port", pin))
                    continue
                if self.direction(comp, pin) != "output":
                    continue
                if self.is_register(comp):
                    found.add(("register", comp))
                    continue
                cell = self.timing.get(self.master(comp))
                if cell is None:
                    continue
                for in_pin, direction in cell.directions.items():
                    if direction == "input" and (comp, in_pin) in self.net_of:
                        stack.append(self.net_of[(comp, in_pin)])
        return found

    def capturers(self, net):
        """Register data pins that a net reaches through the layout's logic."""
        found = set()
        seen = set()
        stack = [net]
        while stack and len(seen) < self.limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for comp, pin in self.pins_of.get(current, []):
                if comp == "PIN" or self.direction(comp, pin) != "input":
                    continue
                if self.is_register(comp):
                    if pin == "D":
                        found.add((comp, pin))
                    continue
                cell = self.timing.get(self.master(comp))
                if cell is None:
                    continue
                for out_pin, direction in cell.directions.items():
                    if direction == "output" and (comp, out_pin) in self.net_of:
                        stack.append(self.net_of[(comp, out_pin)])
        return found


def read_arrivals(path):
    """Clock arrival of every register clock pin, in ps, from the clock report's sink lines."""
    arrivals = {}
    clock_of = {}
    by_clock = collections.defaultdict(list)
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[0] == "sink":
            comp = words[2].rsplit("/", 1)[0]
            for name in (comp, comp.replace("[", "\\[").replace("]", "\\]")):
                arrivals[name] = float(words[3])
                clock_of[name] = words[1]
            by_clock[words[1]].append(float(words[3]))
    if not arrivals:
        raise SystemExit(f"spare_map: no clock arrivals in {path}")
    means = {clock: sum(values) / len(values) for clock, values in by_clock.items()}
    return arrivals, means, clock_of

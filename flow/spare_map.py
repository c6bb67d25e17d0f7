#!/usr/bin/env python3
"""Metal-only patch: the functional patch of flow/eco_patch.py mapped onto the base's spare cells.

layout  writes the base's netlist as the new revision's ties see it, without the spares, for
        flow/eco_patch.py
cone    writes the patch's gates as a module for synthesis onto the spare cells' types
assign  gives each mapped gate and each new register the nearest free spare of its type, and
        writes the connections for the layout stage
"""
import argparse
import collections
import itertools
import json
import math
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from def_reader import Design  # noqa: E402
from eco_patch import Netlist  # noqa: E402
import spare_hold  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
REVISION_TIE = re.compile(r"^u_host\.u_apb\.g_revision\\?\[(\d+)\\?\]\.u_bit\.(low|high)\.u_tie$")


def escaped(name):
    """A netlist name as the DEF writes it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def port(kind, net):
    return ("l_" if kind == "layout" else "n_") + re.sub(r"[^A-Za-z0-9_]", "_", net)


def verilog_function(function, pins):
    text = function
    for pin in sorted(pins, key=len, reverse=True):
        text = re.sub(r"\b%s\b" % re.escape(pin), "@" + pin + "@", text)
    for pin, name in pins.items():
        text = text.replace("@" + pin + "@", name)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def layout(args):
    new = Netlist(args.new)
    new_ties = {}
    for name, inst in new.instances.items():
        match = REVISION_TIE.match(name)
        if match:
            new_ties[int(match.group(1))] = inst.master
    text = open(args.layout).read()
    statement = re.compile(r"^ (\S+) (\\?\S+)\s*\((.*?)\);\n", re.M | re.S)
    ties = {}
    for match in statement.finditer(text):
        tie = REVISION_TIE.match(match.group(2).lstrip("\\"))
        if tie:
            ties[int(tie.group(1))] = (match.group(1), re.search(r"\.[HL]\((\S+?)\)", match.group(3)).group(1))
    if sorted(ties) != list(range(8)) or sorted(new_ties) != list(range(8)):
        sys.exit("spare_map: revision tie cells missing in the layout or the new netlist")
    swapped = {bit: net for bit, (master, net) in ties.items() if master != new_ties[bit]}
    removed = 0

    def edit(match):
        nonlocal removed
        master, name = match.group(1), match.group(2).lstrip("\\")
        if SPARE.match(name):
            removed += 1
            # a spare scan flop leaves its chain joined, which functional mode does not read
            pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
            if pins.get("SI") and pins.get("QN"):
                return f" assign {pins['QN']} = {pins['SI']};\n"
            return ""
        tie = REVISION_TIE.match(name)
        if tie and int(tie.group(1)) in swapped:
            return f" {master} {match.group(2)} ();\n"
        spare = re.match(r"^spare_id_(\d+)$", name)
        if spare:
            bit = int(spare.group(1))
            if bit in swapped:
                return f" {master} {name} (.{'H' if master.startswith('TIEHI') else 'L'}({swapped[bit]}));\n"
            return ""
        return match.group(0)

    text = statement.sub(edit, text)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"spare_map: {removed} spare cells left out, revision bits {sorted(swapped)} on their opposite ties")


def cone(args):
    patch = json.load(open(args.patch))
    gate_outputs = set()
    for gate in patch["gates"]:
        for pin, (kind, net) in gate["pins"].items():
            if pin in patch["functions"][gate["master"]]:
                gate_outputs.add(net)
    # nets read outside the gates: register inputs and substitution targets
    needed = set()
    for register in patch["registers"]:
        for pin, (kind, net) in register["pins"].items():
            if kind == "new" and pin not in patch["functions"][register["master"]]:
                needed.add(net)
    for net, kind, target in patch["substituted"]:
        if kind == "new":
            needed.add(target)
    for mended in patch.get("mended", []):
        needed.add(mended["net"][1])
    if patch["rewired"] or (patch["mending"] and "mended" not in patch):
        sys.exit("spare_map: rewired end points and mending gates are not mapped onto spares")
    inputs = set()
    lines = []
    for gate in patch["gates"]:
        functions = patch["functions"][gate["master"]]
        names = {}
        for pin, (kind, net) in gate["pins"].items():
            if kind == "tie":
                names[pin] = "1'b1" if net.endswith("1") else "1'b0"
            elif net in gate_outputs and kind == "new":
                names[pin] = port("new", net)
            else:
                names[pin] = port(kind, net)
                if pin not in functions:
                    inputs.add(names[pin])
        for pin, function in functions.items():
            lines.append(f"    assign {names[pin]} = {verilog_function(function, names)};")
    outputs = sorted(port("new", net) for net in needed & gate_outputs)
    internal = sorted(port("new", net) for net in gate_outputs - needed)
    missing = sorted(port("new", net) for net in needed - gate_outputs)
    inputs |= set(missing) - set()
    # register outputs that the gates read are inputs of the cone
    with open(args.out, "w") as handle:
        handle.write("// generated by flow/spare_map.py from the functional patch\n")
        ports = sorted(inputs) + outputs
        handle.write(f"module spare_patch ({', '.join(ports)});\n")
        for name in sorted(inputs):
            handle.write(f"    input {name};\n")
        for name in outputs:
            handle.write(f"    output {name};\n")
        for name in internal:
            handle.write(f"    wire {name};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")
    print(f"spare_map: cone of {len(patch['gates'])} gates, {len(inputs)} inputs, {len(outputs)} outputs")


class HoldStep:
    """Spare flops chosen by clock arrival, and a delay cell on each new hop short of hold."""

    DELAY = "HB1xp67_ASAP7_75t_L"
    FLOP = "SDFHx1_ASAP7_75t_L"

    def __init__(self, args, design, cells, mended, patch):
        self.args = args
        self.design = design
        self.cells = cells
        self.mended = mended
        self.rewired = {}
        self.report = []
        wanted = {c.master for c in design.components.values()} | {m for m, p in cells.values()}
        self.timing = spare_hold.read_timing(args.libs, wanted)
        missing = sorted(m for m, p in cells.values() if m not in self.timing) + \
            sorted({self.FLOP, self.DELAY} - set(self.timing))
        if missing:
            sys.exit(f"spare_map: no timing at FF for {', '.join(missing)}")
        self.arrivals, self.clock_means, self.clock_of = spare_hold.read_arrivals(args.arrivals)
        self.layout = spare_hold.Layout(design, self.timing)
        self.substituted = {(kind, target): net for net, kind, target in patch["substituted"]}
        self.data = collections.defaultdict(dict)
        for line in open(args.data_arrivals):
            words = line.split()
            if len(words) == 4 and words[0] == "net":
                self.data[words[1]][words[2]] = float(words[3])
            elif len(words) == 3 and words[0] == "net":
                self.data[words[1]] = {}
            elif words:
                sys.exit(f"spare_map: unread line in {args.data_arrivals}: {line.strip()}")

    # the patch's cells as a graph: the driver and the readers of each net
    def graph(self):
        driver = {}
        readers = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            directions = self.timing[master].directions
            for pin, key in pins.items():
                if pin == "CLK":
                    continue
                if directions.get(pin) == "output":
                    driver[key] = (name, pin)
                else:
                    readers[key].append((name, pin))
        return driver, readers

    def sources(self, key, delay, found, driver, depth=0, entry=None):
        """Launch points of a net, with the fastest delay of the spare gates between and the pin
        where the launch's data enter the patch."""
        if depth > 32:
            return
        if key in driver:
            name, pin = driver[key]
            master, pins = self.cells[name]
            if name.startswith("register:"):
                found.append((("patch", name), delay, entry))
                return
            for in_pin, in_key in pins.items():
                if self.timing[master].directions.get(in_pin) == "input":
                    self.sources(in_key, delay + spare_hold.fastest(self.timing[master], pin, in_pin), found,
                                 driver, depth + 1, (name, in_pin))
        elif key[0] == "layout":
            if key[1] not in self.data:
                sys.exit(f"spare_map: no data arrival for layout net {key[1]}")
            found.append((("net", key[1]), delay, entry))

    def captures(self, key, delay, found, readers, depth=0):
        """Capture points that a net reaches through the spare gates."""
        if depth > 32:
            return
        for name, pin in readers.get(key, []):
            master, pins = self.cells[name]
            if name.startswith("register:"):
                if pin == "D":
                    found.append((("patch", name), delay))
                continue
            for out_pin, out_key in pins.items():
                if self.timing[master].directions.get(out_pin) == "output":
                    self.captures(out_key, delay + spare_hold.fastest(self.timing[master], out_pin, pin), found,
                                  readers, depth + 1)
        for register, pin, mended_key in self.mended:
            if mended_key == key:
                found.append((("register", escaped(register)), delay))
        if key in self.substituted:
            found.extend((("register", comp), delay) for comp, pin in self.layout.capturers(self.substituted[key]))

    def partners(self, name):
        driver, readers = self.graph()
        master, pins = self.cells[name]
        launch, capture = [], []
        self.sources(pins["D"], 0.0, launch, driver)
        self.captures(pins["QN"], 0.0, capture, readers)
        registers = {point[1] for point, delay in capture if point[0] == "register"}
        for point, delay, entry in launch:
            if point[0] == "net":
                registers |= {comp for kind, comp in self.layout.launchers(point[1]) if kind == "register"}
        return sorted(registers)

    def choose_flop(self, name, pool, x, y, place):
        partners = [p for p in self.partners(name) if p in self.arrivals]
        missing = [s for s in pool if s not in self.arrivals]
        if missing:
            sys.exit(f"spare_map: no clock arrival for spare flop {missing[0]}")

        def spread(spare):
            return max((abs(self.arrivals[spare] - self.arrivals[p]) for p in partners), default=0.0)

        def distance(spare):
            return math.hypot(place[spare][0] - x, place[spare][1] - y)

        if self.args.reverse_flops:
            best = min(pool, key=lambda s: (-spread(s), distance(s), s))
            rule = "farthest in arrival"
        else:
            best = min(pool, key=lambda s: (spread(s) > self.args.window, distance(s), s))
            rule = f"nearest within {self.args.window:g} ps"
        self.report.append(f"flop for {name.split(':', 1)[1]}: {best} ({rule}), leaf {self.arrivals[best]:.1f} ps, "
                           f"{len(partners)} partner registers {min(self.arrivals[p] for p in partners):.1f} to "
                           f"{max(self.arrivals[p] for p in partners):.1f} ps" if partners else
                           f"flop for {name.split(':', 1)[1]}: {best} ({rule}), no partner register")
        for spare in sorted(pool):
            self.report.append(f"  candidate {spare}: leaf {self.arrivals[spare]:.1f} ps, spread {spread(spare):.1f} ps, "
                               f"{distance(spare):.1f} um")
        return best

    def point(self, point, chosen):
        """Component, master and clock arrival of a launch or capture point."""
        kind, name = point
        if kind == "patch":
            comp = chosen[name]
        else:
            comp = name
        return comp, self.design.components[comp].master, self.arrivals.get(comp)

    def hops(self, chosen):
        driver, readers = self.graph()
        ends = []
        for name, (master, pins) in self.cells.items():
            if name.startswith("register:"):
                ends.append((("patch", name), pins["D"], (name, "D")))
        for register, pin, key in self.mended:
            ends.append((("register", escaped(register)), self.rewired.get((register, pin), key), (register, pin)))
        result = []
        for capture, key, where in ends:
            found = []
            self.sources(key, 0.0, found, driver)
            best = {}
            for launch, delay, entry in found:
                entry = entry or where
                if (launch, entry) not in best or delay < best[(launch, entry)]:
                    best[(launch, entry)] = delay
            capture_comp, capture_master, capture_arrival = self.point(capture, chosen)
            hold_time = self.timing[capture_master].hold.get("D", 0.0)
            for (launch, entry), delay in sorted(best.items()):
                if launch[0] == "net":
                    clock = self.clock_of.get(capture_comp)
                    if clock not in self.data[launch[1]]:
                        self.report.append(f"  no {clock} data reach net {launch[1]}, so it starts no hop to {capture_comp}")
                        continue
                    launch_arrival, clock_to_q, launch_comp = self.data[launch[1]][clock], 0.0, "net " + launch[1]
                else:
                    launch_comp, launch_master, launch_arrival = self.point(launch, chosen)
                    if launch_arrival is None:
                        continue
                    out_pin = "QN" if "QN" in self.timing[launch_master].directions else "Q"
                    clock_to_q = spare_hold.fastest(self.timing[launch_master], out_pin, "CLK")
                slack = (launch_arrival + (clock_to_q + delay) * self.args.early_derate - capture_arrival - hold_time
                         - self.args.hold_uncertainty)
                result.append((slack, launch_comp, capture_comp, launch_arrival, capture_arrival, clock_to_q + delay,
                               hold_time, entry))
        return result

    def entry_place(self, entry, chosen, place):
        name, pin = entry
        if name in chosen:
            return place[chosen[name]]
        return place[escaped(name)]

    def repair(self, chosen, free, place):
        """Delay cells on the pin where a short hop's data enter the patch, so that they delay that
        hop's branch alone and not the other paths into the capture register. A hop takes as many
        cells as its estimate needs to keep the margin, chained from the nearest free ones in reach."""
        margin = self.args.hold_margin
        hops = self.hops(chosen)
        self.report.append(f"hold step: {len(hops)} new hops, margin {margin:g} ps, estimates at FF with "
                           f"{self.args.hold_uncertainty:g} ps of uncertainty and the patch's delays derated by "
                           f"{self.args.early_derate:g}")
        short = {}
        for slack, launch, capture, arrival_l, arrival_c, path, hold_time, entry in sorted(hops):
            self.report.append(f"  {launch} -> {capture}: launch {arrival_l:.1f} ps, capture {arrival_c:.1f} ps, "
                               f"data {path:.1f} ps, hold {hold_time:.1f} ps, slack {slack:.1f} ps, "
                               f"entering at {entry[0].split(':', 1)[-1]}/{entry[1]}")
            if slack < margin and entry not in short:
                short[entry] = (slack, launch, capture)
        pool = free.get(self.DELAY, [])
        delay = spare_hold.fastest(self.timing[self.DELAY], "Y", "A") * self.args.early_derate
        # each short hop's need and the free cells in its reach, worst hop first
        wants = []
        for entry, (slack, launch, capture) in sorted(short.items(), key=lambda item: item[1]):
            x, y = self.entry_place(entry, chosen, place)
            far = {s: math.hypot(place[s][0] - x, place[s][1] - y) for s in pool}
            near = sorted((s for s in pool if far[s] <= self.args.reach), key=lambda s: (far[s], s))
            if not near:
                sys.exit(f"spare_map: hop {launch} -> {capture} has {slack:.1f} ps of hold at FF, under {margin:g} ps, "
                         f"and no free delay cell lies within {self.args.reach:g} um of {capture}")
            need = 1
            while slack + need * delay < margin:
                need += 1
            if need > len(near):
                sys.exit(f"spare_map: hop {launch} -> {capture} has {slack:.1f} ps of hold at FF, under {margin:g} ps; "
                         f"it needs {need} delay cells of about {delay:.1f} ps, and the {len(near)} free within "
                         f"{self.args.reach:g} um give {slack + len(near) * delay:.1f} ps")
            wants.append((entry, slack, launch, capture, need, near, far))
        # The hops share the clusters' cells: the first choice, worst hop first and nearest cells
        # first, in which every hop gets the cells it needs.
        steps = [0]

        def choose(index, taken):
            if index == len(wants):
                return []
            entry, slack, launch, capture, need, near, far = wants[index]
            free_near = [s for s in near if s not in taken]
            for cells in sorted(itertools.combinations(free_near, need),
                                key=lambda c: (sum(far[s] for s in c), c)):
                steps[0] += 1
                if steps[0] > 100000:
                    sys.exit("spare_map: the delay cells' choice took over 100,000 steps without an answer")
                rest = choose(index + 1, taken | set(cells))
                if rest is not None:
                    return [cells] + rest
            return None

        picks = choose(0, frozenset())
        if picks is None:
            lines = [f"spare_map: the {len(wants)} short hops need {sum(w[4] for w in wants)} delay cells of about "
                     f"{delay:.1f} ps together, and the "
                     f"{len(set().union(*(w[5] for w in wants)))} free within {self.args.reach:g} um of their entries "
                     f"cannot serve them all, under {margin:g} ps:"]
            lines += [f"  hop {launch} -> {capture}: {slack:.1f} ps, needs {need}, {len(near)} in reach"
                      for entry, slack, launch, capture, need, near, far in wants]
            sys.exit("\n".join(lines))
        for (entry, slack, launch, capture, need, near, far), cells in zip(wants, picks):
            # the farthest of the chain takes the hop's net, the nearest drives the entry pin
            chain = sorted(cells, key=lambda s: (-far[s], s))
            name, pin = entry
            if name in self.cells:
                key = self.cells[name][1][pin]
            else:
                key = self.rewired.get(entry, next(k for r, p, k in self.mended if (r, p) == entry))
            for spare in chain:
                pool.remove(spare)
                held = ("new", f"hold_{spare}")
                self.cells[f"hold:{spare}"] = (self.DELAY, {"A": key, "Y": held})
                chosen[f"hold:{spare}"] = spare
                key = held
            if name in self.cells:
                self.cells[name][1][pin] = key
            else:
                self.rewired[entry] = key
            if need == 1:
                self.report.append(f"  delay cell {chain[0]} at {name.split(':', 1)[-1]}/{pin} for {launch} -> {capture}: "
                                   f"{slack:.1f} ps becomes about {slack + delay:.1f} ps, "
                                   f"{far[chain[0]]:.1f} um away")
            else:
                self.report.append(f"  {need} delay cells {' -> '.join(chain)} at {name.split(':', 1)[-1]}/{pin} for "
                                   f"{launch} -> {capture}: {slack:.1f} ps becomes about {slack + need * delay:.1f} ps, "
                                   f"{', '.join(f'{far[s]:.1f}' for s in chain)} um away")
        if not short:
            self.report.append(f"  every new hop keeps {margin:g} ps: no delay cell")


def relax(names, position, cells, fixed, readers, args):
    """Each cell to the centre of the pins and cells on its nets, twenty times over."""
    for _ in range(20):
        for name in names:
            points = []
            for key in cells[name][1].values():
                points.extend(fixed.get(key, []) * args.fixed_weight)
                points.extend(position[other] for other in readers[key] if other != name)
            if points:
                position[name] = centre(points)


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def assign(args):
    patch = json.load(open(args.patch))
    design = Design(args.def_file)
    units = design.units
    mapped = Netlist(args.mapped)
    new = Netlist(args.new)

    place = {name: (c.x / units, c.y / units) for name, c in design.components.items()}
    pins_of = {name: [(comp, pin) for comp, pin in net.connections] for name, net in design.nets.items()}

    def net_points(net):
        points = [place[comp] for comp, pin in pins_of.get(net, []) if comp in place]
        return points

    # the driver of a layout net, where the patch's branch of it starts; all its pins for a port
    def driver_points(net):
        points = [place[comp] for comp, pin in pins_of.get(net, []) if comp in place and pin in OUTPUT_PINS]
        return points or net_points(net)

    # the clock port behind a clock pin, through the tree's buffers, inverters and gates
    def clock_port(net):
        for _ in range(64):
            driver = None
            for comp, pin in pins_of.get(net, []):
                if comp == "PIN":
                    return pin
                if pin in ("Y", "GCLK"):
                    driver = (comp, "A" if pin == "Y" else "CLK")
            if driver is None:
                return None
            net = next((n for n, pins in pins_of.items() if driver in pins), None)
        return None

    # spares by type, and spare flops by type and clock
    free = collections.defaultdict(list)
    for name, component in design.components.items():
        if SPARE.match(name):
            master = component.master
            if master.startswith("SDF"):
                clock_net = next((n for n, pins in pins_of.items() if (name, "CLK") in pins), None)
                master = (master, clock_port(clock_net))
            free[master].append(name)
    for names in free.values():
        names.sort()

    # revision bits whose tie changes
    layout_ties = {}
    for name, component in design.components.items():
        match = REVISION_TIE.match(name)
        if match:
            layout_ties[int(match.group(1))] = (name, component.master)
    new_ties = {}
    for name, inst in new.instances.items():
        match = REVISION_TIE.match(name)
        if match:
            new_ties[int(match.group(1))] = inst.master
    if sorted(layout_ties) != list(range(8)) or sorted(new_ties) != list(range(8)):
        sys.exit("spare_map: revision tie cells missing in the layout or the new netlist")
    tie_swaps = []
    for bit in range(8):
        name, master = layout_ties[bit]
        if master == new_ties[bit]:
            continue
        spare = f"spare_id_{bit}"
        if design.components.get(spare) is None or design.components[spare].master != new_ties[bit]:
            sys.exit(f"spare_map: no opposite tie {spare} of type {new_ties[bit]}")
        net = next((n for n, pins in pins_of.items() if any(c == name for c, p in pins)), None)
        if net is None:
            sys.exit(f"spare_map: revision tie {name} drives no net")
        tie_swaps.append((name, spare, net, bit))

    # cells of the patch: mapped gates and new registers, with their pins as (kind, net)
    port_nets = {}
    for gate in patch["gates"]:
        for pin, (kind, net) in gate["pins"].items():
            port_nets[port(kind, net)] = (kind, net)
    for register in patch["registers"]:
        for pin, (kind, net) in register["pins"].items():
            port_nets[port(kind, net)] = (kind, net)
    for net, kind, target in patch["substituted"]:
        port_nets[port(kind, target)] = (kind, target)
    mended = [(m["register"], m["pin"], tuple(m["net"])) for m in patch.get("mended", [])]
    for register, pin, key in mended:
        port_nets[port(*key)] = key
    cells = {}
    for name, inst in mapped.instances.items():
        pins = {}
        for pin, net in inst.pins.items():
            net = mapped.aliases.get(net, net)
            if net in port_nets:
                pins[pin] = port_nets[net]
            elif re.match(r"^\d+'b[01]$", net):
                sys.exit(f"spare_map: constant on {name}/{pin}")
            else:
                pins[pin] = ("new", "cone" + re.sub(r"[^A-Za-z0-9_]", "_", net))
        cells[f"gate:{name}"] = (inst.master, pins)
    for register in patch["registers"]:
        pins = {pin: tuple(value) for pin, value in register["pins"].items()}
        cells[f"register:{register['name']}"] = (register["master"], pins)
    # outputs of the mapped cone may be aliases of its inputs
    for target, source in mapped.aliases.items():
        if target in port_nets and source in port_nets and target != source:
            sys.exit(f"spare_map: cone output {target} is a plain copy of {source}, which needs a buffer spare")

    # fixed points: layout nets at their pins; loads of substituted nets where they stand
    fixed = collections.defaultdict(list)
    for net, kind, target in patch["substituted"]:
        fixed[(kind, target)].extend(net_points(net))
    # a mending gate belongs at its register's pin, since the register's old paths now pass it
    for register, pin, key in mended:
        fixed[key].extend([place[escaped(register)]] * (8 if args.driver_points else 1))
    readers = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, key in pins.items():
            readers[key].append(name)
            if key[0] == "layout":
                fixed[key].extend(driver_points(key[1]) if args.driver_points else net_points(key[1]))

    # positions by relaxation, then the nearest free spare, registers first
    position = {}
    for name, (master, pins) in cells.items():
        points = [p for key in pins.values() for p in fixed.get(key, [])]
        position[name] = centre(points) if points else centre(list(place.values()))
    relax(list(cells), position, cells, fixed, readers, args)
    # A register takes a spare flop of its own clock, which must be a port's free-running clock,
    # since a spare flop hangs on the tree as a plain sink.
    clocks = {}
    for register in patch["registers"]:
        kind, clock = register["pins"].get("CLK", [None, None])
        if kind != "layout" or not any(key[1] == clock for key in free if isinstance(key, tuple)):
            have = sorted({key[1] for key in free if isinstance(key, tuple) and free[key]})
            sys.exit(f"spare_map: register {register['name']} is clocked by {kind} net {clock}; "
                     f"the free spare flops are on {', '.join(str(c) for c in have) or 'no clock'}")
        clocks[f"register:{register['name']}"] = clock
    # With the layout's clock arrivals, a register takes the nearest spare flop whose leaf lies
    # within the window of the registers that it exchanges data with (or, to try the hold step,
    # the one farthest in arrival).
    hold = None
    if args.arrivals:
        hold = HoldStep(args, design, cells, mended, patch)
    chosen = {}
    order = sorted(cells, key=lambda n: (not n.startswith("register:"), n))
    for name in order:
        master = cells[name][0]
        if master.startswith("DFFHQN"):
            master = ("SDFHx1_ASAP7_75t_L", clocks[name])
        pool = free.get(master)
        if not pool:
            sys.exit(f"spare_map: no free spare of type {master} for {name}")
        x, y = position[name]
        if hold and name.startswith("register:"):
            best = hold.choose_flop(name, pool, x, y, place)
        else:
            best = min(pool, key=lambda s: (math.hypot(place[s][0] - x, place[s][1] - y), s))
        pool.remove(best)
        chosen[name] = best
        if args.driver_points and name.startswith("register:"):
            for pin in ("D", "QN"):
                fixed[cells[name][1][pin]].append(place[best])
            relax([other for other in cells if other not in chosen], position, cells, fixed, readers, args)
        for other in cells:
            if other not in chosen:
                continue
        position[name] = place[best]

    # A register's output is the spare flop's own, which stays the link to the next scan input of
    # its chain, so the loads of the register's output join that net.
    qn_nets = {comp: net for net, pins in pins_of.items() for comp, pin in pins if pin == "QN"}
    renamed = {}
    for name, spare in chosen.items():
        if name.startswith("register:"):
            kind, net = cells[name][1]["QN"]
            renamed[(kind, net)] = ("layout", qn_nets[spare])
    for name, (master, pins) in cells.items():
        for pin, key in pins.items():
            pins[pin] = renamed.get(key, key)

    if hold:
        hold.repair(chosen, free, place)

    # the patch for the layout stage
    new_nets = sorted({net for master, pins in cells.values() for kind, net in pins.values() if kind == "new"})
    lines = ["# generated by flow/spare_map.py from the functional patch and the base's spare cells"]
    lines.append(f"set eco_prefix {args.prefix}")
    lines.append("set spare_ties {")
    for name, spare, net, bit in tie_swaps:
        lines.append(f"    {{{{{name}}} {spare} {{{net}}}}}")
    lines.append("}")
    lines.append("set spare_nets {")
    lines.extend(f"    {{{net}}}" for net in new_nets)
    lines.append("}")
    lines.append("set spare_connections {")
    for name in sorted(chosen, key=lambda n: chosen[n]):
        master, pins = cells[name]
        for pin, (kind, net) in sorted(pins.items()):
            if pin == "CLK" or (name.startswith("register:") and pin == "QN"):
                continue
            lines.append(f"    {{{chosen[name]} {pin} {kind} {{{net}}}}}")
    lines.append("}")
    if mended:
        lines.append("set spare_rewired {")
        for register, pin, (kind, net) in mended:
            if hold:
                kind, net = hold.rewired.get((register, pin), (kind, net))
            lines.append(f"    {{{{{register}}} {pin} {kind} {{{net}}}}}")
        lines.append("}")
    lines.append("set spare_substituted {")
    for net, kind, target in patch["substituted"]:
        kind, target = renamed.get((kind, target), (kind, target))
        lines.append(f"    {{{{{net}}} {kind} {{{target}}}}}")
    lines.append("}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    report = [f"revision ties changed: {len(tie_swaps)}"]
    report += [f"  bit {bit}: {name} -> {spare} on net {net}" for name, spare, net, bit in tie_swaps]
    report.append(f"spares used: {len(chosen)}")
    for name in sorted(chosen, key=lambda n: chosen[n]):
        master = design.components[chosen[name]].master
        x, y = position.get(name, place[chosen[name]])
        report.append(f"  {chosen[name]} ({master}) for {name.split(':', 1)[1]} at {x:.1f} {y:.1f}")
    counts = collections.Counter(design.components[chosen[name]].master for name in chosen)
    report.append("by type: " + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))
    left = sum(len(pool) for pool in free.values())
    report.append(f"spares left free: {left}")
    if mended:
        report.append(f"register pins rewired: {len(mended)}")
        for register, pin, key in mended:
            report.append(f"  {register}/{pin} to {key[1]}")
    if hold:
        report += hold.report
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"spare_map: {len(chosen)} spares used, {len(tie_swaps)} revision ties changed, {len(new_nets)} new nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="mode", required=True)
    zero = sub.add_parser("layout")
    zero.add_argument("--layout", required=True, help="the base's final netlist")
    zero.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    zero.add_argument("--out", required=True)
    one = sub.add_parser("cone")
    one.add_argument("--patch", required=True)
    one.add_argument("--out", required=True)
    two = sub.add_parser("assign")
    two.add_argument("--patch", required=True)
    two.add_argument("--mapped", required=True, help="the cone mapped onto the spare types")
    two.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    two.add_argument("--def", dest="def_file", required=True, help="the base's final layout")
    two.add_argument("--tcl", required=True)
    two.add_argument("--report", required=True)
    two.add_argument("--prefix", default="eco")
    two.add_argument("--arrivals", help="the layout's clock report at FF (sink lines), for the hold step")
    two.add_argument("--libs", nargs="+", default=[], help="libraries at FF, for the hold step")
    two.add_argument("--data-arrivals", help="earliest data arrival at FF on the layout nets that the patch reads")
    two.add_argument("--hold-margin", type=float, default=3.2, help="ps of estimated hold slack that a new hop keeps")
    two.add_argument("--hold-uncertainty", type=float, default=0.0, help="ps of hold uncertainty of the constraints")
    two.add_argument("--early-derate", type=float, default=1.0, help="early derate of the patch's cell delays")
    two.add_argument("--window", type=float, default=10.0, help="ps between a spare flop's leaf and its partners'")
    two.add_argument("--reach", type=float, default=50.0, help="um from a capture pin to a delay cell")
    two.add_argument("--reverse-flops", action="store_true", help="take the spare flop farthest in arrival")
    two.add_argument("--fixed-weight", type=int, default=1,
                     help="weight of the layout's pins against the patch's own cells in placing the patch")
    two.add_argument("--driver-points", action="store_true",
                     help="draw the patch's cells to the drivers of the layout nets that they read, not to every pin")
    args = parser.parse_args()
    {"layout": layout, "cone": cone, "assign": assign}[args.mode](args)


if __name__ == "__main__":
    main()

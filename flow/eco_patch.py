#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Both netlists are simulated in functional mode (scan enable and test mode at 0) from the same
random register states, port values and macro outputs, drawn with several biases so that wide
gates and decoders toggle. An end point (register data, clock-gate enable, macro input, output
port) whose values differ is changed, and a register that only the new netlist has is new. The
patch copies, for each of these, the new netlist's gates back to the nearest nets that the routed
netlist already drives with the same values. Matching by simulation is not a proof: the sign-off's
equivalence check proves the patched layout against the new netlist.
"""
import argparse
import collections
import gzip
import json
import random
import re
import sys

WIDTH = 8192
# (words combined, toward 0 or 1): shares of ones of 1/2, 1/4, 3/4, 1/16, 15/16, 1/32 and 31/32
BIASES = [(1, 0), (1, 0), (2, 0), (2, 1), (4, 0), (4, 1), (5, 0), (5, 1)]
MIN_TOGGLES = WIDTH // 256

# a substitution or a mending gate is tried only where the simulation shows the change this often
MIN_DIFFERENCES = 8

# functional mode
HELD = {"scan_en": 0, "test_mode": 0}

# port bits held in a slice of the vectors (--focus), one slice a group, so that a rare transfer is
# exercised; the slices are the first two, whose other bits are drawn without bias
FOCUS = {}
FOCUS_SLICE = WIDTH // len(BIASES)
FOCUS_GROUPS = 2


# liberty: pin directions, output functions, and the next state of flops
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.next_state = None
        self.state = None
        self.clock_gate = False
        self.macro = False


def read_liberty(paths, wanted):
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
            cell = Cell(name)
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                cell.clock_gate = True
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if ff:
                ff_body = group_body(body, ff.end() - 1)
                cell.state = (ff.group(1), ff.group(2))
                cell.next_state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", ff_body).group(1)
            if "memory" in body[:2000] or re.search(r"\bis_macro_cell\s*:\s*true", body):
                cell.macro = True
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body).group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                if direction == "input":
                    cell.inputs.append(pin.group(1))
                elif direction == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = group_body(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", bus_body).group(1)
                width = bus_width(text, bus_body)
                for bit in range(width):
                    pin_name = f"{bus.group(1)}[{bit}]"
                    if direction == "input":
                        cell.inputs.append(pin_name)
                    else:
                        cell.outputs[pin_name] = None
                cell.macro = True
            cells[name] = cell
    missing = sorted(set(wanted) - set(cells))
    if missing:
        sys.exit(f"eco_patch: no liberty cell for {', '.join(missing)}")
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced liberty group")


def bus_width(text, bus_body):
    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", bus_body).group(1)
    definition = re.search(r"type\s*\(\s*\"?" + bus_type + r"\"?\s*\)\s*\{([^}]*)\}", text)
    return int(re.search(r"bit_width\s*:\s*(\d+)", definition.group(1)).group(1))


def compile_function(expression):
    """A liberty boolean function as a python expression over a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!*&+|^()']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced {expression}")
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def conjunction():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    code = either()
    if position != len(tokens):
        raise ValueError(f"unparsed liberty function {expression}")
    return compile(code, expression, "eval")


# gate-level verilog
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-F]+|\d+)|(\S)")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = text.split(";")
        for statement in statements:
            words = [m.group(1) or m.group(2) or m.group(3) or m.group(4) for m in TOKEN.finditer(statement)]
            if not words:
                continue
            head = words[0]
            if head in ("input", "output"):
                self.declare(head, words[1:])
            elif head in ("wire", "module", "endmodule", "inout"):
                continue
            elif head == "assign":
                target, source = self.bits(words[1:words.index("=")]), self.bits(words[words.index("=") + 1:])
                for t, s in zip(target, source):
                    self.aliases[t] = s
            else:
                self.instance(words)

    def declare(self, kind, words):
        width = None
        names = []
        index = 0
        while index < len(words):
            if words[index] == "[":
                high, low = int(words[index + 1]), int(words[index + 3])
                width = (high, low)
                index += 5
                continue
            if words[index] != ",":
                names.append(words[index])
            index += 1
        for name in names:
            bits = [f"{name}[{bit}]" for bit in range(width[1], width[0] + 1)] if width else [name]
            (self.inputs if kind == "input" else self.outputs).extend(bits)

    def bits(self, words):
        if words[0] == "{":
            return [w for w in words[1:-1] if w != ","]
        return [words[0]]

    def instance(self, words):
        master, name = words[0], words[1]
        cell = Instance(name, master)
        index = 3
        while index < len(words):
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            depth = 0
            end = index + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            inside = words[index + 3:end]
            if inside and inside[0] == "{":
                bits = [w for w in inside[1:-1] if w != ","]
                for position, net in enumerate(bits):
                    cell.pins[f"{pin}[{len(bits) - 1 - position}]"] = net
            elif len(inside) == 1:
                cell.pins[pin] = inside[0]
            elif inside:
                raise ValueError(f"connection of {name}/{pin} not read: {' '.join(inside)}")
            index = end + 1
        self.instances[name] = cell


def constant(net):
    if net is None:
        return None
    match = re.fullmatch(r"\d+'b([01])", net)
    return int(match.group(1)) if match else None


# simulation
class Simulation:
    def __init__(self, netlist, library, seeds):
        self.netlist = netlist
        self.library = library
        self.seeds = seeds
        self.values = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.clock_nets = set()
        for inst in netlist.instances.values():
            cell = library[inst.master]
            for pin, net in inst.pins.items():
                if pin in cell.outputs:
                    self.drivers[net] = (inst.name, pin)
                else:
                    self.loads[net].append((inst.name, pin))

    def seed(self, key):
        """Random bits, a share of them at each bias: an and of k words leans to 0, an or to 1."""
        if key not in self.seeds:
            generator = random.Random(repr(key))
            chunk = WIDTH // len(BIASES)
            value = 0
            for part, (words, lean) in enumerate(BIASES):
                bits = generator.getrandbits(chunk)
                for _ in range(words - 1):
                    other = generator.getrandbits(chunk)
                    bits = bits & other if lean == 0 else bits | other
                value |= bits << (part * chunk)
            for group, bit in FOCUS.get(key[1], []) if key[0] == "port" else []:
                held = ((1 << FOCUS_SLICE) - 1) << (group * FOCUS_SLICE)
                value = value & ~held | (held if bit else 0)
            self.seeds[key] = value
        return self.seeds[key]

    def net(self, net):
        mask = (1 << WIDTH) - 1
        value = constant(net)
        if value is not None:
            return mask if value else 0
        net = self.netlist.aliases.get(net, net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.netlist.inputs:
                base = current.split("[")[0]
                held = HELD.get(base)
                self.values[current] = (mask if held else 0) if held is not None else self.seed(("port", current))
                stack.pop()
                continue
            if current not in self.drivers:
                if current in self.netlist.aliases:
                    source = self.netlist.aliases[current]
                    if source in self.values:
                        self.values[current] = self.values[source]
                        stack.pop()
                    else:
                        stack.append(source)
                    continue
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = self.drivers[current]
            inst = self.netlist.instances[name]
            cell = self.library[inst.master]
            if cell.state or cell.macro or cell.clock_gate:
                self.values[current] = self.start_value(inst, cell, pin)
                stack.pop()
                continue
            pending = [n for p, n in inst.pins.items() if p in cell.inputs and constant(n) is None
                       and self.netlist.aliases.get(n, n) not in self.values]
            if pending:
                stack.extend(self.netlist.aliases.get(n, n) for n in pending)
                continue
            pins = {p: self.net(inst.pins.get(p, "1'b0")) for p in cell.inputs}
            pins["M"] = mask
            self.values[current] = eval(function_of(cell, pin), {"M": mask}, {"v": pins}) & mask
            stack.pop()
        return self.values[net]

    def start_value(self, inst, cell, pin):
        mask = (1 << WIDTH) - 1
        if cell.clock_gate:
            self.clock_nets.add(inst.pins[pin])
            return 0
        if cell.macro:
            return self.seed(("macro", inst.name, pin))
        # the seed is the data that the register took, so that flops of either polarity agree
        sampled = {p: 0 for p in cell.inputs}
        sampled["D"] = self.seed(("register", inst.name))
        first = eval(compiled(cell.next_state), {"M": mask}, {"v": sampled}) & mask
        iq, iqn = cell.state
        values = {iq: first, iqn: mask ^ first}
        return eval(function_of(cell, pin), {"M": mask}, {"v": values}) & mask

    def next_state(self, inst):
        return self.net(inst.pins.get("D", "1'b0"))


_compiled = {}


def compiled(expression):
    if expression not in _compiled:
        _compiled[expression] = compile_function(expression)
    return _compiled[expression]


def function_of(cell, pin):
    return compiled(cell.outputs[pin])


def end_points(sim):
    """Every end point of a netlist, by a name that both netlists share, with its values."""
    points = {}
    netlist = sim.netlist
    for inst in netlist.instances.values():
        cell = sim.library[inst.master]
        if cell.state:
            points[("register", inst.name)] = lambda inst=inst: sim.next_state(inst)
        elif cell.clock_gate:
            for pin in cell.inputs:
                if pin.startswith("ENA"):
                    points[("gate", inst.name, pin)] = lambda inst=inst, pin=pin: sim.net(inst.pins.get(pin, "1'b0"))
        elif cell.macro:
            for pin in cell.inputs:
                if pin.startswith("clk"):
                    continue
                points[("macro", inst.name, pin)] = lambda inst=inst, pin=pin: sim.net(inst.pins.get(pin, "1'b0"))
    for port in netlist.outputs:
        if port.split("[")[0] == "scan_out":
            continue
        points[("port", port)] = lambda port=port: sim.net(port)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True, help="the patch, as Tcl lists for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", help="the patch also as JSON, for spare-cell mapping")
    parser.add_argument("--mend-first", action="store_true",
                        help="try mending gates before substitutions, with the new registers' outputs as inputs")
    parser.add_argument("--focus", action="append", default=[], metavar="PORT=VALUE[,PORT=VALUE]",
                        help="hold ports or buses at values in an eighth of the vectors, an eighth a group")
    args = parser.parse_args()

    layout = Netlist(args.layout)
    new = Netlist(args.new)
    # cells without pins (taps) have no function
    for netlist in (layout, new):
        netlist.instances = {name: inst for name, inst in netlist.instances.items() if inst.pins}
    if len(args.focus) > FOCUS_GROUPS:
        sys.exit(f"eco_patch: at most {FOCUS_GROUPS} focus groups")
    for group, items in enumerate(args.focus):
        for item in items.split(","):
            name, value = item.split("=")
            bits = [port for port in layout.inputs if port == name or port.startswith(name + "[")]
            if not bits:
                sys.exit(f"eco_patch: no input port {name} to focus on")
            for port in bits:
                index = int(port[len(name) + 1:-1]) if "[" in port else 0
                FOCUS.setdefault(port, []).append((group, (int(value, 0) >> index) & 1))
    masters = {i.master for i in layout.instances.values()} | {i.master for i in new.instances.values()}
    library = read_liberty(args.lib, masters)
    seeds = {}
    old_sim = Simulation(layout, library, seeds)
    new_sim = Simulation(new, library, seeds)

    old_points = end_points(old_sim)
    new_points = end_points(new_sim)
    report = []

    # end points whose values differ, and registers that only one netlist has
    changed = []
    added_registers = []
    for key in sorted(new_points):
        if key not in old_points:
            if key[0] == "register":
                added_registers.append(key[1])
                continue
            if key[0] == "gate" and key[1] not in layout.instances:
                continue
            sys.exit(f"eco_patch: end point {key} of the new netlist is not in the layout")
        if old_points[key]() != new_points[key]():
            changed.append(key)
    removed_registers = sorted(k[1] for k in old_points if k[0] == "register" and k not in new_points)
    if removed_registers:
        sys.exit(f"eco_patch: registers removed, which this script does not handle: {removed_registers[:10]}")

    # nets of the layout by their values, for reuse
    by_value = collections.defaultdict(list)
    mask = (1 << WIDTH) - 1
    for net, (name, pin) in old_sim.drivers.items():
        inst = layout.instances[name]
        cell = library[inst.master]
        if cell.clock_gate or (cell.state is None and not cell.macro and not cell.outputs.get(pin)):
            continue
        value = old_sim.net(net)
        if net in old_sim.clock_nets:
            continue
        toggles = min(bin(value).count("1"), WIDTH - bin(value).count("1"))
        if toggles < MIN_TOGGLES:
            continue
        by_value[value].append(net)
    for port in layout.inputs:
        if port.split("[")[0] in HELD or port in ("clk", "pclk"):
            continue
        by_value[old_sim.net(port)].append(port)

    def rank(net):
        if net in layout.inputs:
            return (2, net)
        name, pin = old_sim.drivers[net]
        master = layout.instances[name].master
        buffered = master.startswith(("BUF", "HB"))
        return (1 if buffered else 0, net)

    # the new gates: each changed end point's cone, down to nets that the layout has
    new_gates = {}
    reused = {}
    new_nets = set()

    def source(net):
        """A layout net for a net of the new netlist, or None where a gate must be copied."""
        if constant(net) is not None:
            return net
        net = new.aliases.get(net, net)
        if net in new.inputs:
            candidates = by_value.get(new_sim.net(net))
            return sorted(candidates, key=rank)[0] if candidates else net
        driver = new_sim.drivers.get(net)
        if driver is None:
            sys.exit(f"eco_patch: net {net} of the new netlist has no driver")
        name, pin = driver
        inst = new.instances[name]
        cell = library[inst.master]
        if cell.state:
            if name in layout.instances:
                layout_net = layout.instances[name].pins.get(pin)
                if layout_net is None:
                    sys.exit(f"eco_patch: register {name} has no {pin} in the layout")
                return layout_net
            return None
        value = new_sim.net(net)
        candidates = by_value.get(value)
        if candidates:
            return sorted(candidates, key=rank)[0]
        return None

    def cone(net, gates):
        """Add the new gates that building net takes; gives the layout nets that it reads."""
        reads = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current is None or current in seen or constant(current) is not None:
                continue
            seen.add(current)
            found = source(current)
            if found is not None:
                reads.add(found)
                continue
            name, pin = new_sim.drivers[new.aliases.get(current, current)]
            inst = new.instances[name]
            if library[inst.master].state:
                continue
            gates[name] = inst
            for input_pin in library[inst.master].inputs:
                stack.append(inst.pins.get(input_pin))
        return reads

    # end points of the layout by the nets that they read
    layout_ends = collections.defaultdict(list)
    for key in old_points:
        if key[0] == "register":
            layout_ends[layout.instances[key[1]].pins.get("D")].append(key)
        elif key[0] == "port":
            layout_ends[layout.aliases.get(key[1], key[1])].append(key)
        else:
            layout_ends[layout.instances[key[1]].pins.get(key[2])].append(key)

    def combinational(inst):
        cell = library[inst.master]
        return not (cell.state or cell.macro or cell.clock_gate)

    def fanout(net):
        """The gates and end points that a layout net reaches before any register."""
        gates = set()
        ends = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            ends.update(layout_ends.get(current, []))
            for name, pin in old_sim.loads.get(current, []):
                inst = layout.instances[name]
                if combinational(inst):
                    gates.add(name)
                    for out_pin in library[inst.master].outputs:
                        if out_pin in inst.pins:
                            stack.append(inst.pins[out_pin])
        return gates, ends

    def fanin(net, netlist, sim):
        nets = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current is None or current in nets or constant(current) is not None:
                continue
            nets.add(current)
            driver = sim.drivers.get(netlist.aliases.get(current, current))
            if driver is None:
                continue
            inst = netlist.instances[driver[0]]
            if library[inst.master].state or library[inst.master].macro or library[inst.master].clock_gate:
                continue
            for pin in library[inst.master].inputs:
                stack.append(inst.pins.get(pin))
        return nets

    def end_net(key, netlist):
        if key[0] == "register":
            return netlist.instances[key[1]].pins.get("D")
        if key[0] == "port":
            return key[1]
        return netlist.instances[key[1]].pins.get(key[2])

    def evaluate(overrides, gates):
        """Layout values with some nets replaced, through the given gates."""
        values = dict(overrides)

        def value(net):
            if constant(net) is not None:
                return mask if constant(net) else 0
            net = layout.aliases.get(net, net)
            if net in values:
                return values[net]
            driver = old_sim.drivers.get(net)
            if driver is None or driver[0] not in gates:
                return old_sim.net(net)
            inst = layout.instances[driver[0]]
            cell = library[inst.master]
            pins = {p: value(inst.pins.get(p, "1'b0")) for p in cell.inputs}
            values[net] = eval(function_of(cell, driver[1]), {"M": mask}, {"v": pins}) & mask
            return values[net]
        return value

    # Rectification: a layout net whose function is gone is given a new netlist's net where that
    # mends every end point that it reaches, so that shared logic downstream is kept.
    new_values = {new_sim.net(n) for n in new_sim.drivers} | {new_sim.net(n) for n in new.inputs}
    layout_values = set(by_value)
    stale = set()
    fresh = set()
    for key in changed:
        if key[0] == "register" and key[1] in added_registers:
            continue
        for net in fanin(end_net(key, layout), layout, old_sim):
            if net in layout.inputs or net in old_sim.clock_nets:
                continue
            if old_sim.net(net) not in new_values:
                stale.add(net)
        for net in fanin(end_net(key, new), new, new_sim):
            if net in new.inputs:
                continue
            if new_sim.net(net) not in layout_values:
                fresh.add(net)
    fresh_cost = {}
    for net in fresh:
        gates = {}
        cone(net, gates)
        fresh_cost[net] = len(gates)
    changed_set = set(changed)
    reach = {net: fanout(net) for net in stale}
    order = sorted(stale, key=lambda n: (-len(reach[n][1] & changed_set), len(reach[n][0]), n))
    substitutions = {}
    fixed = set()
    def exercised(key):
        return bin(old_points[key]() ^ new_points[key]()).count("1") >= MIN_DIFFERENCES

    def substitute(net):
        gates, ends = reach[net]
        if not (ends & changed_set) - fixed:
            return
        if not all(exercised(key) for key in ends & changed_set):
            report.append(f"  no substitution of layout net {net}: the simulation seldom shows its end points' change")
            return
        for candidate in sorted(fresh, key=lambda n: (fresh_cost[n], n)):
            needed = {}
            reads = cone(candidate, needed)
            if reads & (gates | {net}) or any(old_sim.drivers.get(r, ("",))[0] in gates for r in reads):
                continue
            overrides = {n: new_sim.net(c) for n, c in substitutions.items()}
            overrides[net] = new_sim.net(candidate)
            value = evaluate(overrides, gates)
            if all(value(end_net(key, layout)) == (new_points[key]() if key in new_points else old_points[key]())
                   for key in ends):
                substitutions[net] = candidate
                fixed.update(ends & changed_set)
                report.append(f"  substitute layout net {net} by new net {candidate} ({len(needed)} gates), "
                              f"mending {len(ends & changed_set)} end points")
                return

    # An end point that only gains or loses terms is mended by one two-input gate at its pin, with
    # a net that the layout or the new netlist already has as the other input. With --mend-first
    # the other input may also be the and or the nor of a new register's output and a layout net.
    patch_gates = []
    new_pair_nets = set()
    register_outputs = []
    if args.mend_first:
        for name in added_registers:
            inst = new.instances[name]
            register_outputs += [inst.pins[pin] for pin in library[inst.master].outputs if inst.pins.get(pin)]

    def pair_value(net):
        return new_sim.net(net) if net in new_pair_nets else old_sim.net(net)

    def mend(key):
        if key in fixed or key[0] != "register" or key[1] in added_registers:
            return
        if not exercised(key):
            report.append(f"  no mending gate for {key[1]}: the simulation seldom shows its change")
            return
        old_net = end_net(key, layout)
        before = old_sim.net(old_net)
        after = new_points[key]()
        if before & ~after & mask == 0:
            gate, must, must_not = "OR2x2_ASAP7_75t_L", after & ~before & mask, ~after & mask
        elif after & ~before & mask == 0:
            gate, must, must_not = "AND2x2_ASAP7_75t_L", before & after, before & ~after & mask
        else:
            return
        found = None
        for value, nets in by_value.items():
            if value & must == must and value & must_not == 0:
                net = sorted(nets, key=rank)[0]
                if found is None or rank(net) < rank(found[1]):
                    found = ("layout", net, 0)
        if found is None:
            # one more gate: the and or the nor of two nets that the end point's old cone reads
            near = sorted({n for k in changed if k[0] == "register" for n in fanin(end_net(k, layout), layout, old_sim)
                           if n in old_sim.drivers and old_sim.net(n) in by_value}, key=rank)
            new_pair_nets.update(register_outputs)
            for form, cover, fits in (("AND2x2_ASAP7_75t_L", lambda v: v & must == must, lambda a, b: a & b),
                                      ("NOR2x1_ASAP7_75t_L", lambda v: v & must == 0, lambda a, b: mask & ~(a | b))):
                pool = [n for n in register_outputs + near if cover(pair_value(n))]
                # a new register's output may pair with any layout net
                anywhere = sorted((sorted(nets, key=rank)[0] for value, nets in by_value.items() if cover(value)), key=rank)
                for index, first in enumerate(pool):
                    for second in (anywhere if first in new_pair_nets else pool[index + 1:]):
                        if second in new_pair_nets:
                            continue
                        if fits(pair_value(first), pair_value(second)) & must_not == 0:
                            found = ("pair", (form, first, second), 1)
                            break
                    if found:
                        break
                if found:
                    break
        if found is None:
            for candidate in sorted(fresh, key=lambda n: (fresh_cost[n], n)):
                value = new_sim.net(candidate)
                if value & must == must and value & must_not == 0:
                    found = ("new", candidate, fresh_cost[candidate])
                    break
        if found is None:
            return
        name = f"{args.prefix}_mend_{len(patch_gates)}"
        patch_gates.append((name, gate, old_net, found, key))
        fixed.add(key)
        report.append(f"  mend {key[1]} by {gate} of its old data and {found[0]} net {found[1]} "
                      f"({found[2]} gates)")

    if args.mend_first:
        for key in changed:
            mend(key)
    for net in order:
        substitute(net)
    report.insert(0, f"substitutions: {len(substitutions)}")
    if not args.mend_first:
        for key in changed:
            mend(key)

    stack = []
    for candidate in substitutions.values():
        stack.append(candidate)
    for name, gate, old_net, found, key in patch_gates:
        if found[0] == "new":
            stack.append(found[1])
        if found[0] == "pair":
            stack.extend(net for net in found[1][1:] if net in new_pair_nets)
    remaining = [key for key in changed if key not in fixed]
    for key in remaining:
        if key[0] == "register":
            inst = new.instances[key[1]]
            cell = library[inst.master]
            for pin in cell.inputs:
                if pin in ("CLK",):
                    continue
                stack.append(inst.pins.get(pin))
        elif key[0] == "port":
            stack.append(key[1])
        else:
            stack.append(new.instances[key[1]].pins.get(key[2]))
    changed = remaining
    for name in added_registers:
        inst = new.instances[name]
        for pin, net in inst.pins.items():
            if pin != "CLK" and pin in library[inst.master].inputs:
                stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen or constant(net) is not None:
            continue
        seen.add(net)
        found = source(net)
        if found is not None:
            reused[net] = found
            continue
        name, pin = new_sim.drivers[new.aliases.get(net, net)]
        inst = new.instances[name]
        if library[inst.master].state:
            new_nets.add(net)
            continue
        new_gates[name] = inst
        new_nets.add(net)
        for input_pin in library[inst.master].inputs:
            stack.append(inst.pins.get(input_pin))

    # the patch as tcl lists: gates, registers, the nets they drive, and rewired end points
    def tcl(text):
        return "{" + text + "}"

    lines = ["# generated by flow/eco_patch.py from the routed and the resynthesized netlist"]
    lines.append(f"set eco_prefix {args.prefix}")
    lines.append("set eco_nets {")
    for name, gate, old_net, found, key in patch_gates:
        lines.append(f"    {tcl(name + '_y')}")
        if found[0] == "pair":
            lines.append(f"    {tcl(name + '_term_y')}")
    for net in sorted(new_nets):
        lines.append(f"    {tcl(net)}")
    lines.append("}")

    def pin_list(inst):
        pins = []
        for pin, net in sorted(inst.pins.items()):
            if net is None:
                continue
            if pin in library[inst.master].outputs or net in new_nets:
                pins.append(f"{tcl(pin)} new {tcl(net)}")
            elif constant(net) is not None:
                pins.append(f"{tcl(pin)} tie {tcl(net)}")
            else:
                pins.append(f"{tcl(pin)} layout {tcl(reused[net])}")
        return " ".join(pins)

    lines.append("set eco_gates {")
    for name in sorted(new_gates):
        inst = new_gates[name]
        lines.append(f"    {{{tcl(name)} {inst.master} {{{pin_list(inst)}}}}}")
    for name, gate, old_net, found, key in patch_gates:
        if found[0] == "new":
            other = f"new {tcl(found[1])}"
        elif found[0] == "layout":
            other = f"layout {tcl(found[1])}"
        else:
            form, first, second = found[1]
            first_kind = "new" if first in new_pair_nets else "layout"
            lines.append(f"    {{{tcl(name + '_term')} {form} {{A {first_kind} {tcl(first)} B layout {tcl(second)} "
                         f"Y new {tcl(name + '_term_y')}}}}}")
            other = f"new {tcl(name + '_term_y')}"
        lines.append(f"    {{{tcl(name)} {gate} {{A layout {tcl(old_net)} B {other} Y new {tcl(name + '_y')}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name in added_registers:
        inst = new.instances[name]
        clock_driver = new_sim.drivers.get(inst.pins["CLK"])
        clock = clock_driver[0] if clock_driver else inst.pins["CLK"]
        pins = " ".join(f"{tcl(p)} {'new' if n in new_nets or p in library[inst.master].outputs else 'layout'} "
                        f"{tcl(n if (n in new_nets or p in library[inst.master].outputs) else reused.get(n, n))}"
                        for p, n in sorted(inst.pins.items()) if p != "CLK")
        lines.append(f"    {{{tcl(name)} {inst.master} {tcl(clock)} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_substituted {")
    for net, candidate in sorted(substitutions.items()):
        target = ("new", candidate) if candidate in new_nets else ("layout", reused.get(candidate, candidate))
        lines.append(f"    {{{tcl(net)} {target[0]} {tcl(target[1])}}}")
    lines.append("}")
    lines.append("set eco_rewired {")
    for name, gate, old_net, found, key in patch_gates:
        lines.append(f"    {{{tcl(key[1])} D new {tcl(name + '_y')}}}")
    for key in changed:
        if key[0] == "register":
            inst = new.instances[key[1]]
            cell = library[inst.master]
            for pin in cell.inputs:
                if pin == "CLK":
                    continue
                net = inst.pins.get(pin)
                layout_pin = "D" if pin == "D" else pin
                target = ("new", net) if net in new_nets else ("layout", reused.get(net, net))
                lines.append(f"    {{{tcl(key[1])} {layout_pin} {target[0]} {tcl(target[1])}}}")
        elif key[0] == "port":
            net = key[1]
            target = ("new", net) if net in new_nets else ("layout", reused.get(net, net))
            lines.append(f"    {{PORT {tcl(key[1])} {target[0]} {tcl(target[1])}}}")
        else:
            net = new.instances[key[1]].pins.get(key[2])
            target = ("new", net) if net in new_nets else ("layout", reused.get(net, net))
            lines.append(f"    {{{tcl(key[1])} {key[2]} {target[0]} {tcl(target[1])}}}")
    lines.append("}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.json:
        def pin_map(inst):
            pins = {}
            for pin, net in sorted(inst.pins.items()):
                if net is None:
                    continue
                if pin in library[inst.master].outputs or net in new_nets:
                    pins[pin] = ["new", net]
                elif constant(net) is not None:
                    pins[pin] = ["tie", net]
                else:
                    pins[pin] = ["layout", reused.get(net, net)]
            return pins
        patch = {
            "gates": [{"name": name, "master": new_gates[name].master, "pins": pin_map(new_gates[name])}
                      for name in sorted(new_gates)],
            "mending": len(patch_gates),
            "registers": [{"name": name, "master": new.instances[name].master, "pins": pin_map(new.instances[name])}
                          for name in added_registers],
            "substituted": [[net, "new" if candidate in new_nets else "layout",
                             candidate if candidate in new_nets else reused.get(candidate, candidate)]
                            for net, candidate in sorted(substitutions.items())],
            "rewired": [key for key in changed],
            "functions": {master: library[master].outputs for master in
                          {i.master for i in new_gates.values()} | {new.instances[n].master for n in added_registers}},
        }
        if args.mend_first:
            # mending gates as gates of the patch, and the mended pins as connections
            mended = []
            for name, gate, old_net, found, key in patch_gates:
                if found[0] == "pair":
                    form, first, second = found[1]
                    patch["gates"].append({"name": name + "_term", "master": form, "pins": {
                        "A": ["new" if first in new_pair_nets else "layout", first], "B": ["layout", second],
                        "Y": ["new", name + "_term_y"]}})
                    other = ["new", name + "_term_y"]
                    patch["functions"][form] = library[form].outputs
                else:
                    other = [found[0], found[1]]
                patch["gates"].append({"name": name, "master": gate, "pins": {
                    "A": ["layout", old_net], "B": other, "Y": ["new", name + "_y"]}})
                patch["functions"][gate] = library[gate].outputs
                mended.append({"register": key[1], "pin": "D", "net": ["new", name + "_y"]})
            patch["mended"] = mended
        with open(args.json, "w") as handle:
            json.dump(patch, handle, indent=1)

    # report
    masters_added = collections.Counter(inst.master for inst in new_gates.values())
    masters_added.update(gate for name, gate, old_net, found, key in patch_gates)
    masters_added.update(found[1][0] for name, gate, old_net, found, key in patch_gates if found[0] == "pair")
    masters_added.update(new.instances[name].master for name in added_registers)
    report.append(f"end points compared: {len(new_points)}")
    report.append(f"end points changed: {len(changed_set)}, {len(changed)} of them rewired")
    for key in changed:
        report.append("  changed " + " ".join(key))
    report.append(f"registers added: {len(added_registers)}")
    for name in added_registers:
        report.append(f"  added {name} ({new.instances[name].master})")
    report.append(f"gates copied: {len(new_gates)}, mending gates: {len(patch_gates)}")
    for master, count in sorted(masters_added.items()):
        report.append(f"  {master} {count}")
    report.append(f"nets reused from the layout: {len(set(reused.values()))}")
    for net in sorted(reused):
        report.append(f"  {net} -> {reused[net]}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"eco_patch: {len(changed)} end points changed, {len(added_registers)} registers added, "
          f"{len(new_gates)} gates copied")
    if not changed and not added_registers:
        sys.exit("eco_patch: the netlists do not differ")


if __name__ == "__main__":
    main()

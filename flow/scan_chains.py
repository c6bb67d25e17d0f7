#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_reader import Design, Library  # noqa: E402

STITCH_LINE = re.compile(r"^scan: chain (\d+) \((\w+)\) of (\d+) flops$")
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDF")


class Chain:
    def __init__(self, index, domain, stitched_length):
        self.index = index
        self.domain = domain
        self.stitched_length = stitched_length
        self.flops = []
        self.inverted = []
        self.output_inverted = False


def read_stitch_log(path):
    """Chains as the stitch step reported them: index, clock domain and length."""
    chains = {}
    for line in open(path):
        match = STITCH_LINE.match(line.strip())
        if match:
            index, domain, length = match.groups()
            chains[int(index)] = Chain(int(index), domain, int(length))
    if not chains:
        raise SystemExit(f"{path}: no chain reported by the stitch step")
    if sorted(chains) != list(range(len(chains))):
        raise SystemExit(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return [chains[index] for index in range(len(chains))]


class Connectivity:
    def __init__(self, design, library):
        self.design = design
        self.net_of = {}
        self.driver = {}
        for net in design.nets.values():
            for component, pin in net.connections:
                self.net_of[(component, pin)] = net.name
                if component == "PIN":
                    port = design.pins.get(pin)
                    if port is not None and port.direction == "INPUT":
                        self.driver[net.name] = ("PIN", pin)
                    continue
                master = library.macros.get(design.components[component].master)
                if master is None:
                    raise SystemExit(f"{component}: no LEF view of {design.components[component].master}")
                if master.pins.get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net.name] = (component, pin)

    def master(self, component):
        return self.design.components[component].master

    def trace(self, chain):
        """Walk back from scan_out through flops, buffers and inverters to scan_in."""
        port_in = f"scan_in[{chain.index}]"
        port_out = f"scan_out[{chain.index}]"
        net = self.net_of.get(("PIN", port_out))
        elements = []
        visited = set()
        while True:
            if net is None or net in visited:
                raise SystemExit(f"chain {chain.index}: broken or looped at net {net} behind {port_out}")
            visited.add(net)
            driver = self.driver.get(net)
            if driver is None:
                raise SystemExit(f"chain {chain.index}: net {net} has no driver")
            component, pin = driver
            if component == "PIN":
                if pin != port_in:
                    raise SystemExit(f"chain {chain.index}: reaches {pin} instead of {port_in}")
                break
            master = self.master(component)
            if SCAN_FLOPS.match(master) and pin == "QN":
                elements.append(component)
                net = self.net_of.get((component, "SI"))
            elif BUFFERS.match(master):
                net = self.net_of.get((component, "A"))
            elif INVERTERS.match(master):
                elements.append(None)
                net = self.net_of.get((component, "A"))
            else:
                raise SystemExit(f"chain {chain.index}: passes through {component} ({master}/{pin})")

        # every flop inverts through QN, as does every inverter between flops
        parity = 0
        for element in reversed(elements):
            parity ^= 1
            if element is not None:
                chain.flops.append(element)
                chain.inverted.append(parity)
        chain.output_inverted = False
        for element in elements:
            if element is not None:
                break
            chain.output_inverted = not chain.output_inverted
        return chain


def trace_chains(def_path, lef_paths, log_path):
    chains = read_stitch_log(log_path)
    library = Library()
    for path in lef_paths:
        library.read(path)
    design = Design(def_path)
    connectivity = Connectivity(design, library)
    problems = []
    for chain in chains:
        connectivity.trace(chain)
        if len(chain.flops) != chain.stitched_length:
            problems.append(f"chain {chain.index}: {len(chain.flops)} flops in {def_path}, "
                            f"{chain.stitched_length} in the stitch report")
    chained = {flop for chain in chains for flop in chain.flops}
    loose = sorted(name for name, component in design.components.items()
                   if SCAN_FLOPS.match(component.master) and name not in chained)
    if loose:
        problems.append(f"{len(loose)} scan flops in no chain, such as {loose[0]}")
    if problems:
        raise SystemExit("\n".join(problems))
    return chains


def plain_name(def_name):
    return re.sub(r"\\(.)", r"\1", def_name)


def verilog_name(def_name):
    """Escaped Verilog identifier for a DEF instance name."""
    return "\\" + plain_name(def_name) + " "


def write_include(chains, path, sources):
    longest = max(len(chain.flops) for chain in chains)
    count = len(chains)
    lines = [f"// generated by flow/scan_chains.py from {' and '.join(sources)}; do not edit",
             f"localparam int CHAINS = {count};",
             f"localparam int MAX_LENGTH = {longest};",
             "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(chain.flops)) for chain in chains) + "};",
             "localparam bit CORE_CLOCK [CHAINS] = '{"
             + ", ".join("1'b1" if chain.domain == "clk" else "1'b0" for chain in chains) + "};",
             "localparam bit OUTPUT_INVERTED [CHAINS] = '{"
             + ", ".join("1'b1" if chain.output_inverted else "1'b0" for chain in chains) + "};"]
    inverted = []
    for chain in chains:
        bits = "".join(str(bit) for bit in reversed(chain.inverted)) or "0"
        inverted.append(f"{longest}'b{bits}")
    lines.append("localparam bit [MAX_LENGTH-1:0] INVERTED [CHAINS] = '{" + ", ".join(inverted) + "};")
    lines.append("")
    lines.append("task automatic sample_flops(output logic [MAX_LENGTH-1:0] state [CHAINS]);")
    lines.append("    foreach (state[chain]) state[chain] = 'x;")
    for chain in chains:
        for position, flop in enumerate(chain.flops):
            lines.append(f"    state[{chain.index}][{position}] = dut.{verilog_name(flop)}.QN;")
    lines.append("endtask")
    Path(path).write_text("\n".join(lines) + "\n")


def write_table(chains, path):
    lines = ["chain  position  flop  qn"]
    for chain in chains:
        for position, flop in enumerate(chain.flops):
            polarity = "inverted" if chain.inverted[position] else "true"
            lines.append(f"{chain.index}  {position}  {plain_name(flop)}  {polarity}")
    Path(path).write_text("\n".join(lines) + "\n")


# faults for the check to find

def instance_span(text, def_name):
    """Start and end of an instance statement in a netlist."""
    name = re.escape(verilog_name(def_name).rstrip())
    match = re.search(r"^\s*\S+\s+" + name + r"\s*\(.*?\);", text, re.M | re.S)
    if match is None:
        raise SystemExit(f"netlist has no instance {def_name}")
    return match.start(), match.end()


def scan_input(text, def_name):
    start, end = instance_span(text, def_name)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if match is None:
        raise SystemExit(f"{def_name} has no SI connection")
    return match.group(1)


def reconnect(text, changes):
    """Set the SI connection of each named flop, all found before any is changed."""
    edits = []
    for def_name, net in changes.items():
        start, end = instance_span(text, def_name)
        match = re.search(r"\.SI\([^()]*\)", text[start:end])
        edits.append((start + match.start(), start + match.end(), f".SI({net})"))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def make_fault(chains, kind, netlist, faulty):
    text = open(netlist).read()
    longest = max((chain for chain in chains if chain.domain == "clk"), key=lambda chain: len(chain.flops))
    middle = len(longest.flops) // 2
    if kind == "cut":
        first = longest.flops[middle]
        text = reconnect(text, {first: ""})
        note = f"SI of {plain_name(first)} (chain {longest.index}, position {middle}) left open"
    elif kind == "short":
        first, second = longest.flops[middle:middle + 2]
        text = reconnect(text, {second: scan_input(text, first)})
        note = f"{plain_name(first)} (chain {longest.index}, position {middle}) bypassed"
    elif kind == "swap":
        first, second, after = longest.flops[middle:middle + 3]
        nets = {flop: scan_input(text, flop) for flop in (first, second, after)}
        text = reconnect(text, {second: nets[first], first: nets[after], after: nets[second]})
        note = f"{plain_name(first)} and {plain_name(second)} (chain {longest.index}, positions {middle} and {middle + 1}) swapped"
    elif kind == "cross":
        by_length = {}
        for chain in chains:
            by_length.setdefault(len(chain.flops), []).append(chain)
        pairs = [group for group in by_length.values() if len(group) > 1]
        one, other = pairs[0][:2] if pairs else chains[:2]
        heads = {chain.flops[0]: scan_input(text, chain.flops[0]) for chain in (one, other)}
        text = reconnect(text, {one.flops[0]: heads[other.flops[0]], other.flops[0]: heads[one.flops[0]]})
        note = f"chains {one.index} and {other.index} ({len(one.flops)} and {len(other.flops)} flops) fed from each other's scan_in"
    else:
        raise SystemExit(f"unknown fault {kind}")
    Path(faulty).write_text(f"// made by flow/scan_chains.py from {netlist}: {note}\n" + text)
    print(f"fault {kind}: {note}")


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a stitched layout, traced from its DEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF written by the stitch stage")
    parser.add_argument("--log", required=True, help="log of the stitch stage")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--include", help="SystemVerilog include for the shift testbench")
    parser.add_argument("--table", help="chain table")
    parser.add_argument("--fault", choices=("cut", "short", "swap", "cross"), help="write a faulty netlist")
    parser.add_argument("--netlist", help="netlist to copy for --fault")
    parser.add_argument("--faulty", help="faulty netlist to write")
    args = parser.parse_args()

    chains = trace_chains(args.def_path, args.lef, args.log)
    if args.include:
        write_include(chains, args.include, [args.def_path, args.log])
    if args.table:
        write_table(chains, args.table)
    if args.fault:
        if not args.netlist or not args.faulty:
            parser.error("--fault needs --netlist and --faulty")
        make_fault(chains, args.fault, args.netlist, args.faulty)
    for chain in chains:
        print(f"chain {chain.index} ({chain.domain}): {len(chain.flops)} flops")


if __name__ == "__main__":
    main()

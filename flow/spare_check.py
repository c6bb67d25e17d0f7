#!/usr/bin/env python3
"""Spare cells of a layout against the plan in flow/spares.tcl."""

import argparse
import collections
import math
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from def_reader import Design, Library  # noqa: E402

SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^spare_c(\d+)_tie$")
REVISION_TIE = re.compile(r"^u_host\.u_apb\.g_revision\\?\[(\d+)\\?\]\.u_bit\.(low|high)\.u_tie$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def plan(path):
    text = open(path).read()
    clusters = int(re.search(r"^set spare_clusters (\d+)", text, re.M).group(1))
    body = re.search(r"^set spare_mix \{(.*?)^\}", text, re.M | re.S).group(1).split()
    mix = {body[i]: (body[i + 1], int(body[i + 2])) for i in range(0, len(body), 3)}
    return clusters, mix


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", default="flow/spare_plan.tcl")
    parser.add_argument("--pclk-clusters", type=int, default=0, help="clusters whose flops are on pclk, numbered last")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="largest distance in um from any register to the nearest spare flop")
    parser.add_argument("--pipeline", nargs="+", default=["u_classifier.", "u_transit.", "u_verdict."],
                        help="name prefixes of the classifier-to-verdict registers")
    parser.add_argument("--used", action="store_true", help="spares may be wired up (a metal-only revision)")
    args = parser.parse_args()

    library = Library()
    for path in args.lef:
        library.read(path)
    design = Design(args.def_file)
    units = design.units
    clusters, mix = plan(args.plan)
    clk_clusters = clusters
    clusters += args.pclk_clusters
    failures = []

    # pins on each net, and nets on each pin
    pins_of = {}
    net_of = {}
    for name, net in design.nets.items():
        pins_of[name] = net.connections
        for component, pin in net.connections:
            net_of[(component, pin)] = name

    found = collections.defaultdict(lambda: collections.Counter())
    spares = {}
    ties = {}
    for name, component in design.components.items():
        match = SPARE.match(name)
        if match:
            found[int(match.group(1))][(match.group(2), component.master)] += 1
            spares[name] = component
        elif TIE.match(name):
            ties[int(TIE.match(name).group(1))] = component
    if len(found) != clusters:
        failures.append(f"{len(found)} spare clusters, the plan has {clusters}")
    for cluster in range(clusters):
        expected = collections.Counter({(kind, master): count for kind, (master, count) in mix.items()})
        if found.get(cluster) != expected:
            failures.append(f"cluster {cluster:02d} holds {dict(found.get(cluster, {}))}, the plan {dict(expected)}")
        if cluster not in ties or ties[cluster].master != "TIELOx1_ASAP7_75t_L":
            failures.append(f"cluster {cluster:02d} has no tie cell of its own")

    # A free spare flop's output reaches only scan inputs of its chain, through the buffers and
    # inverters that layout put there.
    def scan_link(name, net):
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in pins_of.get(current, []):
                if pin == "SI" or component == "PIN" or (component == name and pin == "QN"):
                    continue
                master = design.components[component].master
                if not master.startswith(("BUF", "HB", "INV")):
                    return False
                if pin in ("A",):
                    output = net_of.get((component, "Y"))
                    if output:
                        stack.append(output)
        return True

    # the clock port behind a clock pin, through the tree's buffers, inverters and gates
    def clock_port(net):
        for _ in range(64):
            driver = None
            for component, pin in pins_of.get(net, []):
                if component == "PIN":
                    return pin
                macro = library.macros[design.components[component].master]
                if macro.pins.get(pin, {}).get("direction") == "OUTPUT":
                    driver = (component, macro)
            if driver is None:
                return None
            component, macro = driver
            source = "CLK" if "CLK" in macro.pins else "A"
            net = net_of.get((component, source))
            if net is None:
                return None
        return None

    # inputs on the cluster's tie and outputs open, unless a revision wired them up
    used = collections.Counter()
    free = collections.Counter()
    for name, component in sorted(spares.items()):
        cluster = int(SPARE.match(name).group(1))
        tie_net = f"spare_c{cluster:02d}_tie_net"
        macro = library.macros[component.master]
        tied = open_outputs = True
        for pin, direction in macro.pins.items():
            net = net_of.get((name, pin))
            if direction["direction"] == "INPUT" and pin not in ("CLK", "SE", "SI") and net != tie_net:
                tied = False
            if direction["direction"] == "OUTPUT" and net is not None and not scan_link(name, net):
                open_outputs = False
        if component.master.startswith("SDF"):
            clock = clock_port(net_of.get((name, "CLK")))
            wanted = "clk" if cluster < clk_clusters else "pclk"
            if clock != wanted:
                failures.append(f"spare flop {name} is clocked from {clock}, not {wanted}")
            if net_of.get((name, "SE")) is None or net_of.get((name, "SI")) is None:
                failures.append(f"spare flop {name} is in no scan chain")
        if tied and open_outputs:
            free[component.master] += 1
        elif args.used:
            used[component.master] += 1
        else:
            failures.append(f"spare {name} is wired up in a base")
    for cluster, tie in ties.items():
        net = f"spare_c{cluster:02d}_tie_net"
        for component, pin in pins_of.get(net, []):
            if component != f"spare_c{cluster:02d}_tie" and not component.startswith(f"spare_c{cluster:02d}_"):
                failures.append(f"tie net {net} also feeds {component}/{pin}")

    # each revision tie with the opposite one beside it
    revision = {}
    for name, component in design.components.items():
        match = REVISION_TIE.match(name)
        if match:
            revision[int(match.group(1))] = component
    for bit in range(8):
        opposite = design.components.get(f"spare_id_{bit}")
        tie = revision.get(bit)
        if tie is None or opposite is None or {tie.master, opposite.master} != {"TIEHIx1_ASAP7_75t_L", "TIELOx1_ASAP7_75t_L"}:
            failures.append(f"revision bit {bit} lacks its tie cell or the opposite one")
            continue
        distance = math.hypot(tie.x - opposite.x, tie.y - opposite.y) / units
        if distance > 2.0:
            failures.append(f"revision bit {bit}: the opposite tie stands {distance:.1f} um away")

    # reach of the spare flops from the classifier-to-verdict registers
    flops = [(c.x / units, c.y / units) for n, c in spares.items() if c.master.startswith("SDF")]
    pclk_flops = [(c.x / units, c.y / units) for n, c in spares.items()
                  if c.master.startswith("SDF") and int(SPARE.match(n).group(1)) >= clk_clusters]
    apb_worst = (0.0, "")
    worst = (0.0, "")
    farthest = (0.0, "")
    for name, component in design.components.items():
        if name in spares or not re.match(r"^(SDF|DFF)", component.master) or not flops:
            continue
        x, y = component.x / units, component.y / units
        distance = min(math.hypot(x - fx, y - fy) for fx, fy in flops)
        if distance > farthest[0]:
            farthest = (distance, name)
        if name.startswith(tuple(args.pipeline)) and distance > worst[0]:
            worst = (distance, name)
        if pclk_flops and name.startswith("u_host.u_apb."):
            distance = min(math.hypot(x - fx, y - fy) for fx, fy in pclk_flops)
            if distance > apb_worst[0]:
                apb_worst = (distance, name)
    if not flops:
        failures.append("no spare flop")
    elif farthest[0] > args.max_distance:
        failures.append(f"register {farthest[1]} is {farthest[0]:.1f} um from the nearest spare flop")
    if args.pclk_clusters and not pclk_flops:
        failures.append("no spare flop on pclk")
    elif apb_worst[0] > args.max_distance:
        failures.append(f"APB register {apb_worst[1]} is {apb_worst[0]:.1f} um from the nearest pclk spare flop")

    # spares counted apart from the function's cells
    area = collections.Counter()
    count = collections.Counter()
    for name, component in design.components.items():
        if PHYSICAL.match(component.master) or component.master.startswith("fakeram"):
            continue
        macro = library.macros[component.master]
        kind = "spare" if name.startswith("spare_") else "function"
        area[kind] += macro.width * macro.height
        count[kind] += 1
    die = (design.die[2] - design.die[0]) * (design.die[3] - design.die[1]) / units ** 2

    print(f"spare clusters {len(found)} (plan {clusters}), spare cells {len(spares)}, spare ties {len(ties)}, "
          f"opposite revision ties {sum(1 for b in range(8) if f'spare_id_{b}' in design.components)}")
    print(f"function cells {count['function']}, {area['function']:.1f} um2; "
          f"spare cells {count['spare']}, {area['spare']:.1f} um2 ({100.0 * count['spare'] / count['function']:.2f} % "
          f"of the function's cells); die {die:.0f} um2")
    print(f"largest distance from a classifier-to-verdict register to a spare flop {worst[0]:.1f} um ({worst[1]})")
    print(f"largest distance from any register to a spare flop {farthest[0]:.1f} um ({farthest[1]}), "
          f"bound {args.max_distance:g} um")
    if args.pclk_clusters:
        print(f"pclk spare flops {len(pclk_flops)}, largest distance from an APB register {apb_worst[0]:.1f} um ({apb_worst[1]})")
    print("free spares: " + ", ".join(f"{m} {n}" for m, n in sorted(free.items())))
    if args.used:
        print(f"used spares {sum(used.values())}: " + ", ".join(f"{m} {n}" for m, n in sorted(used.items())))
    for failure in failures:
        print("FAIL: " + failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_reader import Design, Library, oriented_box, pin_edge  # noqa: E402

UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
HALO = 2.0
PIN_EDGE_DEPTH = 6.0
STRIP_HALF_WIDTH = 5.0
COMPARATOR_STRIP = 20.0
EAST_EDGE_ROWS = 12.0

# the compact derivative: 55% of the core, profile tables in the middle third, and the outer meter
# columns a halo from the core edges
COMPACT_UTILIZATION = 55.0
COMPACT_EDGE_ROWS = 0.0
COMPACT = False
MIDDLE_SPAN = (0.2, 0.8)
CHAIN_DOMAINS = ["clk"] * 6 + ["pclk"] * 2
SCAN_ENABLE_FANOUT = 128
DROPPED_LAYERS = {"M8", "M9", "V7", "V8", "V9"}
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}

SRAMS = {
    "u_profile_sram_0": "fakeram7_256x32",
    "u_profile_sram_1": "fakeram7_256x32",
    "u_template_sram_0": "fakeram7_64x256",
    "u_template_sram_1": "fakeram7_64x256",
    "u_bamap_sram": "fakeram7_256x32",
    "u_rewrite_sram": "fakeram7_128x64",
}
for bank in range(8):
    SRAMS[f"u_meter_sram_{bank}"] = "fakeram_256x128"
    SRAMS[f"u_counter_sram_{bank}"] = "fakeram_256x64"


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def expect_none(self, name, problems, detail):
        """Passes with the detail when the list of problems is empty, else fails with them."""
        self.check(name, not problems, "; ".join(str(problem) for problem in problems[:10]) if problems else detail)


def bus_order(prefix, width, handshake):
    return handshake + [f"{prefix}[{bit}]" for bit in range(width)]


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


class Floorplan:
    """Macro boxes, pin edges and the outline of one DEF, in microns."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        units = design.units
        self.units = units
        self.die = tuple(value / units for value in design.die)
        self.width = self.die[2] - self.die[0]
        self.height = self.die[3] - self.die[1]
        self.third = self.die[0] + self.width / 3
        self.two_thirds = self.die[0] + 2 * self.width / 3
        rows = design.rows
        self.core = (
            min(row[2] for row in rows) / units,
            min(row[3] for row in rows) / units,
            max(row[2] + row[5] * row[6] for row in rows) / units,
            max(row[3] for row in rows) / units + self.site_height(),
        )
        self.macros = {}
        for component in design.components.values():
            master = library.macros.get(component.master)
            if master is None:
                raise SystemExit(f"no LEF for {component.master}")
            if master.kind.startswith("BLOCK"):
                box = tuple(value / units for value in oriented_box(component, master, units))
                self.macros[component.name] = (component, master, box)

    def site_height(self):
        site = self.design.rows[0][1]
        for macro in self.library.macros.values():
            if macro.kind.startswith("CORE") and macro.height > 0:
                return round(macro.height, 3)
        raise SystemExit(f"no cell height for site {site}")

    def sram(self, wrapper):
        found = [name for name in self.macros if re.search(r"(^|[./])%s[./]u_macro$" % wrapper, name.replace("\\", ""))]
        return self.macros[found[0]] if len(found) == 1 else None

    def pin_side(self, name):
        component, master, box = self.macros[name]
        xs = []
        for pin in master.pins.values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for rect in pin["rects"]:
                xs.append((rect[1] + rect[3]) / 2)
        unoriented = "west" if max(xs) < master.width / 2 else "east"
        return pin_edge(component.orient, unoriented) or "none"


def check_settings(report, flow_dir, library):
    floorplan_script = (flow_dir / "floorplan.tcl").read_text()
    utilization = re.search(r"^%sset utilization ([\d.]+)" % ("    " if COMPACT else ""), floorplan_script, re.M)
    aspect = re.search(r"^set aspect ([\d.]+)", floorplan_script, re.M)
    report.check("settings.utilization", utilization is not None and abs(float(utilization.group(1)) * 100 - UTILIZATION) < 1e-6,
                 f"floorplan sizes for {utilization.group(1) if utilization else 'nothing'}")
    report.check("settings.aspect", aspect is not None and abs(float(aspect.group(1)) - ASPECT) < 1e-6,
                 f"aspect {aspect.group(1) if aspect else 'not set'}")
    halo = re.search(r"^set halo ([\d.]+)", floorplan_script, re.M)
    tap_halo = re.findall(r"-halo_width_[xy] (\S+)", floorplan_script)
    good_halo = halo is not None and float(halo.group(1)) == HALO
    report.check("settings.halo", good_halo and tap_halo and all(value == "$halo" for value in tap_halo),
                 f"macro spacing {halo.group(1) if halo else 'unset'} um, row halo {tap_halo}")
    layer_ranges = []
    for script in sorted(flow_dir.glob("*.tcl")):
        layer_ranges += re.findall(r"set_routing_layers(.*)", script.read_text())
    tops = re.findall(r"-(?:signal|clock) M\d+-M(\d+)", " ".join(layer_ranges))
    report.check("settings.layers", bool(tops) and all(int(top) <= 7 for top in tops), f"routing layer ranges {layer_ranges}")
    present = sorted(DROPPED_LAYERS & set(library.layers))
    report.check("layers.technology", not present, f"dropped layers in the technology LEF: {present or 'none'}")


def check_outline(report, plan, stage):
    core_width = plan.core[2] - plan.core[0]
    core_height = plan.core[3] - plan.core[1]
    aspect = core_width / core_height
    report.check(f"{stage}.outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"core {core_width:.3f} x {core_height:.3f} um, aspect {aspect:.3f}, long side east-west")
    cell_area = 0.0
    macro_area = 0.0
    for component in plan.design.components.values():
        master = plan.library.macros[component.master]
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macro_area += area
        elif master.kind.startswith("CORE") and "WELLTAP" not in master.kind and "SPACER" not in master.kind:
            cell_area += area
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    detail = f"cells {cell_area:.1f} um2 and macros {macro_area:.1f} um2 fill {utilization:.2f} % of the core"
    if stage == "floorplan":
        report.check("floorplan.utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     detail + f" (target {UTILIZATION} +/- {UTILIZATION_TOLERANCE})")
    else:
        print(f"NOTE {stage}.utilization: {detail}")


def check_frozen_outline(report, plan, path, named):
    if path is None or not (path.exists() or named):
        print("NOTE outline.frozen: no frozen outline, so the floorplan sizes the core from the netlist")
        return
    if not path.exists():
        report.check("outline.frozen", False, f"no outline file {path}")
        return
    text = path.read_text()
    frozen = {}
    for name in ("die_area", "core_area"):
        found = re.search(r"^set %s \{([-\d. ]+)\}" % name, text, re.M)
        frozen[name] = tuple(float(value) for value in found.group(1).split()) if found else None
    built = {"die_area": plan.die, "core_area": plan.core}
    differ = [f"{name} {built[name]} against {frozen[name]}" for name in frozen
              if frozen[name] is None or len(frozen[name]) != 4
              or any(abs(a - b) > 1e-3 for a, b in zip(built[name], frozen[name]))]
    report.expect_none("outline.frozen", differ, f"die and core as frozen in {path.name}")


def check_macros(report, plan):
    found = {}
    for wrapper, master in SRAMS.items():
        entry = plan.sram(wrapper)
        if entry is None or entry[1].name != master:
            report.check("macros.present", False, f"{wrapper} holds no {master}")
            return
        found[wrapper] = entry
    report.check("macros.present", len(plan.macros) == len(SRAMS), f"{len(plan.macros)} macros, {len(SRAMS)} expected")

    bad = [f"{name} {component.orient}" for name, (component, _, _) in plan.macros.items() if component.orient not in ORIENTATIONS]
    report.check("macros.orientation", not bad, f"turned: {bad}" if bad else "all R0, MX, MY or R180")

    close = []
    names = sorted(plan.macros)
    for index, name in enumerate(names):
        box = plan.macros[name][2]
        for other in names[index + 1:]:
            if overlaps(grow(box, HALO - 1e-3), plan.macros[other][2]):
                close.append(f"{name}/{other}")
    report.check("macros.halo", not close, f"closer than {HALO} um: {close}" if close else f"every pair at least {HALO} um apart")

    blocked = []
    for name, (component, master, box) in plan.macros.items():
        side = plan.pin_side(name)
        if side == "none":
            blocked.append(f"{name} has no pin edge")
            continue
        depth = PIN_EDGE_DEPTH
        front = {
            "west": (box[0] - depth, box[1], box[0], box[3]),
            "east": (box[2], box[1], box[2] + depth, box[3]),
            "south": (box[0], box[1] - depth, box[2], box[1]),
            "north": (box[0], box[3], box[2], box[3] + depth),
        }[side]
        inside = (front[0] >= plan.core[0] - 1e-6 and front[2] <= plan.core[2] + 1e-6
                  and front[1] >= plan.core[1] - 1e-6 and front[3] <= plan.core[3] + 1e-6)
        hit = [other for other, entry in plan.macros.items() if other != name and overlaps(front, entry[2])]
        if not inside or hit:
            blocked.append(f"{name} pins {side} face {'the core edge' if not inside else hit}")
    report.expect_none("macros.pin_edges", blocked, f"every pin edge has {PIN_EDGE_DEPTH} um free of macros in the core")

    def box(wrapper):
        return found[wrapper][2]

    def beside(wrapper, side):
        """Macros wholly west or east of a macro that share some of its height."""
        own = box(wrapper)
        return [name for name, (_, _, other) in plan.macros.items()
                if other[1] < own[3] and own[1] < other[3] and (other[2] <= own[0] if side == "west" else other[0] >= own[2])]

    misplaced = []
    for bank in range(8):
        for kind in ("meter", "counter"):
            wrapper = f"u_{kind}_sram_{bank}"
            if bank < 4 and box(wrapper)[2] > plan.third:
                misplaced.append(f"{wrapper} not in the west third")
            if bank >= 4 and box(wrapper)[0] < plan.two_thirds:
                misplaced.append(f"{wrapper} not in the east third")
    for wrapper in ("u_template_sram_0", "u_template_sram_1", "u_bamap_sram", "u_rewrite_sram"):
        if box(wrapper)[0] < plan.third or box(wrapper)[2] > plan.two_thirds:
            misplaced.append(f"{wrapper} not in the middle third")
    for wrapper in ("u_profile_sram_0", "u_profile_sram_1"):
        if COMPACT and (box(wrapper)[0] < plan.third or box(wrapper)[2] > plan.two_thirds):
            misplaced.append(f"{wrapper} not in the middle third")
        if not COMPACT and (beside(wrapper, "west") or box(wrapper)[2] > plan.third):
            misplaced.append(f"{wrapper} not at the west edge")
    east_edge = max(box(f"u_meter_sram_{bank}")[2] for bank in range(4, 8))
    west_edge = min(box(f"u_meter_sram_{bank}")[0] for bank in range(0, 4))
    edge_rows = [plan.core[2] - east_edge - HALO, west_edge - plan.core[0] - HALO]
    if COMPACT and min(edge_rows) < COMPACT_EDGE_ROWS - 1e-3:
        misplaced.append(f"rows of {edge_rows[1]:.2f} um west and {edge_rows[0]:.2f} um east of the meter banks")
    if not COMPACT and plan.core[2] - east_edge < EAST_EDGE_ROWS:
        misplaced.append(f"{plan.core[2] - east_edge:.2f} um east of the meter banks for the verdict FIFO")
    where = "middle" if COMPACT else "west"
    report.expect_none("floorplan.regions", misplaced,
                       f"banks in the outer thirds, templates, BA map and rewrite table in the middle, profile {where}, "
                       f"{plan.core[2] - east_edge:.2f} um east of the banks")

    columns = []
    for side, banks, facing in (("west", range(0, 4), "east"), ("east", range(4, 8), "west")):
        meters = sorted((box(f"u_meter_sram_{bank}")[0], plan.pin_side(found[f"u_meter_sram_{bank}"][0].name)) for bank in banks)
        xs = sorted({x for x, _ in meters})
        pins_by_x = {x: {edge for position, edge in meters if position == x} for x in xs}
        if len(xs) != 2 or pins_by_x[xs[0]] != {"east"} or pins_by_x[xs[1]] != {"west"}:
            columns.append(f"{side} meter banks do not form two columns facing a gather channel")
        counter_edges = {plan.pin_side(found[f"u_counter_sram_{bank}"][0].name) for bank in banks}
        counter_xs = {box(f"u_counter_sram_{bank}")[0] for bank in banks}
        if counter_edges != {facing} or len(counter_xs) != 1:
            columns.append(f"{side} counter banks do not form one column facing the middle third")
    report.expect_none("floorplan.columns", columns, "two meter columns a side face a gather channel, counters face the middle")

    template_top, template_low = sorted((box("u_template_sram_0"), box("u_template_sram_1")), key=lambda entry: -entry[1])
    orients = {found["u_template_sram_0"][0].orient, found["u_template_sram_1"][0].orient}
    stacked = abs(template_top[0] - template_low[0]) < 1e-6 and template_low[3] <= template_top[1]
    strip = (template_top[2], template_low[1], template_top[2] + COMPARATOR_STRIP, template_top[3])
    in_strip = [name for name, entry in plan.macros.items() if overlaps(strip, entry[2])]
    report.check("floorplan.templates", stacked and orients == {"FN", "S"} and not in_strip,
                 f"stacked {stacked}, orientations {sorted(ORIENTATIONS.get(orient, orient) for orient in orients)}, "
                 f"macros in the {COMPARATOR_STRIP} um comparator strip: {in_strip or 'none'}")

    counters = [box(f"u_counter_sram_{bank}") for bank in range(8)]
    low = min(entry[1] for entry in counters)
    high = max(entry[3] for entry in counters)
    crossing = []
    for line in (plan.third, plan.two_thirds):
        strip = (line - STRIP_HALF_WIDTH, low, line + STRIP_HALF_WIDTH, high)
        crossing += [name for name, entry in plan.macros.items() if overlaps(strip, entry[2])]
    report.expect_none("floorplan.strips", [f"{name} in a strip" for name in crossing],
                       f"{2 * STRIP_HALF_WIDTH} um free of macros along x = {plan.third:.3f} and {plan.two_thirds:.3f}"
                       f" over y {low:.1f} to {high:.1f}")


def check_rows(report, plan):
    taps = {}
    for component in plan.design.components.values():
        master = plan.library.macros[component.master]
        if "WELLTAP" in master.kind or "ENDCAP" in master.kind:
            taps.setdefault(component.y, []).append(component.x)
    for xs in taps.values():
        xs.sort()
    bare = []
    for name, _, x, y, _, count, step in plan.design.rows:
        xs = taps.get(y, [])
        first = bisect.bisect_left(xs, x)
        if first >= len(xs) or xs[first] >= x + count * step:
            bare.append(f"{name} ({count * step / plan.units:.2f} um)")
    report.check("rows.taps", not bare, f"rows without a tap: {bare[:10]}" if bare else f"all {len(plan.design.rows)} rows hold a tap")


def check_pins(report, plan):
    pins = plan.design.pins
    units = plan.units
    unplaced = [name for name, pin in pins.items() if pin.status not in ("FIXED", "PLACED")]
    report.check("pins.placed", not unplaced, f"unplaced: {unplaced}" if unplaced else f"{len(pins)} pins placed")

    def edge_of(pin):
        x, y = pin.x / units, pin.y / units
        distances = {"west": x - plan.die[0], "east": plan.die[2] - x, "south": y - plan.die[1], "north": plan.die[3] - y}
        return min(distances, key=distances.get)

    for edge, names in (("west", bus_order("desc_data", 96, ["desc_valid", "desc_ready"])),
                        ("east", bus_order("verdict_data", 32, ["verdict_valid", "verdict_ready"]))):
        missing = [name for name in names if name not in pins]
        if missing:
            report.check(f"pins.{edge}", False, f"missing {missing[:5]}")
            continue
        wrong = [name for name in names if edge_of(pins[name]) != edge or {shape[0] for shape in pins[name].shapes} != {"M4"}]
        ys = [pins[name].y / units for name in names]
        in_order = all(later > earlier for earlier, later in zip(ys, ys[1:]))
        low, high = (plan.die[1] + share * plan.height for share in MIDDLE_SPAN)
        middle = all(low <= y <= high for y in ys)
        report.check(f"pins.{edge}", not wrong and in_order and middle,
                     f"{len(names)} pins on M4 of the {edge} edge from y {min(ys):.2f} to {max(ys):.2f}, "
                     f"in bit order {in_order}, inside the middle {middle}, off edge or layer: {wrong[:5] or 'none'}")

    south = [name for name in pins if re.match(r"(apb_|scan_|test_mode|clk|pclk|rst_n|presetn)", name)]
    wrong = [name for name in south if edge_of(pins[name]) != "south" or {shape[0] for shape in pins[name].shapes} != {"M5"}]
    apb_outside = [name for name in south if name.startswith("apb_") and not plan.third <= pins[name].x / units <= plan.two_thirds]
    report.check("pins.south", not wrong and not apb_outside and len(south) >= 100,
                 f"{len(south)} APB, clock, reset and test pins on M5 of the south edge, off edge or layer: {wrong[:5] or 'none'}, "
                 f"APB pins outside the middle third: {apb_outside[:5] or 'none'}")

    in_band = []
    for name, pin in pins.items():
        for layer, x0, y0, x1, y1 in pin.shapes:
            if layer == "M7" and pin.x / units + x1 / units > plan.third and pin.x / units + x0 / units < plan.two_thirds:
                in_band.append(f"{name} on M7 in the reserved band")
            if layer in DROPPED_LAYERS:
                in_band.append(f"{name} on {layer}")
    report.expect_none("pins.band", sorted(set(in_band)), "no pin on M7 in the middle third")


def check_layers(report, plan):
    units = plan.units
    band_shapes = []
    dropped = []
    for kind, nets in (("supply", plan.design.special_nets), ("signal", plan.design.nets)):
        for net in nets.values():
            for wire in net.wires:
                via_layers = plan.design.vias.get(wire.via) or plan.library.vias.get(wire.via, set())
                if wire.via and not via_layers:
                    dropped.append(f"{kind} {net.name} through an unknown via {wire.via}")
                if wire.layer in DROPPED_LAYERS or via_layers & DROPPED_LAYERS:
                    dropped.append(f"{kind} {net.name} on {wire.layer} {wire.via}")
                if wire.layer != "M7" or not wire.points:
                    continue
                half = wire.width / 2
                xs = [point[0] for point in wire.points]
                if (max(xs) + half) / units > plan.third + 1e-6 and (min(xs) - half) / units < plan.two_thirds - 1e-6:
                    band_shapes.append(f"{kind} {net.name}")
    for kind, layer, *_ in plan.design.blockages:
        if layer in DROPPED_LAYERS:
            dropped.append(f"blockage on {layer}")
    report.expect_none("layers.dropped", dropped, "no shape on M8, M9 or their cuts")
    report.expect_none("layers.band", [f"{shape} on M7 in the reserved band" for shape in sorted(set(band_shapes))],
                       "no M7 wire in the middle third")
    covered = [blockage for blockage in plan.design.blockages if blockage[0] == "LAYER" and blockage[1] == "M7"
               and blockage[2] / units <= plan.third + 1e-3 and blockage[4] / units >= plan.two_thirds - 1e-3
               and blockage[3] / units <= plan.die[1] + 1e-3 and blockage[5] / units >= plan.die[3] - 1e-3]
    report.check("layers.reservation", bool(covered),
                 "an M7 routing blockage covers the middle third" if covered else "no M7 blockage over the middle third")


def check_keepouts(report, plan):
    halos = [(name, grow(box, HALO - 1e-3)) for name, (_, _, box) in plan.macros.items()]
    inside = []
    units = plan.units
    for component in plan.design.components.values():
        master = plan.library.macros[component.master]
        if not master.kind.startswith("CORE"):
            continue
        box = tuple(value / units for value in oriented_box(component, master, units))
        for name, halo in halos:
            if overlaps(box, halo):
                inside.append(f"{component.name} in the halo of {name}")
                break
    report.expect_none("placed.keepouts", inside, f"no cell within {HALO} um of a macro")


class Netlist:
    """Connectivity of a DEF for tracing chains and clocks."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net in design.nets.values():
            for component, pin in net.connections:
                self.net_of[(component, pin)] = net.name
                if component == "PIN":
                    port = design.pins.get(pin)
                    if port is not None and port.direction == "INPUT":
                        self.driver[net.name] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net.name, []).append(("PIN", pin))
                    continue
                master = library.macros[design.components[component].master]
                if master.pins.get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net.name] = (component, pin)
                else:
                    self.loads.setdefault(net.name, []).append((component, pin))

    def master(self, component):
        return self.library.macros[self.design.components[component].master]

    def clock_source(self, component, pin="CLK"):
        for _ in range(32):
            net = self.net_of.get((component, pin))
            driver = self.driver.get(net)
            if driver is None:
                return ""
            if driver[0] == "PIN":
                return driver[1]
            component = driver[0]
            name = self.master(component).name
            if name.startswith("ICG"):
                pin = "CLK"
            elif re.match(r"(BUF|INV|CKINV|HB)", name):
                pin = "A"
            else:
                return ""
        return ""

    def behind_buffers(self, net, pin_name):
        """Loads of a pin name on a net, also behind buffers and inverters."""
        found = []
        nets = [net]
        visited = set()
        while nets:
            net = nets.pop()
            if net is None or net in visited or len(visited) > 64:
                continue
            visited.add(net)
            for component, pin in self.loads.get(net, []):
                if pin == pin_name:
                    found.append((component, pin))
                elif component != "PIN" and re.match(r"(BUF|HB|INV|CKINV)", self.master(component).name):
                    nets.append(self.net_of.get((component, "Y")))
        return found

    def first_stage(self, component, domain):
        nets = [self.net_of.get((component, "D"))]
        for _ in range(4):
            following = []
            for net in nets:
                driver = self.driver.get(net)
                if driver is None or driver[0] == "PIN":
                    continue
                master = self.master(driver[0])
                if "CLK" in master.pins:
                    if "GCLK" not in master.pins and self.clock_source(driver[0]) != domain:
                        return True
                    continue
                following += [self.net_of.get((driver[0], pin)) for pin, info in master.pins.items()
                              if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
            nets = following
        return False


def check_scan(report, plan):
    netlist = Netlist(plan.design, plan.library)
    scan_flops = set()
    plain_flops = []
    for name, component in plan.design.components.items():
        master = plan.library.macros[component.master]
        if "SI" in master.pins:
            scan_flops.add(name)
        elif "CLK" in master.pins and "GCLK" not in master.pins and not master.kind.startswith("BLOCK"):
            plain_flops.append(name)
    not_async = [name for name in plain_flops if not {"RESETN", "SETN"} & set(netlist.master(name).pins)]
    report.check("scan.swapped", not not_async and scan_flops,
                 f"{len(scan_flops)} scan flops; {len(plain_flops)} asynchronous flops stay out of scan"
                 f" ({', '.join(sorted(plain_flops)[:4])})"
                 + (f"; flops without scan: {not_async[:5]}" if not_async else ""))

    chains = []
    seen = set()
    problems = []
    for index in range(len(CHAIN_DOMAINS)):
        net = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
        order = []
        while True:
            loads = netlist.behind_buffers(net, "SI")
            if len(loads) != 1:
                break
            flop = loads[0][0]
            if flop in seen:
                problems.append(f"chain {index} loops at {flop}")
                break
            seen.add(flop)
            order.append(flop)
            net = netlist.net_of.get((flop, "QN"))
        if ("PIN", f"scan_out[{index}]") not in netlist.behind_buffers(net, f"scan_out[{index}]"):
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        chains.append(order)
    missing = scan_flops - seen
    report.check("scan.chains", not problems and not missing,
                 "; ".join(problems + ([f"{len(missing)} scan flops in no chain"] if missing else [])) or
                 f"{len(chains)} chains from scan_in to scan_out hold all {len(scan_flops)} scan flops")

    domains = []
    lengths = {}
    for index, (order, expected) in enumerate(zip(chains, CHAIN_DOMAINS)):
        clocks = {netlist.clock_source(flop) for flop in order}
        if clocks != {expected}:
            domains.append(f"chain {index} clocked by {sorted(clocks)}")
        lengths.setdefault(expected, []).append(len(order))
    balanced = all(max(group) - min(group) <= 1 for group in lengths.values())
    balanced = balanced and max(lengths.get("pclk", [0])) <= max(lengths.get("clk", [0]))
    report.check("scan.domains", not domains and balanced,
                 "; ".join(f"{domain} chains of {group} flops" for domain, group in lengths.items())
                 + (f"; {domains}" if domains else ""))

    endings = [f"chain {index} ends on {order[-1]}" for index, (order, domain) in enumerate(zip(chains, CHAIN_DOMAINS))
               if order and netlist.first_stage(order[-1], domain)]
    report.check("scan.ends", not endings, "; ".join(endings) if endings else "no chain ends on a synchronizer's first stage")

    tree = {}
    frontier = [(netlist.net_of.get(("PIN", "scan_en")), 0)]
    while frontier:
        net, inversions = frontier.pop()
        if net is None or net in tree:
            continue
        tree[net] = inversions
        for component, pin in netlist.loads.get(net, []):
            if component != "PIN" and re.match(r"(BUF|HB|INV|CKINV)", netlist.master(component).name):
                inverting = "INV" in netlist.master(component).name
                frontier.append((netlist.net_of.get((component, "Y")), inversions + inverting))
    loose = [flop for flop in scan_flops if tree.get(netlist.net_of.get((flop, "SE")), 1) % 2]
    largest = max((len(netlist.loads.get(net, [])) for net in tree), default=0)
    report.check("scan.enable", not loose and len(tree) > 1 and largest <= SCAN_ENABLE_FANOUT,
                 f"scan_en reaches every SE pin through {len(tree) - 1} buffered nets, largest fanout {largest}"
                 + (f"; {len(loose)} SE pins elsewhere" if loose else ""))


def main():
    parser = argparse.ArgumentParser(
        description="Holds a floorplan, its placement and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", help="DEF after placement, for keep-outs and chains")
    parser.add_argument("--flow", default=str(Path(__file__).resolve().parent), help="folder of the flow scripts")
    parser.add_argument("--outline", help="frozen outline to hold the floorplan to, by default outline.tcl of the flow "
                        "if it exists, or none")
    parser.add_argument("--plan", choices=["release", "compact"], default="release", help="macro plan and utilization")
    arguments = parser.parse_args()
    global COMPACT, UTILIZATION
    COMPACT = arguments.plan == "compact"
    if COMPACT:
        UTILIZATION = COMPACT_UTILIZATION

    library = Library()
    for path in arguments.lef:
        library.read(path)
    report = Report()
    check_settings(report, Path(arguments.flow), library)

    default_outline = "outline_compact.tcl" if COMPACT else "outline.tcl"
    outline = Path(arguments.flow) / default_outline if arguments.outline is None else Path(arguments.outline)
    if arguments.outline == "none":
        outline = None

    stages = [("floorplan", arguments.floorplan)]
    if arguments.placed:
        stages.append(("placed", arguments.placed))
    for stage, path in stages:
        print(f"# {stage}: {path}")
        plan = Floorplan(Design(path), library)
        check_outline(report, plan, stage)
        if stage == "floorplan":
            check_frozen_outline(report, plan, outline, arguments.outline is not None)
        check_macros(report, plan)
        if stage == "floorplan":
            check_rows(report, plan)
        check_pins(report, plan)
        check_layers(report, plan)
        if stage == "placed":
            check_keepouts(report, plan)
            check_scan(report, plan)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

"""Splice the wiring of an ECO's routes into the patched DEF, as the plan of the scratch session says."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

STATEMENT = re.compile(r"^\s*(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s|NEW\s)")


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"eco_splice: no {name} section in {path}")
    return match


def entries(body):
    """{net: lines} of a NETS section, each entry up to its closing semicolon."""
    found = {}
    name = None
    lines = []
    for line in body.splitlines():
        if name is None:
            match = re.match(r"^\s*-\s+(\S+)", line)
            if not match:
                continue
            name = match.group(1)
            lines = []
        lines.append(line)
        if line.rstrip().endswith(";"):
            found[name] = lines
            name = None
    if name is not None:
        raise SystemExit(f"eco_splice: net {name} has no end")
    return found


def split_entry(lines):
    """Header lines and wiring statements of a net, with the closing semicolon taken off."""
    lines = list(lines)
    lines[-1] = re.sub(r"\s*;\s*$", "", lines[-1])
    header = []
    statements = []
    for line in lines:
        if STATEMENT.match(line):
            statements.append(re.sub(r"^\s*(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+", "", line).rstrip())
        elif statements:
            raise SystemExit(f"eco_splice: cannot read '{line.strip()}' after the wiring of a net")
        elif line.strip():
            header.append(line.rstrip())
    return header, statements


def points(statement):
    """Layer, the words before the first point (TAPER, STYLE), points with * resolved, and the rest."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    position = 1
    while position < len(words) and words[position] != "(":
        position += 1
    prefix = words[1:position]
    found = []
    rest = []
    while position < len(words):
        if words[position] == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            if rest and rest[-1] == "RECT":
                rest.append(values)
            else:
                x = found[-1][0] if values[0] == "*" else int(values[0])
                y = found[-1][1] if values[1] == "*" else int(values[1])
                found.append((x, y, *values[2:]))
            position = close + 1
        else:
            rest.append(words[position])
            position += 1
    return layer, prefix, found, rest


def joint(statements, landing):
    """Ends the route exactly on the held via that it reaches, as the checker of the wiring reads joints.

    The router takes a landing as a pin and may end its wire, or put its via, a little off the
    held via's centre. A wire through the centre is split there, a loose end in the landing is
    cut back to it, or a wire is added from the route's end or via to it. All of this lies within
    the metal that is there already."""
    x, y, layer, below, x0, y0, x1, y1 = landing
    wires = []
    places = []
    for index, statement in enumerate(statements):
        statement_layer, prefix, ends, rest = points(statement)
        if "RECT" in rest:
            continue
        if statement_layer == layer and len(ends) == 2:
            wires.append((index, prefix, ends))
            places.extend(end[:2] for end in ends)
        elif statement_layer == below and len(ends) == 1 and rest:
            places.append(ends[0][:2])
    if (x, y) in places:
        return "centred"

    def text(prefix, ends):
        return " ".join([layer, *prefix] + [f"( {' '.join(str(value) for value in end)} )" for end in ends])

    for index, prefix, ends in wires:
        (ax, ay), (bx, by) = ends[0][:2], ends[1][:2]
        through = (ay == by == y and min(ax, bx) < x < max(ax, bx)) or (ax == bx == x and min(ay, by) < y < max(ay, by))
        if not through:
            continue
        centre = (x, y)
        for which in (0, 1):
            end = ends[which][:2]
            if x0 <= end[0] <= x1 and y0 <= end[1] <= y1 and places.count(end) == 1:
                kept = ends[1 - which]
                statements[index] = text(prefix, [kept, centre] if which == 1 else [centre, kept])
                return "cut back"
        statements[index] = text(prefix, [ends[0], centre])
        statements.append(text(prefix, [centre, ends[1]]))
        return "split"

    best = None
    for end_x, end_y in places:
        if not (x0 <= end_x <= x1 and y0 <= end_y <= y1) or (end_x != x and end_y != y):
            continue
        distance = abs(end_x - x) + abs(end_y - y)
        if best is None or distance < best[0]:
            best = (distance, end_x, end_y)
    if best is None:
        return None
    statements.append(f"{layer} ( {best[1]} {best[2]} ) ( {x} {y} )")
    return "joined"


def read_plan(path):
    shapes = {}
    drops = defaultdict(dict)
    patches = defaultdict(list)
    routes = defaultdict(list)
    landings = defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "net" and len(words) == 3:
            shapes[words[1]] = int(words[2])
        elif words[0] == "drop" and len(words) == 5:
            drops[words[1]][int(words[2])] = (words[3], words[4])
        elif words[0] == "patch" and len(words) == 7:
            patches[words[1]].append((words[2], *map(int, words[3:])))
        elif words[0] == "route" and len(words) == 3:
            routes[words[1]].append(words[2])
        elif words[0] == "landing" and len(words) == 11:
            landings[words[2]].append((int(words[3]), int(words[4]), words[5], words[6], *map(int, words[7:])))
        else:
            raise SystemExit(f"eco_splice: {path}:{number}: cannot read '{line}'")
    if not shapes:
        raise SystemExit(f"eco_splice: {path} names no net")
    return shapes, drops, patches, routes, landings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="patched DEF, the start of the routes")
    parser.add_argument("--routed", type=Path, required=True, help="DEF of the scratch session after routing")
    parser.add_argument("--plan", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    shapes, drops, patches, routes, landings = read_plan(args.plan)
    text = args.def_file.read_text()
    routed_text = args.routed.read_text()
    nets_match = section(text, "NETS", args.def_file)
    nets = entries(nets_match.group(2))
    routed_nets = entries(section(routed_text, "NETS", args.routed).group(2))

    replaced = {}
    joints = defaultdict(int)
    statements_out = 0
    statements_in = 0
    for name, count in shapes.items():
        if name not in nets:
            raise SystemExit(f"eco_splice: no net {name} in {args.def_file}")
        header, statements = split_entry(nets[name])
        if len(statements) != count:
            raise SystemExit(f"eco_splice: {name} has {len(statements)} statements in {args.def_file}, "
                             f"the scratch session read {count}")

        # every statement taken out must be the shape that the scratch session took out
        kept = []
        for index, statement in enumerate(statements):
            if index not in drops[name]:
                kept.append(statement)
                continue
            kind, layer = drops[name][index]
            words = statement.replace("(", " ").replace(")", " ").split()
            if kind in ("segment", "patch"):
                matches = words[0] == layer and (kind == "patch") == ("RECT" in words)
            else:
                matches = kind in words
            if not matches:
                raise SystemExit(f"eco_splice: statement {index} of {name} is '{statement}', "
                                 f"the plan takes out a {kind} on {layer}")
            statements_out += 1

        for layer, x0, y0, x1, y1 in patches[name]:
            kept.append(f"{layer} ( {x0} {y0} ) RECT ( 0 0 {x1 - x0} {y1 - y0} )")
            statements_in += 1
        for route in routes[name]:
            if route not in routed_nets:
                raise SystemExit(f"eco_splice: no route {route} in {args.routed}")
            route_statements = split_entry(routed_nets[route])[1]
            if not route_statements:
                raise SystemExit(f"eco_splice: route {route} of {name} has no wiring in {args.routed}")
            for landing in landings[route]:
                how = joint(route_statements, landing)
                if how is None:
                    raise SystemExit(f"eco_splice: route {route} of {name} reaches the held via at "
                                     f"{landing[0]} {landing[1]} in no way that can be made a joint")
                joints[how] += 1
            kept.extend(route_statements)
            statements_in += len(route_statements)

        lines = list(header)
        for index, statement in enumerate(kept):
            lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {statement}")
        lines[-1] += " ;"
        replaced[name] = lines

    # vias that the routes brought along
    vias_match = section(text, "VIAS", args.def_file)
    known = set(re.findall(r"^\s*-\s+(\S+)", vias_match.group(2), re.M))
    routed_vias = re.search(r"^VIAS\s+\d+\s*;\n(.*?)^END VIAS", routed_text, re.M | re.S)
    added = []
    if routed_vias:
        for definition in re.findall(r"^\s*-\s+\S+.*?;\s*$", routed_vias.group(1), re.M | re.S):
            via = definition.split()[1]
            used = any(re.search(rf"\s{re.escape(via)}(\s|$)", "\n".join(replaced[name])) for name in replaced)
            if via not in known and used:
                added.append(definition.strip("\n"))

    body = []
    skip = None
    for line in nets_match.group(2).splitlines():
        if skip is not None:
            if line.rstrip().endswith(";"):
                skip = None
            continue
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match and match.group(1) in replaced:
            body.extend(replaced[match.group(1)])
            if not line.rstrip().endswith(";"):
                skip = match.group(1)
            continue
        body.append(line)

    result = text[:nets_match.start(2)] + "\n".join(body) + "\n" + text[nets_match.end(2):]
    if added:
        vias_match = section(result, "VIAS", args.def_file)
        count = int(vias_match.group(1)) + len(added)
        result = (result[:vias_match.start()] + f"VIAS {count} ;\n" + vias_match.group(2)
                  + "\n".join(added) + "\n" + result[vias_match.end(2):])
    args.out.write_text(result)
    print(f"eco_splice: {len(replaced)} nets, {statements_out} statements taken out, {statements_in} put in, "
          f"{len(added)} vias added, written to {args.out}")
    print(f"eco_splice: joints at held vias: {joints['centred']} on the centre, {joints['cut back']} ends cut back, "
          f"{joints['split']} wires split, {joints['joined']} wires added")
    return 0


if __name__ == "__main__":
    sys.exit(main())

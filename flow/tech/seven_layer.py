#!/usr/bin/env python3
"""Seven-layer ASAP7 technology LEF and KLayout set-up, from the installed kit."""

import argparse
import os
import re
import sys
from pathlib import Path

REMOVED = ("M8", "M9", "V7", "V8", "V9")
REMOVED_WORD = re.compile(r"\b(" + "|".join(REMOVED) + r")\b")


def kit_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(flow_home) / "platforms" / "asap7"


def blocks(lines):
    """Split LEF lines into top-level statements and LAYER, VIA and VIARULE blocks."""
    head = re.compile(r"^\s*(LAYER|VIA|VIARULE|PROPERTYDEFINITIONS)\b\s*([^\s;]*)[^;]*$")
    index = 0
    while index < len(lines):
        match = head.match(lines[index])
        if not match:
            yield None, None, lines[index:index + 1]
            index += 1
            continue
        kind, name = match.groups()
        name = name or kind
        end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$")
        last = index + 1
        while last < len(lines) and not end.match(lines[last]):
            last += 1
        if last == len(lines):
            raise SystemExit(f"seven_layer: {kind} {name} has no END")
        yield kind, name, lines[index:last + 1]
        index = last + 1


def properties(body):
    """Split the body of a LAYER block into statements, keeping quoted PROPERTY text whole."""
    statement = []
    quoted = False
    for line in body:
        statement.append(line)
        quoted ^= line.count('"') % 2 == 1
        if not quoted and (line.rstrip().endswith(";") or not line.strip() or line.lstrip().startswith("#")):
            yield statement
            statement = []
    if statement:
        yield statement


def reduce_lef(text):
    lines = text.splitlines(keepends=True)
    kept, dropped = [], []
    for kind, name, block in blocks(lines):
        if kind in (None, "PROPERTYDEFINITIONS"):
            kept += block
            continue
        if kind == "LAYER" and name in REMOVED:
            dropped.append(f"LAYER {name}")
            continue
        if kind in ("VIA", "VIARULE"):
            used = {word for line in block[1:-1] for word in re.findall(r"^\s*LAYER\s+(\S+)", line)}
            if used & set(REMOVED):
                dropped.append(f"{kind} {name}")
                continue
            kept += block
            continue
        body = []
        for statement in properties(block[1:-1]):
            joined = "".join(statement)
            if joined.lstrip().startswith("PROPERTY") and REMOVED_WORD.search(joined):
                dropped.append(f"PROPERTY in LAYER {name}")
                continue
            body += statement
        kept += [block[0]] + body + [block[-1]]
    return "".join(kept), dropped


def leftovers(text):
    return [f"{number}: {line.strip()}" for number, line in enumerate(text.splitlines(), 1) if REMOVED_WORD.search(line)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech-lef", type=Path, default=kit_dir() / "lef" / "asap7_tech_1x_201209.lef")
    parser.add_argument("--out", type=Path, default=Path("build/platform/asap7_7m"))
    args = parser.parse_args()

    kit = kit_dir()
    args.out.mkdir(parents=True, exist_ok=True)
    tech_lef = args.out / "tech.lef"
    reduced, dropped = reduce_lef(args.tech_lef.read_text())

    # Every other line is copied as it stands, so the kit's decks still apply. Comments are
    # searched too, and a name that is left anywhere fails the run.
    failures = [f"removed layer still named, tech.lef line {line}" for line in leftovers(reduced)]
    outputs = {tech_lef: reduced}

    # klayout reads the technology lef named in its .lyt when it streams a def
    lyt = (kit / "KLayout" / "asap7.lyt").read_text()
    lyt, count = re.subn(r"<lef-files>[^<]*</lef-files>", f"<lef-files>{tech_lef.resolve()}</lef-files>", lyt)
    lyt = re.sub(r"<base-path>[^<]*</base-path>", f"<base-path>{args.out.resolve()}</base-path>", lyt)
    if count != 1:
        failures.append(f"asap7.lyt has {count} lef-files entries, where one was expected")
    outputs[args.out / "asap7.lyt"] = lyt
    outputs[args.out / "asap7.lyp"] = (kit / "KLayout" / "asap7.lyp").read_text()

    if failures:
        for failure in failures:
            print(f"seven_layer: {failure}", file=sys.stderr)
        for path in outputs:
            path.unlink(missing_ok=True)
        return 1

    for path, text in outputs.items():
        path.write_text(text)
    print(f"seven_layer: {tech_lef} written without {', '.join(dropped)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Differences between two timing views of the block (Liberty files that write_timing_model wrote).

Every table of every timing group is keyed by pin, related pin, timing type and table name, and the
two files are compared value by value. The report gives the number of tables that changed and the
largest change of each kind of group."""

import argparse
import re
import sys
from pathlib import Path


def parse(text, path):
    """Liberty groups as (name, argument, attributes, children); values() and index_N() as attributes."""
    token = re.compile(r'\s*(?:(\w+)\s*\(([^()]*)\)\s*(\{|;)|(\w+)\s*:\s*([^;]*);|(\}))', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    text = re.sub(r"\\\n", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    while position < len(text):
        if not text[position:].strip():
            break
        match = token.match(text, position)
        if not match:
            raise SystemExit(f"view_change: cannot read {path} at '{text[position:position + 60].strip()}'")
        position = match.end()
        if match.group(6):
            stack.pop()
            if not stack:
                raise SystemExit(f"view_change: unbalanced braces in {path}")
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
        elif match.group(3) == "{":
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        else:
            stack[-1][2][match.group(1)] = match.group(2)
    if len(stack) != 1:
        raise SystemExit(f"view_change: unbalanced braces in {path}")
    return root


def tables(path):
    """{(pin, related_pin, timing_type, table): [values]} of one view."""
    found = {}

    def walk(group, pin):
        name, argument, attributes, children = group
        if name == "pin":
            pin = argument
        if name == "timing":
            # the clock tree's own arcs (min_clock_tree_path, max_clock_tree_path) name no related pin
            related = attributes.get("related_pin", "-")
            kind = attributes.get("timing_type", "combinational")
            for table in children:
                if "values" not in table[2]:
                    raise SystemExit(f"view_change: table {table[0]} of pin {pin} in {path} has no values")
                numbers = [float(number) for number in
                           re.findall(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?", table[2]["values"])]
                found[(pin, related, kind, table[0])] = numbers
            return
        for child in children:
            walk(child, pin)

    walk(parse(path.read_text(), path), None)
    if not found:
        raise SystemExit(f"view_change: no timing table in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    args = parser.parse_args()
    before = tables(args.before)
    after = tables(args.after)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))[:5]
        print(f"view_change: the views differ in their tables, first {missing}")
        return 1
    changed = 0
    largest = {}
    for key, old in before.items():
        new = after[key]
        if len(old) != len(new):
            print(f"view_change: table {key} has {len(old)} values before and {len(new)} after")
            return 1
        difference = max(abs(a - b) for a, b in zip(old, new))
        if difference > 0:
            changed += 1
        kind = key[2]
        if difference > largest.get(kind, (0.0, None))[0]:
            largest[kind] = (difference, key)
    print(f"{args.after.name}: {changed} of {len(before)} tables changed")
    for kind, (difference, key) in sorted(largest.items()):
        print(f"  {kind:20} largest change {difference:7.2f} ps at {key[0]} from {key[1]} ({key[3]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

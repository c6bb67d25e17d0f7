#!/usr/bin/env python3
"""Setup endpoints of a path table (flow/path_table.tcl) by class: worst slack and endpoint counts.

A class is taken from the first rule that matches the path's start and end. Every line of the
table must parse, and the table must hold its header, or the script fails.
"""
import argparse
import re
import sys

MACRO_IN = r"/(addr_in|wd_in|w_mask_in|we_in|ce_in)(\[\d+\])?$"
# (class, start pattern, end pattern), first match wins
RULES = [
    ("template read into the rule comparators", r"template_sram_\d+\.u_macro/rd_out", r"^u_classifier\."),
    ("SRAM read", r"\.u_macro/rd_out", r""),
    ("descriptor fields into the rule comparators", r"^u_classifier\.", r"^u_classifier\.rule_match"),
    ("SRAM write", r"", MACRO_IN),
    ("descriptor inputs", r"^desc_", r""),
    ("descriptor inputs", r"", r"^desc_ready$"),
    ("verdict ports", r"^verdict_ready$", r""),
    ("verdict ports", r"", r"^verdict_(valid|data)"),
    ("meter bank select and gather", r"", r"^u_buckets\.u_gather_(east|west)\.((bank|bus|write)_select|read_data)"),
    ("meter: scale (cycle 2)", r"", r"^u_buckets\.u_meter\.(scaled|mantissa)_"),
    ("meter: multiply and refill (cycle 3)", r"", r"^u_buckets\.u_meter\.(refill|older|clamp_bypass|precolor)"),
    ("meter loop (cycles 4 and 5)", r"", r"^u_buckets\.u_meter\.(clamped|state|color)"),
    ("counter banks", r"", r"^u_buckets\.u_counters\."),
    ("counter banks", r"^u_buckets\.u_counters\.", r""),
    ("scan and test ports", r"^scan_|^test_mode$", r""),
    ("scan and test ports", r"", r"^scan_out"),
    ("other", r"", r""),
]


def classify(start, end):
    for name, start_rule, end_rule in RULES:
        if re.search(start_rule, start) and re.search(end_rule, end):
            return name
    raise ValueError("no class")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--near", type=float, default=50.0, help="slack in ps under which an endpoint counts as near")
    parser.add_argument("--examples", type=int, default=1, help="worst paths shown for each class")
    args = parser.parse_args()

    lines = open(args.table).read().splitlines()
    if not lines or lines[0].split("\t") != ["slack_ps", "start", "end", "depth"]:
        sys.exit(f"path_classes: {args.table} has no header")
    classes = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"path_classes: {args.table}:{number} does not parse: {line!r}")
        try:
            slack, depth = float(fields[0]), int(fields[3])
        except ValueError:
            sys.exit(f"path_classes: {args.table}:{number} does not parse: {line!r}")
        start, end = fields[1], fields[2]
        classes.setdefault(classify(start, end), []).append((slack, start, end, depth))

    order = [name for name, _, _ in RULES]
    print(f"{sum(len(paths) for paths in classes.values())} endpoints in {args.table}")
    print(f"{'class':45s} {'worst ps':>9s} {'failing':>8s} {'under ' + format(args.near, 'g') + ' ps':>10s}")
    for name in sorted(classes, key=lambda n: min(p[0] for p in classes[n])):
        paths = sorted(classes[name])
        failing = sum(1 for p in paths if p[0] < 0)
        near = sum(1 for p in paths if p[0] < args.near)
        print(f"{name:45s} {paths[0][0]:9.1f} {failing:8d} {near:10d}")
    for name in sorted(classes, key=lambda n: min(p[0] for p in classes[n])):
        for slack, start, end, depth in sorted(classes[name])[:args.examples]:
            print(f"  {name}: {slack:.1f} ps, {depth} stages, {start} -> {end}")
    missing = [n for n in dict.fromkeys(order) if n not in classes]
    if missing:
        print("no endpoint under the table's bound: " + ", ".join(missing))


if __name__ == "__main__":
    main()

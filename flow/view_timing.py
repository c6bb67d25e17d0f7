"""Port timing of the hand-off Liberty views against flat timing of the routed netlist, corner by corner."""

import argparse
import concurrent.futures
import os
import re
import subprocess
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]

# the largest difference of slack between a view and flat timing, as a share of the clock period
TOLERANCE = 0.01


def wrapper(netlist):
    """A top with the block's ports and one instance of its timing view."""
    text = netlist.read_text()
    start = text.index("module tcb ")
    body = text[start:text.index("endmodule", start)]
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", body, re.M)
    if not declarations:
        raise SystemExit(f"view_timing: no ports in {netlist}")
    names = [name for kind, width, name in declarations]
    lines = [f"module tcb_view ({', '.join(names)});"]
    lines += [f"  {kind} {width}{name};" for kind, width, name in declarations]
    lines.append(f"  tcb u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def view_constraints(sdc):
    """The block's constraints on the wrapper: port delays against virtual clocks, without the SRAMs' derate."""
    clocks = {}
    uncertainty = []
    kept = []
    for line in sdc.read_text().splitlines():
        if "fakeram" in line:
            continue
        found = re.match(r"create_clock -name (\w+) -period ([0-9.]+)", line)
        if found:
            clocks[found.group(1)] = found.group(2)
        found = re.match(r"(set_clock_uncertainty -(?:setup|hold) [0-9.]+) (\w+)$", line)
        if found:
            uncertainty.append((found.group(1), found.group(2)))
        if "-reference_pin" in line:
            line = re.sub(r"-clock \[get_clocks \{(\w+)\}\]", r"-clock [get_clocks {\1_ref}]", line)
            line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
        kept.append(line.replace("current_design tcb", "current_design tcb_view"))
    if not clocks:
        raise SystemExit(f"view_timing: no clock in {sdc}")
    virtual = [f"create_clock -name {name}_ref -period {period}" for name, period in clocks.items()]
    virtual += [f"{setting} {name}_ref" for setting, name in uncertainty]
    return "\n".join(virtual + kept) + "\n"


def session(args, corner, kind, extra):
    """One timer session; its result lines, or an error naming its log."""
    name = corner.lower()
    out = args.work / f"{name}_{kind}.txt"
    log = args.work / f"{name}_{kind}.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, VIEW_SESSION=kind, VIEW_CORNER=corner, VIEW_OUT=str(out),
                       HANDOFF_DIR=str(args.handoff), PLATFORM_DIR=str(args.platform), **extra)
    with log.open("w") as handle:
        done = subprocess.run([args.sta, "-no_init", "-exit", str(Path(__file__).with_name("view_timing.tcl"))],
                              env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    if done.returncode != 0 or not out.exists():
        raise SystemExit(f"view_timing: the {kind} session at {corner} failed, see {log}")
    return [line.split() for line in out.read_text().splitlines()]


def paths(lines, label):
    """{(direction, pattern, check): (slack, clock, period, register)} of one measurement."""
    found = {}
    for fields in lines:
        if fields[0] == "missing":
            raise SystemExit(f"view_timing: no {fields[4]} path {fields[2]} {fields[3]} in the {fields[1]} session")
        if fields[0] == "path" and fields[1] == label:
            direction, pattern, check, slack = fields[2], fields[3], fields[4], float(fields[5])
            found[(direction, pattern, check)] = (slack, fields[8], float(fields[9]), fields[10])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="read another view at a corner, to see the check fail")
    args = parser.parse_args()
    args.handoff = args.handoff.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    args.work = args.work.resolve()

    views = {corner: args.handoff / f"tcb_{corner.lower()}.lib" for corner in CORNERS}
    for setting in args.lib:
        corner, file = setting.split("=", 1)
        views[corner.upper()] = Path(file).resolve()
    needed = [args.handoff / "tcb.v", args.handoff / "tcb_func.sdc", *views.values()]
    needed += [args.handoff / f"tcb_{corner.lower()}.spef" for corner in CORNERS]
    for file in needed:
        if not file.exists():
            raise SystemExit(f"view_timing: no {file}")

    top = args.work / "tcb_view.v"
    top.write_text(wrapper(args.handoff / "tcb.v"))
    sdc = args.work / "tcb_view.sdc"
    sdc.write_text(view_constraints(args.handoff / "tcb_func.sdc"))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        flat = dict(zip(CORNERS, pool.map(lambda corner: session(args, corner, "flat", {}), CORNERS)))
        latencies = {}
        for corner in CORNERS:
            references = [fields for fields in flat[corner] if fields[0] == "reference"]
            if not references:
                raise SystemExit(f"view_timing: no reference register in the flat session at {corner}")
            latencies[corner] = references
        jobs = {corner: {"VIEW_LIB": str(views[corner]), "VIEW_WRAPPER": str(top), "VIEW_SDC": str(sdc),
                         "VIEW_LATENCY": " ".join(f"{fields[1]}_ref {fields[2]} {fields[3]}"
                                                  for fields in latencies[corner])}
                for corner in CORNERS}
        view = dict(zip(CORNERS, pool.map(lambda corner: session(args, corner, "view", jobs[corner]), CORNERS)))

    failures = []
    largest = (0.0, "")
    print("Port paths of the Liberty views against flat timing of the routed netlist with its SPEF, in ps.")
    print("Each corner is timed in sessions of its own. The view carries the constraints' 5% derate, as the chip")
    print("level sets it; the last column shows the view without it. A pattern gives its worst bit.")
    for corner in CORNERS:
        block = paths(flat[corner], "flat")
        model = paths(view[corner], "view")
        underated = paths(view[corner], "underate")
        print(f"\n{corner} ({views[corner].name}), port delays from the reference registers' clock arrival:")
        for fields in latencies[corner]:
            print(f"  {fields[1]}: early {float(fields[2]):.2f}, late {float(fields[3]):.2f} at {fields[4]}")
        print()
        print(f"{'port':18} {'check':6} {'register':44} {'flat':>8} {'view':>8} {'diff':>7} {'% period':>8} "
              f"{'no derate':>9}")
        if not block:
            failures.append(f"{corner}: no port path in the flat session")
        for key, (slack, clock, period, register) in block.items():
            check = "setup" if key[2] == "max" else "hold"
            if key not in model or key not in underated:
                failures.append(f"{corner} {key[1]} {check}: not timed in the view")
                continue
            difference = model[key][0] - slack
            share = abs(difference) / period
            if share > largest[0]:
                largest = (share, f"{difference:+.2f} ps, {corner} {key[1]} {check}")
            if share > TOLERANCE:
                failures.append(f"{corner} {key[1]} {check}: view {model[key][0]:.2f} against flat {slack:.2f}")
            print(f"{key[1]:18} {check:6} {register:44} {slack:8.2f} {model[key][0]:8.2f} {difference:+7.2f} "
                  f"{100 * share:8.2f} {underated[key][0]:9.2f}")

    print()
    print(f"largest difference {100 * largest[0]:.2f}% of the period: {largest[1]}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"view_timing: {'FAIL' if failures else 'PASS'}, tolerance {100 * TOLERANCE:.0f}% of the clock period")
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())

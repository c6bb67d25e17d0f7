#!/usr/bin/env python3
"""Prove a gate netlist of tcb equal to the RTL with eqcheck."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCAN_OUTPUTS = ["scan_out"]


def drop_outputs(text, names):
    """Turn output ports into plain wires, so that the cells driving them stay connected."""
    for name in names:
        header = re.search(r"module\s+tcb\s*\((.*?)\);", text, re.S)
        if not header:
            raise SystemExit("prove: no module tcb in the netlist")
        ports = [port.strip() for port in header.group(1).split(",")]
        if name not in ports:
            raise SystemExit(f"prove: the netlist has no port {name}")
        kept = ",\n    ".join(port for port in ports if port != name)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"\1wire\2" + name + ";", text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"prove: no output declaration for {name}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--stages", type=Path, help="stages folder of the synthesis that wrote the netlist")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--ignore-cells", nargs="*", default=[], help="fill and tap cells of a layout netlist")
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # eqcheck refuses a path through a symbolic link and inputs in its own folder
    work = args.work.resolve()
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)

    # scan outputs come off the reference and the netlist, and the job holds scan_en at 0,
    # so a stitched netlist is compared in functional operation
    command = ["gatesyn", "ref", "--top", "tcb", "-o", str(inputs / "ref.v"),
               "--findings", str(inputs / "ref.findings"), "--threads", str(args.threads)]
    for lib in args.libs:
        command += ["--lib", lib]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    with open(work / "ref.log", "w") as log:
        if subprocess.run(command + args.rtl, stdout=log, stderr=subprocess.STDOUT).returncode:
            print(f"prove: gatesyn ref failed, see {work / 'ref.log'}", file=sys.stderr)
            return 1

    # values that the RTL leaves open would need dont_care in the job, so they stop the proof until someone looks
    findings = (inputs / "ref.findings").read_text().split("\n")
    open_values = [line for line in findings if line.split()[:1] and line.split()[0] in ("x", "undriven", "full_case", "parallel_case", "z")]
    if open_values:
        print("prove: the reference leaves values open:\n  " + "\n  ".join(open_values[:20]), file=sys.stderr)
        return 1

    (inputs / "net.v").write_text(drop_outputs(args.netlist.read_text(), SCAN_OUTPUTS))
    hints = []
    if args.stages:
        if not args.stages.is_dir():
            print(f"prove: no synthesis stages in {args.stages}", file=sys.stderr)
            return 1
        shutil.copytree(args.stages.resolve(), inputs / "stages")
        hints = ["in/stages"]

    template = (HERE / "job.yaml.in").read_text()
    quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
    job = (template.replace("@LIBS@", quoted(args.libs))
                   .replace("@HINTS@", quoted(hints))
                   .replace("@IGNORED@", quoted(args.ignore_cells))
                   .replace("@BUDGET@", str(args.budget))
                   .replace("@THREADS@", str(args.threads)))
    if not args.ignore_cells:
        job = re.sub(r"(?:^#.*\n)*^ignored_cells:.*\n\n?", "", job, flags=re.M)
    (work / "job.yaml").write_text(job)

    with open(work / "eqcheck.log", "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    tail = (work / "eqcheck.log").read_text().strip().split("\n")[-3:]
    print("\n".join(tail))
    if result.returncode:
        print(f"prove: eqcheck exit {result.returncode}, see {work / 'eqcheck.log'}", file=sys.stderr)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())

"""Insertion delay, skew, port registers, SRAM lead and clock slew of a layout, by mode and corner."""

import argparse
import collections
import math
import os
import statistics
import subprocess
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]

# the clock tree's budgets in the specification: insertion at SS, the rest at every corner
MOST_INSERTION_PS = 300.0
MOST_SKEW_PS = 40.0
MOST_PORT_OFFSET_PS = 30.0
LEAST_SRAM_LEAD_PS = 20.0
MOST_PIN_SLEW_PS = 60.0

# An input's hold at FF needs its path to cover the capture register's lag behind the mean arrival,
# the 8 ps uncertainty, a flop's hold time of under 10 ps and the layout's 5 ps margin. A hold
# buffer adds at least 9 ps there. One buffer more is allowed for the placement estimate, on which
# most are inserted, and any further buffer is padding.
PORT_HOLD_PS = 8.0 + 10.0 + 5.0
HOLD_BUFFER_PS = 9.0
ESTIMATE_BUFFERS = 1


def measure(args, mode, corner):
    """Run one timer session and return its lines."""
    out = args.work / f"{mode}_{corner}.txt"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_DEF=str(args.def_file.resolve()),
                       CLOCK_SDC=str((args.constraints / f"tcb_{mode}.sdc").resolve()),
                       CLOCK_SPEF=str((args.work / f"{corner}.spef").resolve()), CLOCK_OUT=str(out.resolve()), CLOCK_WORK=str(args.work.resolve()))
    log = args.work / f"{mode}_{corner}.log"
    with log.open("w") as handle:
        done = subprocess.run([args.openroad, "-no_init", "-exit", str(Path(__file__).with_name("clock_measure.tcl"))],
                              env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    if done.returncode != 0 or not out.exists():
        raise SystemExit(f"clock_report: the {mode} {corner} session failed, see {log}")
    return out.read_text().splitlines()


def check_port_buffers(port_buffers, sinks):
    """Hold buffers on each input's path against what its capture registers' lag explains."""
    failures = []
    worst = None
    total = 0
    for port, (count, registers) in sorted(port_buffers.items()):
        total += count
        lags = []
        for clock, pins in sinks.items():
            mean = statistics.mean(pins.values())
            lags += [pins[f"{register}/CLK"] - mean for register in registers if f"{register}/CLK" in pins]
        if registers and not lags:
            failures.append(f"func FF: no clock arrival at the registers behind {port}")
            continue

        # a path that ends in logic is held to the bound of a register at the mean
        lags = lags or [0.0]
        allowed = math.ceil(max(0.0, max(lags) + PORT_HOLD_PS) / HOLD_BUFFER_PS) + ESTIMATE_BUFFERS
        if worst is None or count - allowed > worst[0] - worst[1]:
            worst = (count, allowed, port, max(lags))
        if count > allowed:
            failures.append(f"func FF {port}: {count} hold buffers, where a lag of {max(lags):.1f} ps explains {allowed}")
    if worst is not None:
        print(f"{'':13} hold buffers on input paths: {total}; closest to its bound {worst[2]} with {worst[0]} "
              f"(lag {worst[3]:.1f} ps explains {worst[1]})")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"), help="folder of tcb_func.sdc and tcb_shift.sdc")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--most-insertion", type=float, default=MOST_INSERTION_PS, help="ps, at the slow corner")
    parser.add_argument("--most-skew", type=float, default=MOST_SKEW_PS, help="ps, at every corner")
    parser.add_argument("--lef", action="append", default=[], type=Path, help="for the hold buffers on port paths")
    args = parser.parse_args()
    if not args.def_file.exists():
        raise SystemExit(f"clock_report: no layout {args.def_file}")
    args.work.mkdir(parents=True, exist_ok=True)

    failures = []
    limited = False
    port_buffers = {}
    if args.lef:
        sys.path.insert(0, str(Path(__file__).resolve().parent))
        from hold_buffers import Netlist, port_paths
        port_buffers = port_paths(Netlist(args.def_file, args.lef))
    print(f"Clock tree of {args.def_file}, latencies midway between early and late, in ps\n")
    print(f"{'mode':6} {'corner':6} {'clock':6} {'sinks':>6} {'mean':>7} {'first':>7} {'last':>7} {'skew':>6} "
          f"{'port regs':>9} {'port off':>8} {'SRAM lead':>13} {'slew':>6}")
    for mode in MODES:
        for corner in CORNERS:
            lines = [line.split() for line in measure(args, mode, corner)]
            sinks = collections.defaultdict(dict)
            srams = collections.defaultdict(dict)
            ports, slews, limits = set(), [], []
            for fields in lines:
                kind = fields[0]
                if kind == "sink":
                    sinks[fields[1]][fields[2]] = float(fields[3])
                elif kind == "sram":
                    srams[fields[1]][fields[2]] = float(fields[3])
                elif kind == "port":
                    ports.add(fields[1])
                elif kind == "slew":
                    slews.append((float(fields[2]), fields[1], fields[3]))
                elif kind == "limit":
                    limits.append(float(fields[1]))
                else:
                    raise SystemExit(f"clock_report: the {mode} {corner} session wrote a line it should not: {' '.join(fields)}")
            if not sinks:
                failures.append(f"{mode} {corner}: no clock reaches a register")
            worst_slew = max(slews, default=(0.0, "none", ""))
            for clock, pins in sorted(sinks.items()):
                mean = statistics.mean(pins.values())
                first, last = min(pins.values()), max(pins.values())
                skew = last - first
                offsets = [abs(pins[pin] - mean) for pin in ports if pin in pins]
                leads = [mean - value for value in srams.get(clock, {}).values()]
                lead_text = f"{min(leads):5.1f} to {max(leads):5.1f}" if leads else "-"
                print(f"{mode:6} {corner:6} {clock:6} {len(pins):6d} {mean:7.1f} {first:7.1f} {last:7.1f} {skew:6.1f} "
                      f"{len(offsets):9d} {max(offsets, default=0.0):8.1f} {lead_text:>13} {worst_slew[0]:6.1f}")
                if corner == "SS" and mean > args.most_insertion:
                    failures.append(f"{mode} {corner} {clock}: insertion delay {mean:.1f} ps, over {args.most_insertion:g} ps")
                if skew >= args.most_skew:
                    failures.append(f"{mode} {corner} {clock}: skew {skew:.1f} ps, not under {args.most_skew:g} ps")
                if max(offsets, default=0.0) > MOST_PORT_OFFSET_PS:
                    failures.append(f"{mode} {corner} {clock}: a port register {max(offsets):.1f} ps from the mean, "
                                    f"over {MOST_PORT_OFFSET_PS:g} ps")
                if leads and min(leads) < LEAST_SRAM_LEAD_PS:
                    failures.append(f"{mode} {corner} {clock}: an SRAM leads by {min(leads):.1f} ps, "
                                    f"under {LEAST_SRAM_LEAD_PS:g} ps")
            if mode == "func" and corner == "FF" and args.lef:
                failures += check_port_buffers(port_buffers, sinks)
            if corner == "TT":
                pins = [(slew, pin) for slew, pin, master in slews
                        if master.startswith(("fakeram", "SDF", "DFF")) and pin.endswith(("/clk", "/CLK"))]
                if pins and max(pins)[0] >= MOST_PIN_SLEW_PS:
                    failures.append(f"{mode} TT: clock pin slew {max(pins)[0]:.1f} ps at {max(pins)[1]}, "
                                    f"not under {MOST_PIN_SLEW_PS:g} ps")
            limited = limited or bool(limits)
            for limit in limits:
                over = [(slew, pin) for slew, pin, _ in slews if slew > limit]
                if over:
                    failures.append(f"{mode} {corner}: {len(over)} clock pins over the constraints' {limit:.0f} ps, "
                                    f"worst {max(over)[1]} at {max(over)[0]:.1f} ps")

            # the slowest edge of each kind of clock pin, for the record
            kinds = collections.defaultdict(lambda: (0.0, ""))
            for slew, pin, master in slews:
                kind = "SRAM" if master.startswith("fakeram") else "gate" if master.startswith("ICG") else \
                    "tree" if master.startswith(("BUF", "INV", "CKINV")) else "register"
                kinds[kind] = max(kinds[kind], (slew, pin))
            detail = ", ".join(f"{kind} {slew:.1f} ({pin})" for kind, (slew, pin) in sorted(kinds.items()))
            print(f"{'':13} slowest clock edges: {detail}")

    if failures:
        print("\nFAIL")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print(f"\nPASS: insertion at most {args.most_insertion:g} ps at SS; skew under {args.most_skew:g} ps, port registers "
          f"within {MOST_PORT_OFFSET_PS:g} ps of the mean and SRAM leads of at least {LEAST_SRAM_LEAD_PS:g} ps at every "
          f"corner in every mode; "
          f"register and SRAM clock pins under {MOST_PIN_SLEW_PS:g} ps at TT; hold buffers on input paths within "
          f"what their registers' lag explains at FF")
    if not limited:
        print("The constraints set no clock-path slew limit, so the slews are recorded only.")
    return 0


if __name__ == "__main__":
    sys.exit(main())

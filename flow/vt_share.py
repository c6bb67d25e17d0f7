"""Share of SLVT cells in a placed or routed DEF, held to the specification's 28 %."""

import argparse
import collections
import re
import sys
from pathlib import Path

# fill, decap and taps carry no logic and are left out of the count, as are the SRAMs
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def components(text):
    """(instance, master) of each component of the DEF."""
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("vt_share: the DEF has no COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(found) != int(section.group(1)):
        raise SystemExit(f"vt_share: the DEF declares {section.group(1)} components and holds {len(found)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = collections.Counter()
    spares = collections.Counter()
    unknown = set()
    for name, master in components(args.def_file.read_text()):
        if PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            unknown.add(master)
            continue
        # spare cells are counted apart from the function's
        (spares if name.startswith("spare_") else counts)[NAMES[flavour.group(1)]] += 1
    if unknown:
        raise SystemExit(f"vt_share: masters of no known flavour: {', '.join(sorted(unknown))}")

    total = sum(counts.values())
    if total == 0:
        raise SystemExit("vt_share: no standard cell in the DEF")
    share = 100.0 * counts["SLVT"] / total
    for name in sorted(counts):
        print(f"{name:5} {counts[name]:7d} {100.0 * counts[name] / total:6.2f} %")
    print(f"cells {total}, SLVT share {share:.2f} % (at most {args.limit:g} %)")
    if spares:
        spare_total = sum(spares.values())
        print(f"spare cells {spare_total}, SLVT share {100.0 * spares['SLVT'] / spare_total:.2f} %; "
              f"with the function's, SLVT share {100.0 * (counts['SLVT'] + spares['SLVT']) / (total + spare_total):.2f} %")
    if share > args.limit:
        print("FAIL: SLVT share over the limit")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# SLVT share of a netlist

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=32.0)
    args = parser.parse_args()

    # Count standard cells by flavour
    path = Path(args.netlist)
    if not path.is_file():
        print(f"slvt: {path} is missing")
        print("slvt: FAIL")
        sys.exit(1)
    print(f"slvt: counting standard cells in {path}")
    counts = Counter()
    physical = Counter()
    for found in INSTANCE.finditer(path.read_text()):
        if PHYSICAL.match(found.group(1)):
            physical[found.group(2)] += 1
        else:
            counts[found.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print("slvt: no ASAP7 standard cells found")
        print("slvt: FAIL")
        sys.exit(1)

    # Report the shares
    # Taps, fillers and decaps carry no logic, so they are left out of the total.
    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for flavour, name in FLAVOURS.items():
        print(f"{name:<8} {counts[flavour]:>8} {100.0 * counts[flavour] / total:>6.1f}%")
    print(f"{'total':<8} {total:>8}")
    print(f"slvt: {sum(physical.values())} taps, fillers and decaps not counted")
    share = 100.0 * counts["SL"] / total
    if share > args.limit:
        print(f"slvt: SLVT share {share:.1f}% is above the {args.limit:g}% limit")
        print("slvt: FAIL")
        sys.exit(1)
    print(f"slvt: SLVT share {share:.1f}% is within the {args.limit:g}% limit")
    print("slvt: PASS")


if __name__ == "__main__":
    main()

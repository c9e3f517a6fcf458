#!/usr/bin/env python3
# ECO pin order and cell changes

import argparse
import fnmatch
import re
import sys

from views import read_def, read_pin_order

FILLER = re.compile(r"^FILLER")


def check_pin_order(args):
    die, base = read_pin_order(args.base)
    eco_die, eco = read_pin_order(args.eco)
    failures = []
    if eco_die != die:
        failures.append("the die differs")
    if set(base) != set(eco):
        failures.append(f"the port lists differ by {len(set(base) ^ set(eco))} names")

    # Every other pin stays as it was
    moving = [name for name in base if fnmatch.fnmatchcase(name, args.port)]
    kept = [name for name in base if name not in moving and name in eco]
    changed = [name for name in kept if base[name][2:] != eco[name][2:] or base[name][0] != eco[name][0]]
    if changed:
        failures.append(f"{len(changed)} pins outside {args.port} moved, such as {changed[0]}")
    print(f"eco check: {len(kept) - len(changed)} of {len(kept)} other pins unchanged")

    # The moved pins keep their clockwise sequence on the new edge
    old_edges = {base[name][0] for name in moving}
    new_edges = {eco[name][0] for name in moving if name in eco}
    print(f"eco check: {len(moving)} pins of {args.port} on {sorted(old_edges)} before, {sorted(new_edges)} after")
    if new_edges != {args.edge}:
        failures.append(f"{args.port} is not on the {args.edge} edge alone")
    low, high = args.span
    outside = [name for name in moving if name in eco and not low <= eco[name][3] <= high]
    if outside:
        failures.append(f"{len(outside)} pins of {args.port} lie outside {low} to {high} um, such as {outside[0]}")
    before = moving
    after = [name for name in eco if fnmatch.fnmatchcase(name, args.port)]
    if before != after:
        first = next(index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1])
        failures.append(f"the sequence differs from position {first} ({before[first]} before, {after[first]} after)")
    else:
        print(f"eco check: {len(after)} pins in the same clockwise sequence")
    return failures


def check_changes(args):
    _, _, base, _ = read_def(args.base)
    _, _, eco, _ = read_def(args.eco)
    base = {name: cell for name, cell in base.items() if not FILLER.match(cell[0])}
    eco = {name: cell for name, cell in eco.items() if not FILLER.match(cell[0])}
    added = len(set(eco) - set(base))
    removed = len(set(base) - set(eco))
    resized = sum(1 for name in set(base) & set(eco) if base[name][0] != eco[name][0])
    moved = sum(1 for name in set(base) & set(eco)
                if base[name][0] == eco[name][0] and base[name][1:] != eco[name][1:])
    total = added + removed + resized + moved
    share = 100.0 * total / len(base)
    print(f"eco check: {len(base)} cells in the base, fill aside")
    print(f"eco check: {added} added, {removed} removed, {resized} resized, {moved} moved")
    print(f"eco check: {total} changed, {share:.2f}% of the base (limit {args.limit}%)")
    if args.write:
        with open(args.write, "w") as handle:
            handle.write("# Instances changed by the ECO, each counted once, fill cells aside\n")
            handle.write(f"# written by scripts/eco_check.py from {args.base} and {args.eco}\n")
            handle.write(f"base {len(base)}\nadded {added}\nremoved {removed}\nresized {resized}\n")
            handle.write(f"moved {moved}\nchanged {total}\nshare_pct {share:.2f}\n")
        print(f"eco check: counts written to {args.write}")
    return [f"{share:.2f}% of the cells changed, over {args.limit}%"] if share > args.limit else []


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO's pin order view or routed DEF with its base's")
    parser.add_argument("check", choices=["pin-order", "changes"])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--port", default="dev1_*")
    parser.add_argument("--edge", default="north")
    parser.add_argument("--span", type=float, nargs=2, default=[0.0, 97.308], metavar=("LOW", "HIGH"))
    parser.add_argument("--limit", type=float, default=4.0)
    parser.add_argument("--write", help="file for the change counts")
    args = parser.parse_args()

    print(f"eco check: {args.check}, base {args.base}, ECO {args.eco}")
    failures = check_pin_order(args) if args.check == "pin-order" else check_changes(args)
    for failure in failures:
        print(f"eco check: {failure}")
    print(f"eco check {args.check}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

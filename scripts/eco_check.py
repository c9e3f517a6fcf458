#!/usr/bin/env python3
# ECO pin order and cell changes

import argparse
import fnmatch
import re
import sys

FILLER = re.compile(r"^FILLER")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    cells = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            cells[name.replace("\\", "")] = (master, int(x), int(y), orient)

    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if name and layer and place:
            x = int(place.group(1)) + (int(layer.group(2)) + int(layer.group(4))) // 2
            y = int(place.group(2)) + (int(layer.group(3)) + int(layer.group(5))) // 2
            reach = max(abs(int(layer.group(index))) for index in range(2, 6))
            pins[name.group(1).replace("\\", "")] = (layer.group(1), x, y, reach)
    return units, die, cells, pins


# A pin belongs to an edge that its shape touches
def edge_of(die, x, y, reach):
    if x - reach <= die[0]:
        return "west"
    if x + reach >= die[2]:
        return "east"
    if y - reach <= die[1]:
        return "south"
    if y + reach >= die[3]:
        return "north"
    return "inside"


# Order the pins clockwise round the die, starting at the south-west corner
EDGE_RANK = {"west": 0, "north": 1, "east": 2, "south": 3, "inside": 4}


def clockwise(die, pins):
    def key(item):
        name, (layer, x, y, reach) = item
        edge = edge_of(die, x, y, reach)
        along = {"west": y, "north": x, "east": -y, "south": -x, "inside": 0}[edge]
        return (EDGE_RANK[edge], along, name)
    return sorted(pins.items(), key=key)


def write_order(path, units, die, pins):
    with open(path, "w") as handle:
        handle.write("# pin order, clockwise from the south-west corner (written by scripts/eco_check.py)\n")
        handle.write("# edge index name layer x_um y_um\n")
        counts = {}
        for name, (layer, x, y, reach) in clockwise(die, pins):
            edge = edge_of(die, x, y, reach)
            counts[edge] = counts.get(edge, 0) + 1
            handle.write(f"{edge} {counts[edge]} {name} {layer} {x / units:.3f} {y / units:.3f}\n")
    print(f"eco check: pin order of {len(pins)} pins written to {path}")


def check_pin_order(args):
    units, die, _, base = read_def(args.base)
    _, eco_die, _, eco = read_def(args.eco)
    failures = []
    if eco_die != die:
        failures.append("the die differs")
    if set(base) != set(eco):
        failures.append(f"the port lists differ by {len(set(base) ^ set(eco))} names")

    # Every other pin stays as it was
    moving = sorted(name for name in base if fnmatch.fnmatchcase(name, args.port))
    kept = [name for name in base if name not in moving and name in eco]
    changed = [name for name in kept if base[name] != eco[name]]
    if changed:
        failures.append(f"{len(changed)} pins outside {args.port} moved, such as {changed[0]}")
    print(f"eco check: {len(kept) - len(changed)} of {len(kept)} other pins unchanged")

    # The moved pins keep their clockwise sequence on the new edge
    old_edges = {edge_of(die, *base[name][1:]) for name in moving}
    new_edges = {edge_of(die, *eco[name][1:]) for name in moving if name in eco}
    print(f"eco check: {len(moving)} pins of {args.port} on {sorted(old_edges)} before, {sorted(new_edges)} after")
    if new_edges != {args.edge}:
        failures.append(f"{args.port} is not on the {args.edge} edge alone")
    low, high = args.span
    outside = [name for name in moving if name in eco and not low <= eco[name][1] / units <= high]
    if outside:
        failures.append(f"{len(outside)} pins of {args.port} lie outside {low} to {high} um, such as {outside[0]}")
    before = [name for name, _ in clockwise(die, {name: base[name] for name in moving})]
    after = [name for name, _ in clockwise(die, {name: eco[name] for name in moving if name in eco})]
    if before != after:
        first = next(index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1])
        failures.append(f"the sequence differs from position {first} ({before[first]} before, {after[first]} after)")
    else:
        print(f"eco check: {len(after)} pins in the same clockwise sequence")

    if args.write_base:
        write_order(args.write_base, units, die, base)
    if args.write_eco:
        write_order(args.write_eco, units, die, eco)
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
    return [f"{share:.2f}% of the cells changed, over {args.limit}%"] if share > args.limit else []


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO's routed DEF with its base")
    parser.add_argument("check", choices=["pin-order", "changes"])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--port", default="dev1_*")
    parser.add_argument("--edge", default="north")
    parser.add_argument("--span", type=float, nargs=2, default=[0.0, 97.308], metavar=("LOW", "HIGH"))
    parser.add_argument("--limit", type=float, default=4.0)
    parser.add_argument("--write-base")
    parser.add_argument("--write-eco")
    args = parser.parse_args()

    print(f"eco check: {args.check}, base {args.base}, ECO {args.eco}")
    failures = check_pin_order(args) if args.check == "pin-order" else check_changes(args)
    for failure in failures:
        print(f"eco check: {failure}")
    print(f"eco check {args.check}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

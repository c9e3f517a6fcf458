#!/usr/bin/env python3
"""Change list of a metal-only ECO, from the routed DEFs before and after it."""
import argparse
import collections
import re
import sys


def statements(text, section):
    """Yield the statements of one DEF section, each as a list of tokens."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return
    for statement in match.group(1).split(";"):
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            yield tokens


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    cells = {}
    for tokens in statements(text, "COMPONENTS"):
        place = tokens[tokens.index("+") + 1:] if "+" in tokens else []
        cells[tokens[1]] = (tokens[2], " ".join(place))
    vias = {}
    for tokens in statements(text, "VIAS"):
        if "LAYERS" in tokens:
            start = tokens.index("LAYERS") + 1
            vias[tokens[1]] = tokens[start:start + 3]
        else:
            vias[tokens[1]] = sorted({tokens[i + 1] for i, token in enumerate(tokens) if token in ("RECT", "POLYGON")})
    nets = {}
    for tokens in statements(text, "NETS"):
        nets[tokens[1]] = net_record(tokens)
    special = {}
    for tokens in statements(text, "SPECIALNETS"):
        special[tokens[1]] = " ".join(tokens[2:])
    return units, cells, vias, nets, special


def net_record(tokens):
    """Split a net into its connections and its routing shapes."""
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        connections.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    shapes = []
    layer = None
    last = None
    routing = False
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            routing = True
            layer = tokens[index + 1]
            last = None
            index += 2
            if index < len(tokens) and tokens[index] not in ("(", "+") and re.fullmatch(r"\d+", tokens[index]):
                index += 1
            continue
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER"):
            routing = False
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            if last is not None and point != last:
                shapes.append(("wire", layer, tuple(sorted((last, point)))))
            last = point
            index = end + 1
            continue
        if token == "RECT":
            end = tokens.index(")", index)
            shapes.append(("rect", layer, last, tuple(tokens[index + 2:end])))
            index = end + 1
            continue
        if token == "VIRTUAL":
            index += 1
            continue
        if re.fullmatch(r"[A-Za-z_][\w\[\]]*", token) and last is not None:
            shapes.append(("via", token, last))
            index += 1
            continue
        index += 1
    return {"connections": sorted(connections), "shapes": collections.Counter(shapes)}


def lef_vias(path):
    """Layers of each via that the technology LEF defines."""
    vias = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = []
            elif name and words[:1] == ["LAYER"]:
                vias[name].append(words[1])
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return vias


def shape_layers(shape, vias):
    if shape[0] == "via":
        if shape[1] not in vias:
            raise SystemExit(f"metal changes: via {shape[1]} is defined in neither the DEF nor the LEF")
        return set(vias[shape[1]])
    return {shape[1]}


def wire_length(record, units):
    lengths = collections.Counter()
    for shape, count in record["shapes"].items():
        if shape[0] == "wire":
            (x1, y1), (x2, y2) = shape[2]
            lengths[shape[1]] += count * (abs(x2 - x1) + abs(y2 - y1)) / units
    return lengths


def same_spares(paths):
    lists = []
    for path in paths:
        with open(path) as handle:
            lists.append([line.split()[:3] for line in handle if line.strip() and not line.startswith("#")])
    if lists[0] != lists[1]:
        print("metal changes: FAIL, the two layouts use different spares")
        for first, second in zip(*lists):
            print(f"  {' '.join(first)}  /  {' '.join(second)}")
        return 1
    print(f"metal changes: PASS, both layouts use the same {len(lists[0])} spares by name: "
          + ", ".join(f"{role} {name}" for role, name, _ in lists[0]))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", help="folder of the routed layout before the change")
    parser.add_argument("--after", help="folder of the routed layout after the change")
    parser.add_argument("--spares", help="spares used, as the ECO stage wrote them")
    parser.add_argument("--tech-lef", help="technology LEF with the fixed vias")
    parser.add_argument("--output", help="change list to write")
    parser.add_argument("--same-spares", nargs=2, metavar="SPARES", help="compare the spares of two layouts")
    args = parser.parse_args()
    if args.same_spares:
        return same_spares(args.same_spares)

    print(f"metal changes: reading {args.before}/final.def and {args.after}/final.def")
    units, cells_before, vias_before, nets_before, special_before = read_def(f"{args.before}/final.def")
    _, cells_after, vias_after, nets_after, special_after = read_def(f"{args.after}/final.def")
    vias = lef_vias(args.tech_lef)
    vias.update(vias_before)
    vias.update(vias_after)

    problems = []
    moved = [name for name in cells_before if name in cells_after and cells_before[name] != cells_after[name]]
    added_cells = sorted(set(cells_after) - set(cells_before))
    removed_cells = sorted(set(cells_before) - set(cells_after))
    if moved or added_cells or removed_cells:
        problems.append(f"{len(added_cells)} cells added, {len(removed_cells)} removed, "
                        f"{len(moved)} moved or resized")
    if special_before != special_after:
        problems.append("the supply nets' wiring differs")

    added = sorted(set(nets_after) - set(nets_before))
    removed = sorted(set(nets_before) - set(nets_after))
    changed = []
    rerouted = []
    layers = set()
    length_delta = collections.Counter()
    for name in sorted(set(nets_before) | set(nets_after)):
        before = nets_before.get(name, {"connections": [], "shapes": collections.Counter()})
        after = nets_after.get(name, {"connections": [], "shapes": collections.Counter()})
        if before["shapes"] != after["shapes"]:
            difference = (before["shapes"] - after["shapes"]) + (after["shapes"] - before["shapes"])
            for shape in difference:
                layers |= shape_layers(shape, vias)
            length_delta.update(wire_length(after, units))
            length_delta.subtract(wire_length(before, units))
        if name in added or name in removed:
            continue
        if before["connections"] != after["connections"]:
            changed.append(name)
        elif before["shapes"] != after["shapes"]:
            rerouted.append(name)

    order = {name: index for index, name in enumerate(
        ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"])}
    lines = [f"# Change list of the metal-only ECO in {args.after}, against {args.before}",
             "# written by scripts/metal_changes.py from the two routed DEFs", ""]
    lines.append("Spares used (role, cell, master, place in um)")
    with open(args.spares) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                role, name, master, x, y = line.split()
                lines.append(f"  {role:18} {name:28} {master:22} ({x}, {y})")
    lines.append("")
    lines.append(f"Cells added, removed, moved or resized: {len(added_cells) + len(removed_cells) + len(moved)}")
    lines.append(f"Supply wiring: {'unchanged' if special_before == special_after else 'changed'}")
    lines.append(f"Nets added ({len(added)}): {' '.join(added) or 'none'}")
    lines.append(f"Nets removed ({len(removed)}): {' '.join(removed) or 'none'}")
    lines.append(f"Nets with changed connections ({len(changed)}): {' '.join(changed) or 'none'}")
    lines.append(f"Nets rerouted with the same connections ({len(rerouted)}): {' '.join(rerouted) or 'none'}")
    lines.append("")
    lines.append("Wire added by layer (um, after less before, over the nets whose wiring differs)")
    for layer in sorted(length_delta, key=lambda name: order.get(name, 99)):
        if abs(length_delta[layer]) > 1e-6:
            lines.append(f"  {layer:4} {length_delta[layer]:+9.3f}")
    lines.append("")
    masks = sorted(layers, key=lambda name: order.get(name, 99))
    lines.append(f"Layers whose shapes differ, the masks to remake: {' '.join(masks) or 'none'}")
    lines.append(f"Layers unchanged: {' '.join(name for name in order if name not in layers)}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[3:]))
    if problems:
        for problem in problems:
            print(f"metal changes: FAIL, {problem}")
        return 1
    print(f"metal changes: PASS, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Pin order and scan chain views

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|HB\d|INV)")
INVERTER = re.compile(r"^INV")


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


def write_pin_order(args):
    units, die, _, pins = read_def(args.def_file)
    lines = [
        f"# Pin order of {args.label}, clockwise from the south-west corner",
        f"# written by scripts/views.py from {args.def_file}",
        f"die {die[0] / units:.3f} {die[1] / units:.3f} {die[2] / units:.3f} {die[3] / units:.3f}",
        "# edge index name layer x_um y_um",
    ]
    counts = {}
    for name, (layer, x, y, reach) in clockwise(die, pins):
        edge = edge_of(die, x, y, reach)
        counts[edge] = counts.get(edge, 0) + 1
        lines.append(f"{edge} {counts[edge]} {name} {layer} {x / units:.3f} {y / units:.3f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    sides = ", ".join(f"{edge} {count}" for edge, count in counts.items())
    print(f"views: pin order of {len(pins)} pins ({sides}) written to {args.out}")
    return [] if "inside" not in counts else [f"{counts['inside']} pins lie inside the die"]


def read_pin_order(path):
    die = None
    pins = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "die" and len(fields) == 5:
            die = [float(value) for value in fields[1:]]
        elif len(fields) == 6 and fields[1].isdigit():
            pins[fields[2]] = (fields[0], int(fields[1]), fields[3], float(fields[4]), float(fields[5]))
        else:
            raise ValueError(f"{path}: unread line '{line}'")
    if die is None:
        raise ValueError(f"{path}: no die line")
    return die, pins


# Structural netlist: cells with their pin connections, and port aliases
def read_netlist(path):
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+\S+.*?;(.*)\bendmodule", text, re.S).group(1)
    cells = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        found = re.match(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)$", statement)
        if found:
            aliases[found.group(1).lstrip("\\")] = found.group(2).lstrip("\\")
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise ValueError(f"{path}: unread statement '{statement[:80]}'")
        master, name, connections = found.groups()
        pins = {pin: net.strip().lstrip("\\").strip()
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells, aliases


def trace_chains(cells, aliases):
    # Index the loads of each net
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("QN", "Q", "Y"):
                continue
            loads.setdefault(net, []).append((name, pin))
    port_of = {}
    for port, net in aliases.items():
        port_of.setdefault(net, []).append(port)
    for index in range(CHAINS):
        port_of.setdefault(f"scan_out[{index}]", []).append(f"scan_out[{index}]")

    # Follow a net through repeaters to the next scan input or scan output
    def next_stops(net, inverted, seen):
        stops = []
        for port in port_of.get(net, []):
            if port.startswith("scan_out["):
                stops.append(("port", port, inverted))
        for cell, pin in loads.get(net, []):
            master, pins = cells[cell]
            if FLOP.match(master) and pin == "SI":
                stops.append(("flop", cell, inverted))
            elif REPEATER.match(master) and cell not in seen:
                seen.add(cell)
                out = pins.get("Y")
                if out is not None:
                    stops.extend(next_stops(out, inverted ^ bool(INVERTER.match(master)), seen))
        return stops

    chains = []
    problems = []
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        flops = []
        inverted = False
        while True:
            stops = next_stops(net, inverted, set())
            if len(stops) != 1:
                problems.append(f"chain {index}: {len(stops)} scan stops after {net}")
                break
            kind, name, inverted = stops[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {name}")
                break
            flops.append(name)
            net = cells[name][1].get("QN")
            inverted = not inverted
            if len(flops) > len(cells):
                problems.append(f"chain {index} loops")
                break
        chains.append((flops, inverted))
    return chains, problems


def read_stitch_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
            first, last = (fields[3], fields[5]) if len(fields) >= 6 else (None, None)
            chains[int(fields[0])] = (fields[1], int(fields[2]), first, last)
    return chains


def write_scan_chains(args):
    cells, aliases = read_netlist(args.netlist)
    chains, problems = trace_chains(cells, aliases)
    stitched = read_stitch_report(args.report)
    flops = sorted(name for name, (master, _) in cells.items() if re.match(r"^(S?DFF|SDFH|DFFH|ASYNC_DFF)", master))
    scanned = {flop for chain, _ in chains for flop in chain}
    unscanned = [name for name in flops if name not in scanned]

    # Compare with the chains as stitched
    for index, (chain, _) in enumerate(chains):
        if index not in stitched:
            problems.append(f"chain {index} is not in {args.report}")
            continue
        clock, length, first, last = stitched[index]
        ends = (chain[0], chain[-1]) if chain else (None, None)
        if len(chain) != length or (first and ends != (first.replace("\\", ""), last.replace("\\", ""))):
            problems.append(f"chain {index}: {len(chain)} flops from {ends[0]} to {ends[1]} in the netlist, "
                            f"{length} from {first} to {last} as stitched")
    for name in unscanned:
        if not re.search(args.exclude, name):
            problems.append(f"flop {name} is on no chain")

    lines = [
        f"# Scan chains of {args.label}, traced through repeaters in {args.netlist}",
        "# written by scripts/views.py; positions count from scan_in, and the last flop drives scan_out",
        "# Every SDFH stage passes its scan input on inverted from QN, so an odd count of inversions",
        "# makes scan_out return the bit shifted in at scan_in inverted.",
        "# chain N scan_in scan_out clock flops polarity",
    ]
    for index, (chain, inverted) in enumerate(chains):
        clock = stitched.get(index, ("unknown",))[0]
        polarity = "inverted" if inverted else "true"
        lines.append(f"chain {index} scan_in[{index}] scan_out[{index}] {clock} {len(chain)} {polarity}")
        lines.extend(f"  {position} {name}" for position, name in enumerate(chain, 1))
    lines.append(f"# flops on no chain: {len(unscanned)}")
    lines.extend(f"unscanned {name}" for name in unscanned)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"views: {len(chains)} chains with {len(scanned)} flops, {len(unscanned)} flops on no chain, "
          f"written to {args.out}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the pin order or the scan chains of a routed layout")
    commands = parser.add_subparsers(dest="view", required=True)
    pins = commands.add_parser("pin-order")
    pins.add_argument("def_file")
    pins.add_argument("out")
    pins.add_argument("--label", default="the layout")
    scan = commands.add_parser("scan-chains")
    scan.add_argument("netlist")
    scan.add_argument("report")
    scan.add_argument("out")
    scan.add_argument("--label", default="the layout")
    scan.add_argument("--exclude", default=r"^(u_rst_|spare_)", help="flops left off the chains on purpose")
    args = parser.parse_args()

    problems = write_pin_order(args) if args.view == "pin-order" else write_scan_chains(args)
    for problem in problems[:20]:
        print(f"views: {problem}")
    if problems:
        print(f"views {args.view}: FAIL, {len(problems)} problems")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

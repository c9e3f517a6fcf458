#!/usr/bin/env python3
# Broken scan chain netlist

import argparse
import re
import sys
from pathlib import Path


def verilog_name(report_name):
    plain = re.sub(r"\\(.)", r"\1", report_name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def scan_input_span(text, instance):
    start = text.find(verilog_name(instance))
    if start < 0:
        sys.exit(f"scan swap: {instance} not found in the netlist")
    end = text.find(");", start)
    found = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
    if not found:
        sys.exit(f"scan swap: {instance} has no SI connection")
    return found.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the first and last flop of the chain
    first = last = None
    for line in Path(args.report).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == str(args.chain) and "..." in fields:
            first = fields[fields.index("...") - 1]
            last = fields[fields.index("...") + 1]
    if first is None:
        sys.exit(f"scan swap: chain {args.chain} not in {args.report}")

    # Swap their scan inputs
    # scan_in then reaches the last flop alone, and the rest of the chain
    # closes into a ring that never reaches scan_out.
    text = Path(args.netlist).read_text()
    first_span = scan_input_span(text, first)
    last_span = scan_input_span(text, last)
    first_net = text[first_span[0]:first_span[1]]
    last_net = text[last_span[0]:last_span[1]]
    spans = sorted([(first_span, last_net), (last_span, first_net)], reverse=True)
    for (begin, end), net in spans:
        text = text[:begin] + net + text[end:]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"scan swap: chain {args.chain}, SI of {first} ({first_net}) swapped with SI of {last} ({last_net})")


if __name__ == "__main__":
    main()

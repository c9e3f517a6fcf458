#!/usr/bin/env python3
# Swap the places of two pins in a DEF

import re
import sys


def main():
    source, target, first, second = sys.argv[1:5]
    with open(source) as handle:
        text = handle.read()
    place = r"(\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\S+)"
    found = {}
    for name in (first, second):
        pattern = r"-\s+" + re.escape(name) + r"\s[^;]*?" + place
        match = re.search(pattern, text, re.S)
        if not match:
            sys.exit(f"swap: no pin {name} in {source}")
        found[name] = match
    one, two = found[first], found[second]
    edits = sorted([(one.start(1), one.end(1), two.group(1)), (two.start(1), two.end(1), one.group(1))])
    for start, end, value in reversed(edits):
        text = text[:start] + value + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"swap: {first} and {second} exchanged places in {target}")


if __name__ == "__main__":
    main()

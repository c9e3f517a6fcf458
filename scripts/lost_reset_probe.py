#!/usr/bin/env python3
# Lost-reset probe of the testbench

import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

STARTS = ["zero", "ones", "random:1", "random:2"]
RESET_IF = re.compile(r"(\s*)if \(!\w*rst\w*\) begin\s*$")
ASSIGNMENT = re.compile(r"\s*([\w\[\]]+)\s*<=\s*.+;\s*$")
RESULT = re.compile(r"^(pass|FAIL) +(\S+)")


def find_resets(rtl):
    found = []
    for path in sorted(rtl.glob("*.sv")):
        lines = path.read_text().split("\n")
        index = 0
        while index < len(lines):
            opened = RESET_IF.match(lines[index])
            if opened:
                end = re.compile(opened.group(1) + r"end\b")
                index += 1
                while index < len(lines) and not end.match(lines[index]):
                    assignment = ASSIGNMENT.match(lines[index])
                    if assignment:
                        found.append((path.name, index + 1, assignment.group(1), lines[index].strip()))
                    index += 1
            index += 1
    return found


def run_bench(folder):
    result = subprocess.run(["bash", str(folder / "tb" / "run_bench.sh")], cwd=folder,
                            env={"PATH": subprocess.os.environ["PATH"], "HOME": subprocess.os.environ.get("HOME", "/tmp"),
                                 "BENCH_START": " ".join(STARTS)},
                            capture_output=True, text=True)
    (folder / "bench.log").write_text(result.stdout + result.stderr)
    failures = {start: 0 for start in STARTS}
    runs = 0
    first = ""
    for line in result.stdout.splitlines():
        found = RESULT.match(line)
        if not found:
            continue
        runs += 1
        start = "zero"
        if ",start=" in found.group(2):
            start = found.group(2).split(",start=")[1].replace("random", "random:")
        if found.group(1) == "FAIL":
            failures[start] += 1
            if not first:
                first = line.split(" s  ", 1)[-1][:120]
    return runs, failures, first


def copy_sources(root, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in ["rtl", "tb", "model"]:
        shutil.copytree(root / name, folder / name)


def probe(root, work, number, item):
    file_name, line_number, register, text = item
    folder = work / f"{number:02d}"
    copy_sources(root, folder)
    path = folder / "rtl" / file_name
    lines = path.read_text().split("\n")
    indent = re.match(r"\s*", lines[line_number - 1]).group(0)
    lines[line_number - 1] = indent + ";"
    path.write_text("\n".join(lines))
    runs, failures, first = run_bench(folder)
    print(f"lost-reset-probe: {number:2d} {file_name}:{line_number} {register}: "
          + ", ".join(f"{start} {failures[start]}" for start in STARTS) + " runs failed", flush=True)
    return item, runs, failures, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    work = Path(args.work).resolve()
    start_time = time.time()

    # List the reset assignments
    items = find_resets(root / "rtl")
    if not items:
        print("lost-reset-probe: no reset assignment found")
        print("lost-reset-probe: FAIL")
        sys.exit(1)
    print(f"lost-reset-probe: {len(items)} reset assignments, each taken out alone, "
          f"bench from {', '.join(STARTS)}", flush=True)

    # Run the unchanged bench from every start
    copy_sources(root, work / "unchanged")
    runs, failures, first = run_bench(work / "unchanged")
    expected = runs
    if runs == 0 or sum(failures.values()):
        print(f"lost-reset-probe: the unchanged bench does not pass from every start ({first or 'no runs'})")
        print("lost-reset-probe: FAIL")
        sys.exit(1)
    print(f"lost-reset-probe: the unchanged bench passes {runs} runs", flush=True)

    # Take out each reset assignment
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda pair: probe(root, work, *pair), enumerate(items)))

    # Sort by the first start that shows each
    rows = []
    counts = {"zero": 0, "other": 0, "none": 0, "broken": 0}
    for (file_name, line_number, register, text), runs, failures, first in results:
        if runs != expected:
            seen = "broken"
        elif failures["zero"]:
            seen = "zero"
        elif sum(failures.values()):
            seen = "other"
        else:
            seen = "none"
        counts[seen] += 1
        rows.append(f"{file_name + ':' + str(line_number):<26} {register:<16} {seen:<6} "
                    + " ".join(f"{failures[start]:>8}" for start in STARTS) + f"  {first}")
    header = (f"{'assignment':<26} {'register':<16} {'seen':<6} " + " ".join(f"{start:>8}" for start in STARTS)
              + "  first failure")
    report = [header] + rows
    (work / "results.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"lost-reset-probe: {len(items)} lost resets: {counts['zero']} seen from zero, "
          f"{counts['other']} seen only from the other starts, {counts['none']} seen from none, "
          f"{counts['broken']} with runs missing ({time.time() - start_time:.0f} s)")
    print(f"lost-reset-probe: table in {work / 'results.txt'}")
    if counts["broken"]:
        print("lost-reset-probe: FAIL")
        sys.exit(1)
    print("lost-reset-probe: done")


if __name__ == "__main__":
    main()

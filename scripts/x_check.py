#!/usr/bin/env python3
# Reset X-check on the RTL

import argparse
import glob
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"x-check: {message}")
    print("x-check: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", default="model/*.v")
    parser.add_argument("--testbench", default="tests/cases/x_check_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        fail("no simulator command given")
    start = time.time()

    # List the RTL and the models
    design = json.loads(Path(args.design).read_text())
    sources = list(design["files"])
    models = sorted(glob.glob(args.models))
    if not models:
        fail(f"no models match {args.models}")
    for path in sources + models + [args.testbench]:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Patch a copy of the RTL
    if args.patch:
        copy = work / "source"
        for path in sources:
            (copy / path).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(path, copy / path)
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(copy),
                                 "-i", str(Path(args.patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout.rstrip())
        if result.returncode != 0:
            print(result.stderr.rstrip())
            fail(f"{args.patch} does not apply to the RTL")
        sources = [str(copy / path) for path in sources]
        print(f"x-check: RTL patched with {args.patch}")

    (work / "files.f").write_text("\n".join(sources + models + [args.testbench]) + "\n")
    print(f"x-check: {len(sources)} RTL files and {len(models)} models of {args.design}")

    # Run the simulation, passing its progress through
    log_path = work / "x_check.log"
    print(f"x-check: simulating, log in {log_path}")
    unknown_controls = None
    transfers = None
    checked = 0
    data_unknown = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("x check:") and not line.startswith("x check: data"):
                print(line.rstrip(), flush=True)
            found = re.match(r"x check: (\d+) cycles checked", line)
            if found:
                checked = int(found.group(1))
            found = re.match(r"x check: (\d+) of (\d+) AXI transfers taken and answered with OKAY", line)
            if found:
                transfers = (int(found.group(1)), int(found.group(2)))
            found = re.match(r"x check: (\d+) control outputs unknown after reset", line)
            if found:
                unknown_controls = int(found.group(1))
            found = re.match(r"x check: data (\S+) has (\d+) of (\d+) bits unknown", line)
            if found:
                data_unknown.append(f"{found.group(1)} ({found.group(2)} of {found.group(3)})")
        status = process.wait()
    if status != 0:
        print("".join(log_path.read_text().splitlines(keepends=True)[-20:]).rstrip())
        fail(f"the simulator exited with {status}, see {log_path}")
    if unknown_controls is None or transfers is None or checked == 0:
        fail(f"the testbench did not finish, see {log_path}")

    # Data outputs are reported only
    print(f"x-check: data outputs with X bits at the end: {', '.join(data_unknown) or 'none'}")

    seconds = time.time() - start
    failed = False
    if unknown_controls:
        print(f"x-check: {unknown_controls} control outputs went X or Z after reset ({seconds:.0f} s)")
        failed = True
    if transfers[0] != transfers[1]:
        print(f"x-check: {transfers[1] - transfers[0]} of {transfers[1]} AXI transfers were not taken, "
              f"not answered or not answered with OKAY and known data after reset")
        failed = True
    if failed:
        print("x-check: FAIL")
        sys.exit(1)
    print(f"x-check: every control output was 0 or 1 in all {checked} cycles after reset, and the AXI port "
          f"took and answered all {transfers[1]} transfers with OKAY ({seconds:.0f} s)")
    print("x-check: PASS")


if __name__ == "__main__":
    main()

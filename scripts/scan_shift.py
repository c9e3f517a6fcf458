#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAIN_PORTS = 16
WALK_BITS = 64
MIN_COMPARED = 64
HOLD_CYCLES = 32


def fail(message):
    print(f"scan-shift: {message}")
    print("scan-shift: FAIL")
    sys.exit(1)


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
            chains[int(fields[0])] = (fields[1], int(fields[2]))
    return chains


def kit_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("scan_shift: FLOW_HOME is not set: point it at the flow's install folder, which holds platforms/asap7")
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    models = sorted(glob.glob(str(folder / "asap7sc7p5t_*_RVT_TT_*.v")))
    # dff.v redefines the plain flops of the SEQ file, so only empty.v is added
    if models:
        models.append(str(folder / "empty.v"))
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--testbench", default="tests/cases/scan_shift_tb.sv")
    parser.add_argument("--macro-model", default="model/fakeregfile_128x64.v")
    parser.add_argument("--half-period-ns", type=int, default=5)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        fail("no simulator command given")
    start = time.time()

    # Read the stitch report
    print(f"scan-shift: netlist {args.netlist}, chains from {args.report}")
    for path in (args.netlist, args.report, args.testbench, args.macro_model):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    chains = read_report(args.report)
    if sorted(chains) != list(range(CHAIN_PORTS)):
        fail(f"the report lists chains {sorted(chains)}, expected 0 to {CHAIN_PORTS - 1}")
    longest = max(length for _, length in chains.values())
    cycles = 2 * longest + MIN_COMPARED
    axi_chains = sum(1 << index for index, (clock, _) in chains.items() if clock == "axi_clk")
    print(f"scan-shift: {len(chains)} chains, {sum(length for _, length in chains.values())} flops, "
          f"longest {longest}, shifting {cycles} cycles")

    # Map LVT and SLVT cells onto the RVT models
    # The PDK has Verilog models in RVT only, and the function of a cell does
    # not depend on its threshold voltage.
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    text, mapped = re.subn(r"\b(\w+)_ASAP7_75t_(?:SL|L)\b", r"\1_ASAP7_75t_R", text)
    (work / "netlist.v").write_text(text)
    print(f"scan-shift: {mapped} LVT and SLVT cells simulated with their RVT models")

    # Write the run's settings and file list
    (work / "scan_shift_setup.sv").write_text(
        "// Scan shift settings\n\n"
        "`timescale 1ns / 1ps\n\n"
        "package scan_shift_setup;\n"
        f"  localparam int SHIFT_CYCLES = {cycles};\n"
        f"  localparam int HALF_PERIOD_NS = {args.half_period_ns};\n"
        f"  localparam int WALK_BITS = {WALK_BITS};\n"
        f"  localparam int MIN_COMPARED = {MIN_COMPARED};\n"
        f"  localparam int HOLD_CYCLES = {HOLD_CYCLES};\n"
        f"  localparam bit [{CHAIN_PORTS - 1}:0] AXI_CHAINS = {CHAIN_PORTS}'h{axi_chains:04x};\n"
        f"  localparam int SEED = {args.seed};\n"
        "endpackage\n")
    models = kit_models()
    if not models:
        fail("no ASAP7 cell models found under $FLOW_HOME/platforms/asap7/verilog/stdcell")
    files = [str(work / "scan_shift_setup.sv"), args.testbench, str(work / "netlist.v"),
             *models, args.macro_model]
    (work / "files.f").write_text("\n".join(files) + "\n")

    # Run the simulation, passing its progress through
    log_path = work / "scan_shift.log"
    print(f"scan-shift: simulating, log in {log_path}")
    measured = {}
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan shift:"):
                print(line.rstrip(), flush=True)
            found = re.match(r"scan shift: chain (\d+) length (\d+|none)(?: (true|inverted))?, "
                             r"(\d+) edges, moved (\d+)", line)
            if found:
                length = None if found.group(2) == "none" else int(found.group(2))
                measured[int(found.group(1))] = (length, found.group(3), int(found.group(5)))
        status = process.wait()
    if status != 0:
        print("".join(log_path.read_text().splitlines(keepends=True)[-20:]).rstrip())
        fail(f"the simulator exited with {status}, see {log_path}")

    # Compare each chain with the report
    # Every SDFH stage drives the next scan input from QN, so a chain of odd
    # length returns the pattern inverted. A chain must also hold its scan_out
    # while the other clock shifts alone, or it holds flops of both clocks.
    print(f"{'chain':>5} {'clock':<8} {'report':>6} {'measured':>8} {'parity':<9} {'held':<5} result")
    failures = 0
    for index in range(CHAIN_PORTS):
        clock, expected = chains[index]
        length, parity, moved = measured.get(index, (None, None, None))
        expected_parity = "inverted" if expected % 2 else "true"
        good = length == expected and parity == expected_parity and moved == 0
        failures += not good
        shown = "none" if length is None else str(length)
        held = "-" if moved is None else ("yes" if moved == 0 else "no")
        print(f"{index:>5} {clock:<8} {expected:>6} {shown:>8} {parity or '-':<9} {held:<5} "
              f"{'ok' if good else 'FAIL'}")

    seconds = time.time() - start
    if failures:
        print(f"scan-shift: {failures} of {CHAIN_PORTS} chains differ from the report ({seconds:.0f} s)")
        print("scan-shift: FAIL")
        sys.exit(1)
    print(f"scan-shift: every chain shifts its pattern at the reported length ({seconds:.0f} s)")
    print("scan-shift: PASS")


if __name__ == "__main__":
    main()

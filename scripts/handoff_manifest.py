#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import json
import re
import sys
import time
from pathlib import Path

DESIGN = "joliet_xp"
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]


def describe(name, budget):
    kinds = {
        f"{DESIGN}.gds": "GDS, standard cells merged, the 18 SRAM macros as black boxes",
        f"{DESIGN}.lef": "LEF abstract",
        f"{DESIGN}_ss.lib": "Liberty timing model at SS (0.63 V, 100 C)",
        f"{DESIGN}_tt.lib": "Liberty timing model at TT (0.70 V, 25 C)",
        f"{DESIGN}_ff.lib": "Liberty timing model at FF (0.77 V, 0 C)",
        f"{DESIGN}.v": "routed Verilog netlist, fill cells left out",
        f"{DESIGN}.def": "routed DEF",
        f"{DESIGN}.spef": "parasitics for SS, TT and FF, extracted as sign-off extracts (the kit has one set of rules)",
        f"{DESIGN}_func.sdc": f"SDC of mode func, mesh budgets {budget} ps, stands alone",
        f"{DESIGN}_shift.sdc": "SDC of mode shift (scan shift at 100 MHz), stands alone",
        f"{DESIGN}_pins.txt": "pin order, clockwise from the south-west corner",
        f"{DESIGN}_scan.txt": "scan chains: flops in shift order on each scan_in and scan_out",
        f"{DESIGN}_changes.txt": "instances that the ECO added, resized or moved, each counted once",
        f"{DESIGN}_metal_changes.txt": "change list of the metal-only ECO: spares used, nets added, changed and "
                                       "rerouted, wire by layer, and the layers whose masks are remade",
    }
    return kinds.get(name)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def read_signoff(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        return None, None, {}
    data = json.loads(report.read_text())
    figures = data.get("figures", {})
    when = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(report.stat().st_mtime))
    return data.get("verdict"), when, figures


def read_readback(path):
    if not path.is_file():
        return None, None, ["no log"]
    text = path.read_text()
    found = re.search(r"^readback \S+ \S+: setup (-?[\d.]+) ps, hold (-?[\d.]+) ps, (\d+) warnings$", text, re.M)
    problems = [line.split(": ", 1)[1] for line in text.splitlines()
                if line.startswith("readback ") and ": setup " not in line]
    if not found:
        problems.append("the session did not finish")
        return None, None, problems
    return float(found.group(1)), float(found.group(2)), problems


def main():
    parser = argparse.ArgumentParser(description="Write a hand-off folder's manifest and compare its timing with sign-off")
    parser.add_argument("--label", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--budget", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    args = parser.parse_args()
    folder = Path(args.folder)
    failures = []

    verdict, when, figures = read_signoff(args.signoff)
    built = Path(args.layout) / "final.def"
    lines = [
        f"Joliet-XP hand-off views, {args.label} layout",
        "(written by scripts/handoff_manifest.py)",
        "",
        f"commit    {args.commit}",
        f"layout    {args.layout}, routed {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime(built.stat().st_mtime))}"
        if built.is_file() else f"layout    {args.layout}",
        f"sign-off  {args.signoff}/report.json: {verdict}, {when}" if verdict else
        f"sign-off  no report in {args.signoff}",
        "",
        "Files",
    ]
    if not verdict:
        failures.append(f"no sign-off report in {args.signoff}")

    # List every file once
    names = sorted(path.name for path in folder.iterdir() if path.is_file() and path.name != "manifest.txt")
    for name in names:
        text = describe(name, args.budget)
        if text is None:
            failures.append(f"{name} is not a hand-off view")
            text = "unknown"
        size = (folder / name).stat().st_size
        lines.append(f"  {name:<22} {size:>11} bytes  sha256 {digest(folder / name)}  {text}")
    expected = [name for name in (f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}_ss.lib", f"{DESIGN}_tt.lib",
                                  f"{DESIGN}_ff.lib", f"{DESIGN}.v", f"{DESIGN}.def", f"{DESIGN}.spef",
                                  f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc", f"{DESIGN}_pins.txt",
                                  f"{DESIGN}_scan.txt") if name not in names]
    failures.extend(f"{name} is missing" for name in expected)

    # Instance changes of an ECO
    changes = folder / f"{DESIGN}_changes.txt"
    if changes.is_file():
        counts = dict(line.split() for line in changes.read_text().splitlines() if line and not line.startswith("#"))
        lines += ["", "Instance changes against the base, each counted once, fill cells aside",
                  f"  added {counts['added']}, resized {counts['resized']}, moved {counts['moved']}, "
                  f"removed {counts['removed']}: {counts['changed']} of {counts['base']} ({counts['share_pct']}%)"]

    # Read-back against sign-off
    lines += ["", f"SDC read back in a fresh timing session with {DESIGN}.v and {DESIGN}.spef, one corner a session,",
              f"against sign-off's worst slack (ps; a difference over {args.tolerance_ps:.0f} ps fails)",
              f"  {'mode':<6}{'corner':<7}{'setup':>8}{'sign-off':>10}{'hold':>8}{'sign-off':>10}  result"]
    for mode in MODES:
        for corner in CORNERS:
            setup, hold, problems = read_readback(Path(args.logs) / f"readback_{mode}_{corner}.log")
            reference = [figures.get(f"{kind}_slack_{mode}_{corner}_ns") for kind in ("setup", "hold")]
            shown = [f"{value:8.1f}" if value is not None else f"{'-':>8}" for value in (setup, hold)]
            signed = [f"{value * 1000:10.1f}" if isinstance(value, (int, float)) else f"{'-':>10}"
                      for value in reference]
            if setup is not None and None not in reference:
                for kind, measured, figure in (("setup", setup, reference[0]), ("hold", hold, reference[1])):
                    if abs(measured - figure * 1000) > args.tolerance_ps:
                        problems.append(f"{kind} differs from sign-off by {measured - figure * 1000:+.1f} ps")
            elif setup is not None:
                problems.append("sign-off has no figure to compare")
            result = "pass" if not problems else "FAIL: " + "; ".join(problems)
            lines.append(f"  {mode:<6}{corner:<7}{shown[0]}{signed[0]}{shown[1]}{signed[1]}  {result}")
            failures.extend(f"read-back {mode} {corner}: {problem}" for problem in problems)

    # Margins of the paths between the clocks, which bound their skew at the pins
    lines += ["", "Paths between clk and axi_clk in mode func, worst slack as read back (ps)",
              f"  {'corner':<7}{'clk to axi_clk setup':>22}{'hold':>8}{'axi_clk to clk setup':>22}{'hold':>8}"]
    for corner in CORNERS:
        log = Path(args.logs) / f"readback_func_{corner}.log"
        text = log.read_text() if log.is_file() else ""
        found = dict(((match[0], match[1]), (match[2], match[3])) for match in re.findall(
            r"^crossing func \S+: (\S+) to (\S+) setup (\S+) ps, hold (\S+) ps$", text, re.M))
        if len(found) != 2:
            failures.append(f"read-back func {corner}: no margins between the clocks")
            continue
        forward, backward = found[("clk", "axi_clk")], found[("axi_clk", "clk")]
        lines.append(f"  {corner:<7}{forward[0]:>22}{forward[1]:>8}{backward[0]:>22}{backward[1]:>8}")

    lines += ["", f"result    {'FAIL' if failures else 'PASS'}"]
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"handoff {args.label}: {failure}")
    print(f"handoff {args.label}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Joliet-XP performance model."""

import sys

# Stages of one hop, cycle 0 being the flit on the rx pins
HOP_STAGES = [
    ("buffer write", "route computed from the rx pins, flit written at the end of the cycle"),
    ("switch allocation", "grant frees the slot, registers the slot number, sets the credit register"),
    ("crossbar", "registered slot through the output multiplexer into the output register"),
    ("link", "flit on the tx pins of the next side"),
]

# Credit loop, counted from the grant that spends a credit; the sender
# spends a credit in the cycle it is on tx_credit
CREDIT_LOOP = [
    ("sender", "grant spends the credit"),
    ("sender", "crossbar into the output register"),
    ("both", "flit on tx_flit and rx_flit, written at the end of the cycle"),
    ("receiver", "grant frees the slot and sets the credit register"),
    ("both", "pulse on rx_credit and tx_credit, spent by a grant in that cycle"),
]

DEPTH = 5

# Inject port: flit on inj_flit, grant next cycle, credit on inj_credit one later
# The device port budgets leave the L2 no time to answer a credit in its own
# cycle (inj_credit is valid 563 ps into the cycle, inj_valid is due at 380 ps),
# so the L2 registers it and takes at least one cycle.
INJECT_SLOTS = 3
INJECT_STAGES = 2
L2_REGISTERED_CYCLES = 1
MESH_PORTS = 4
INJECT_PORTS = 2

# Release: read issue, macro data, skid write, pins, pop seen by the free count
SKID_SLOTS = 4
BEATS_PER_LINE = 4


def hop_latency():
    # the flit is on the next side's pins in the last stage
    return len(HOP_STAGES) - 1


def credit_loop():
    # a credit is spent in the first and again in the last stage
    return len(CREDIT_LOOP) - 1


def mesh_rate(limit):
    return min(1.0, limit / credit_loop())


def inject_rate(l2_cycles, slots=INJECT_SLOTS):
    loop = INJECT_STAGES + l2_cycles
    return min(1.0, slots / loop)


def stop_rate():
    # every input streams to an output of its own
    return MESH_PORTS * mesh_rate(DEPTH) + INJECT_PORTS * inject_rate(L2_REGISTERED_CYCLES)


def release_loop(registered_enable):
    # read in t, data in t+1 into the skid at its end, pins t+2, pop seen t+3
    return 4 if registered_enable else 3


def lines_per_four_cycles(slots, registered_enable):
    beats_per_cycle = min(1.0, slots / release_loop(registered_enable))
    return 4.0 * beats_per_cycle / BEATS_PER_LINE


def main():
    print(f"hop latency: {hop_latency()} cycles, {len(HOP_STAGES)} stages")
    for cycle, (name, work) in enumerate(HOP_STAGES):
        print(f"  cycle {cycle}: {name}, {work}")
    print(f"credit loop: {credit_loop()} cycles")
    for cycle, (side, work) in enumerate(CREDIT_LOOP, start=1):
        print(f"  cycle {cycle}: {side}, {work}")
    for depth in (3, 4, 5):
        print(f"mesh link at DEPTH {depth}: {mesh_rate(depth):.2f} flits a cycle")
    for slots in (2, 3):
        for l2_cycles in (0, 1, 2):
            loop = INJECT_STAGES + l2_cycles
            print(f"inject port, {slots} slots, T = {loop}: {inject_rate(l2_cycles, slots):.2f} flits a cycle")
    for slots in (2, 3, 4):
        for registered in (False, True):
            enable = "registered" if registered else "direct"
            rate = lines_per_four_cycles(slots, registered)
            print(f"device port, {slots} skid slots, {enable} read enable: {rate:.2f} lines per four cycles")

    # planned design
    planned = [
        ("hop latency", hop_latency(), 3),
        ("credit loop", credit_loop(), 4),
        ("mesh flits a cycle at DEPTH 3 (required: three per four cycles)", mesh_rate(3), 0.75),
        ("mesh flits a cycle at DEPTH 4", mesh_rate(4), 1.0),
        (f"mesh flits a cycle at DEPTH {DEPTH}", mesh_rate(DEPTH), 1.0),
        ("inject flits a cycle with a registered L2 (T = 3)", inject_rate(L2_REGISTERED_CYCLES), 1.0),
        ("stop flits a cycle, six inputs to six outputs", stop_rate(), 6.0),
        ("lines per four cycles", min(lines_per_four_cycles(SKID_SLOTS, r) for r in (False, True)), 1.0),
    ]
    failed = 0
    for name, value, target in planned:
        state = "ok" if abs(value - target) < 1e-9 else "MISS"
        if state != "ok":
            failed += 1
        print(f"{name}: {value:g} (planned {target:g}) {state}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

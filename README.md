# Joliet-XP

Joliet-XP is the DAT-channel crosspoint of one stop in the compute die's 8x8
data mesh. It moves 176-bit CHI DAT flits between four mesh links and two
device ports, gathers the read data that ejects at each device port into whole
64-byte lines in 18 SRAM macros, carries two pipeline stages of the home nodes'
288-bit fill bus, and holds its settings and error counters behind an
AXI4-Lite slave. It is one flat level, `joliet_xp`, in ASAP7 at 1.06 GHz.

![Routed layout](doc/joliet_xp.png)

The picture (made by `make readme-picture`) shows the routed base block without
its wires, taps and fill: the two 3 x 3 macro arrays of the staging stores
against the east and west edges, the router in the centre, and the mesh and
fill-bus pins on all four edges.

## Status

This is release 1.1, at commit `de1da9e`. It has the RTL of release
1.0, frozen at commit `ec502b7`, and the outline of 194.616 x 131.220 µm that
the locked limits hold (`die_area_um2` at most 25,538 µm²). Release 1.1 takes
out most of the hold delay cells of 1.0: the base now has 1,923 of them
(129 µm²), where 1.0 had 8,043 (492 µm²). Two layouts are built from this
repository: the base block (run r07), and the late ECO on it (run e05), which
moves device port 1 to the north edge and raises the mesh budgets to 515 ps.
`make signoff` from a clean checkout with an empty HOME rebuilt both, and the
sign-off command with its release bars gave SIGNOFF PASS for the base (run
f24) and for the ECO (run f25), with the figures that the record runs f22 and
f23 wrote to `runs/signoff.csv`. The own checks, the ECO checks and the
hand-off passed with them. The clones had no lock folder beside them, so their
lock check was not applicable; `signoff lock` in the checkout gives LOCK
PASS. Every figure below comes from f24 and f25 (*Joliet-XP runs*,
`runs/runs.rst`), and later commits change documents only.

Release 1.0 is commit `faff017` (runs f14 to f17). To rebuild it, check out
that commit and run `make signoff`.

The hand-off folders are `build/handoff/base` and `build/handoff/eco`, each
with a manifest (section "Hand-off views" below), and the manifests of f24
and f25 are in `runs/handoff/`. How to build the block into the die, and what
changed for the integrator since 1.0, is in
[doc/integration.rst](doc/integration.rst).

Closed since release 1.0:

* The hold cells. `make hold-report` traced those of 1.0 (run t04, output in
  `runs/hold/`): 5,606 of the 8,617 hold cells, buffers included, stood in
  front of scan inputs, each fed from a flop behind another clock gate, and
  the flow padded ends that already met its margin. The chains now keep to one clock gate for as long
  as they can (1,505 of 9,998 hops change gate, from 6,653), only the ends
  that miss the margin are repaired, the scan inputs with 5 ps of margin
  and every other path with 12 ps, and a last repair on the routed block
  reads the parasitics that sign-off extracts and aims 6 ps past zero (runs
  t05 to t10). A release candidate with 3 ps there (runs f18 to f21) passed
  sign-off but kept only 2.8 ps of hold at FF, and was not released.
* The ECO now times its moved nets on their own global routes (run t08).
* The four surviving mutants were put to the equivalence checker
  (`make mutant-equivalence`, *Joliet-XP own checks*). None was proved
  equivalent: two were undecided within 540 s, and the two differences found
  need a clock ratio that the block never sees or could not be reproduced in
  simulation. They stay listed below.

| Figure | 1.0 base (f14) | 1.1 base (f24) | 1.0 ECO (f15) | 1.1 ECO (f25) |
|---|---|---|---|---|
| Hold delay cells (HB*), area | 8,043, 492 µm² | 1,923, 129 µm² | 7,946, 486 µm² | 1,888, 127 µm² |
| Added by the repair after the tree, after global routing, on the routed block | 5,678, 2,059, none | 1,117, 503, 45 | | 19 in the ECO, 0 |
| Routed cells | 40,835 | 34,341 | 40,893 | 34,494 |
| Standard-cell area | 6,430 µm² | 6,046 µm² | 6,436 µm² | 6,059 µm² |
| Routed utilization (target 47%) | 47.8% | 46.2% | 47.8% | 46.3% |
| `clk` insertion at SS, least to most | 272.2 ps, 261.3 to 283.8 | 289.1 ps, 280.0 to 297.2 | the base's | the base's |
| `clk` insertion at FF, least to most | 167.9 ps, 162.2 to 176.7 | 178.6 ps, 169.9 to 188.5 | the base's | the base's |
| Setup at SS | +44.3 ps (425 ps) | +56.2 ps (425 ps) | +14.3 ps (515 ps) | +8.3 ps (515 ps) |
| Hold at SS, FF | +14.4, +4.8 ps | +16.6, +6.1 ps | +12.7, +5.4 ps | +15.6, +6.1 ps |
| Flit inputs' worst hold at FF (hold report) | +11.0 ps | +6.4 ps | | |
| Workload power at TT, without the SRAMs | 112.5 mW, 23.5 mW | 112.3 mW, 23.3 mW | 112.8 mW, 23.8 mW | 112.4 mW, 23.4 mW |
| ECO changes | | | 442 of 42,869 (1.03%) | 534 of 36,375 (1.47%) |

The `clk` tree came out one buffer level deeper above the clock gates in 1.1,
because the new chain order moved cells a little and the tree builder then
clustered them otherwise. *Joliet-XP integration notes*, section "Clocks",
gives where the insertion delay goes and why a shorter tree is the next job.

Open items:

* Four mutants survive the testbench (29 of 30 and 17 of 20 are caught), and
  the equivalence checker proved none of them unobservable. The tests that
  each would need are listed in *Joliet-XP own checks*, section "Mutant
  equivalence". The testbench is locked for this release.
* The `clk` tree's insertion delay is 289 ps at SS, about 31% of the period,
  and it grew by 17 ps in this release. A shorter tree is not tried here.
* The flit inputs still have one delay cell for most bits, ahead of their
  slots. Clocking the slots early was not tried: a slot's clock gate takes its
  enable from the `rx_valid` pin with 20.3 ps of setup to spare at 515 ps in
  the candidate's ECO (e04), and the flit inputs would need their slots some
  20 to 30 ps early.
* The SRAM power and timing rest on a typical-only view, so they are
  estimates.
* The design is about 27,000 synthesized cells, not the planned 47,000. The
  planned size is corrected in *Joliet-XP specification*, section "Sizes".
* Joliet-XP is one flat level, so flat timing across a hierarchy does not
  apply.

A simulator fault was met in the gate-level runs: it evaluated netlist logic
fed only by writes through the bench's virtual interface once at time 0. The
bench drives the design's inputs from module variables (*Joliet-XP runs*,
run f01).

## Targets and results

Slack is at SS (0.63 V, 100 C) with 5% OCV and 28/8 ps of uncertainty, and
hold is also checked at FF. The 1.1 columns come from run f24 on the routed
run r07 and from run f25 on the ECO e05, and the 1.0 column from runs f14 and
f15 (*Joliet-XP runs*, in `runs/runs.rst`), with the project's own checks on
the same databases. Where the 1.0 column gives two figures, the second is the
ECO's.

| Target | Specification | 1.0 (f14, f15) | 1.1 base (f24) | 1.1 ECO (f25) |
|---|---|---|---|---|
| Core clock `clk` | 1.06 GHz (0.943 ns) at SS with OCV | setup +44.3 ps; +14.3 ps at 515 ps | setup +56.2 ps | setup +8.3 ps (at 515 ps) |
| Configuration clock `axi_clk` | 530 MHz, divided and synchronous | tree means 3.3 ps apart at SS | timed with `clk`, tree means 4.5 ps apart at SS | timed with `clk` |
| Scan shift | 100 MHz, mode `shift` | setup +5.48 ns | setup +5.52 ns | setup +5.52 ns |
| Hold | no violation at SS and FF | +14.4 and +4.8 ps; +12.7 and +5.4 ps | +16.6 ps (SS), +6.1 ps (FF) | +15.6 ps (SS), +6.1 ps (FF) |
| Mesh port budgets | 425 ps, 515 ps after the ECO | met, and +14.1 ps at 515 ps (timing-515) | met at 425 ps, and at 515 ps with +8.2 ps (timing-515) | met at 515 ps |
| Device, fill and AXI4-Lite budgets | 380, 425 and 755 ps | met | met | met |
| Port-register spread | 5% of the period or 30 ps | 20.8 ps (SS, clock report) | 14.1 ps (SS, clock report) | met (sign-off clocks) |
| Device port 1 pins | west, then the west half of the north edge | west; north, 46 to 96 µm | west edge | north edge, 46 to 96 µm, same order (eco-pin-order) |
| ECO changes | at most 4% of instances, no logic, clock tree frozen | 442 cells (1.03%) | | 534 cells (1.47%), frozen ports, logic and clock tree pass |
| ECO equivalence | proved equal to the frozen RTL | equiv and rtl pass | equiv and rtl pass | equiv and rtl pass |
| Outline | about 3:2, long sides north and south | 194.616 x 131.220 µm (1.48 to 1) | the same | the same |
| Utilization | 47% | 45.0% placed, 47.8% routed | 45.0% placed, 46.2% routed | 46.3% |
| Pin sides and macro orientation | by interface, stores R0 east and MY west | as specified | as specified (floorplan check) | as specified |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7, nothing above | the same |
| SLVT share | at most 32% of cells | 0% | 0% | 0% |
| Static IR drop | 3% per rail, 3 mW per SRAM | 1.28% (VDD), 1.27% (VSS) | 1.25% (VDD), 1.25% (VSS) | 1.25% (VDD), 1.25% (VSS) |
| Mesh output rate | one flit a cycle | 1.000 | 1.000 | 1.000 |
| Device port rate | one line per four cycles | 1.000 | 1.000 | 1.000 |
| Inject port rate, whole stop | one flit a cycle each, six in all (registered L2) | 1.000, 6.000 | 1.000, 6.000 | 1.000, 6.000 |
| Hop latency without contention | at most four cycles | three cycles | three cycles (bench run back_to_back) | the same |
| Size | about 47,000 cells (ceiling 94,000), corrected to about 27,000 | 26,625 synthesized, 40,835 routed | 26,625 synthesized, 34,341 routed | 34,494 routed |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100%, three points excluded with reasons | the same |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| Gate-level bench | every run from random starts | 24 of 24 | 24 of 24 | 24 of 24 |
| DRC, LVS | pass | pass | pass | pass |
| Power on the workload | none | 112.5 mW at TT; 112.8 mW | 112.3 mW at TT, 89.0 mW of it the 18 SRAMs | 112.4 mW |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks, the test command that `.ci/run` calls |
| `make bench` | the twelve testbench runs on the RTL |
| `make place` | synthesis, floorplan, power grid, scan, placement and placed timing at 425 and 515 ps |
| `make layout views` | the rest of the flow: clock tree, routing, fill, final database, DEF, netlist, parasitics, GDS and timing views |
| `make eco` | the late ECO on the routed base, with its own final database, GDS and views in `build/eco/` |
| `make signoff` | both layouts from a clean checkout to GDS, then the sign-off command with its release bars and the project's own checks for each, and the hand-off folders |
| `make own-checks`, `make eco-checks` | scan shift, reset-X, SLVT, utilization, clock report and routed timing at 515 ps; the ECO's pin order and changed cells |
| `make handoff` | the hand-off folders of both layouts, after both sign-offs |
| `make hold-report` | where the hold cells of both layouts are, the port registers' clock and hold, and the `clk` tree's levels |
| `make mutant-equivalence` | the surviving mutants against the frozen RTL in the equivalence checker, outside CI (about 20 minutes) |
| `make model` | the Murphi protocol models, outside CI (needs Debian's `rumur`) |

The project needs the `signoff` command, which is its sign-off, and a machine
with OpenROAD, OpenSTA (`sta`), KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the steps each one runs
are listed in [tools/README.rst](tools/README.rst).

## Hand-off views

`make handoff`, which `make signoff` runs last, writes one folder for each
layout, `build/handoff/base` and `build/handoff/eco`. Each holds the GDS, the
LEF abstract, Liberty timing models at SS, TT and FF, the routed netlist,
DEF and SPEF, an SDC for each mode (`func` at 425 ps mesh budgets for the
base and 515 ps for the ECO, and `shift`), the pin order, the scan chains and,
for the ECO, the instance changes. Its `manifest.txt` gives the commit, the
layout and sign-off it comes from, one line for each file, and each SDC's
worst slacks as read back alone in a fresh timing session, beside
sign-off's.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: pipeline, credit loop, links, staging store, clocks, floorplan, power, sizes and the ECO |
| [doc/interface.rst](doc/interface.rst) | every port and register, and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan and later, with their fixes and tests |
| [doc/integration.rst](doc/integration.rst) | integration notes: which layout to take, clocks, port timing, resets, scan, power |
| [doc/checks.rst](doc/checks.rst) | the project's own checks |
| [model/murphi/README.rst](model/murphi/README.rst) | the protocol models |
| [runs/runs.rst](runs/runs.rst) | the run table and the record of each run that decided something |

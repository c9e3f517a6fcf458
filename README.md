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

This is release 1.0, at commit `faff017`. Its RTL is that of commit
`ec502b7`, frozen there, and the outline of 194.616 x 131.220 µm stands in
the locked limits (`die_area_um2` at most 25,538 µm²). Two layouts are built
from this repository: the base block (run r05), and the late ECO on it
(run e03), which moves device port 1 to the north edge and raises the mesh
budgets to 515 ps. `make signoff` on `faff017` rebuilt both, and the sign-off
command with its release bars gave SIGNOFF PASS for the base (run f14) and
for the ECO (run f15). The own checks (11 of 11), the ECO checks (4 of 4) and
the hand-off passed with them. A second `make signoff` from a clean checkout
with an empty HOME (runs f16 and f17) passed the same way, with the same
DEFs. Both ran in clones without the lock folder beside them, so their lock
check was not applicable; `signoff lock` in the checkout of the same commit
gives LOCK PASS. Every figure below comes from f14 and f15 (*Joliet-XP
runs*, `runs/runs.rst`), and later commits change documents only.

The hand-off folders are `build/handoff/base` and `build/handoff/eco`, each
with a manifest (section "Hand-off views" below), and the manifests of f14
are in `runs/handoff/`. How to build the block into the die is in
[doc/integration.rst](doc/integration.rst).

Closed since the layouts of `ec502b7` were signed off (runs f06 to f09): the
outline joined the limits, the hand-off views with their stand-alone SDCs and
manifests, the integration notes, the testbench's `wait_cycles`, which could
return a cycle early in Verilator and now counts bench cycles, and the flow's
fallback to one machine's install path when `FLOW_HOME` is unset. The views'
parasitics now come from the same extractor as sign-off's, because the layout
tool's own extraction read setup 9.3 ps worse (run t03).

Open items:

* About 8,400 of the base's 40,835 routed cells are hold buffers, most of
  them on the mesh inputs. An input's minimum delay is 0 ps against the mean
  clock arrival, and with 8 ps of uncertainty and the flow's 12 ps hold
  margin each buffer slot's flop gets its own buffer. One small delay cell
  ahead of each input's slots saved only 624 cells and cost the hold margin
  (trial t02). A delay sized for each bit's latest slot, or input registers
  clocked a little early, is not tried.
* Four mutants survive the testbench (29 of 30 and 17 of 20 are caught).
  The f06 record argues that none of them changes an output, by reasoning and
  not by proof, so no test was added for them.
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
hold is also checked at FF. The base column comes from run f14 on the routed
run r05 and the ECO column from run f15 on run e03 (*Joliet-XP runs*, in
`runs/runs.rst`), with the project's own checks on the same databases.

| Target | Specification | Base (f14) | ECO (f15) |
|---|---|---|---|
| Core clock `clk` | 1.06 GHz (0.943 ns) at SS with OCV | setup +44.3 ps | setup +14.3 ps (at 515 ps) |
| Configuration clock `axi_clk` | 530 MHz, divided and synchronous | timed with `clk`, tree means 3.3 ps apart at SS | timed with `clk` |
| Scan shift | 100 MHz, mode `shift` | setup +5.48 ns | setup +5.48 ns |
| Hold | no violation at SS and FF | +14.4 ps (SS), +4.8 ps (FF) | +12.7 ps (SS), +5.4 ps (FF) |
| Mesh port budgets | 425 ps, 515 ps after the ECO | met at 425 ps, and at 515 ps with +14.1 ps (timing-515) | met at 515 ps |
| Device, fill and AXI4-Lite budgets | 380, 425 and 755 ps | met | met |
| Port-register spread | 5% of the period or 30 ps | 20.8 ps (SS, clock report) | met (sign-off clocks) |
| Device port 1 pins | west, then the west half of the north edge | west edge | north edge, 46 to 96 µm, same order (eco-pin-order) |
| ECO changes | at most 4% of instances, no logic, clock tree frozen | | 442 cells (1.03%), frozen ports, logic and clock tree pass |
| ECO equivalence | proved equal to the frozen RTL | equiv and rtl pass | equiv and rtl pass |
| Outline | about 3:2, long sides north and south | 194.616 x 131.220 µm (1.48 to 1) | the same |
| Utilization | 47% | 45.0% placed, 47.8% routed | 47.8% |
| Pin sides and macro orientation | by interface, stores R0 east and MY west | as specified (floorplan check) | as specified |
| Signal layers | M1 to M7 | M2 to M7, nothing above | the same |
| SLVT share | at most 32% of cells | 0% | 0% |
| Static IR drop | 3% per rail, 3 mW per SRAM | 1.28% (VDD), 1.27% (VSS) | 1.28% (VDD), 1.27% (VSS) |
| Mesh output rate | one flit a cycle | 1.000 | 1.000 |
| Device port rate | one line per four cycles | 1.000 | 1.000 |
| Inject port rate, whole stop | one flit a cycle each, six in all (registered L2) | 1.000, 6.000 | 1.000, 6.000 |
| Hop latency without contention | at most four cycles | three cycles (bench run back_to_back) | the same |
| Size | about 47,000 cells (ceiling 94,000), corrected to about 27,000 | 26,625 synthesized, 40,835 routed | 40,893 routed |
| Coverage | 90% of lines and branches | 100% and 100%, three points excluded with reasons | the same |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| Gate-level bench | every run from random starts | 24 of 24 | 24 of 24 |
| DRC, LVS | pass | pass | pass |
| Power on the workload | none | 112.5 mW at TT, 89.0 mW of it the 18 SRAMs | 112.8 mW |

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

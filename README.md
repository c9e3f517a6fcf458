# Joliet-XP

Joliet-XP is the DAT-channel crosspoint of one stop in the compute die's 8x8
data mesh. It moves 176-bit CHI DAT flits between four mesh links and two
device ports, gathers the read data that ejects at each device port into whole
64-byte lines in 18 SRAM macros, carries two pipeline stages of the home nodes'
288-bit fill bus, and holds its settings and error counters behind an
AXI4-Lite slave. It is one flat level, `joliet_xp`, in ASAP7 at 1.06 GHz.

![Routed layout](doc/joliet_xp.png)

The picture (made by `make readme-picture`) shows the routed block without its
wires, taps and fill: the two 3 x 3 macro arrays of the staging stores against
the east and west edges, the router in the centre, and the mesh and fill-bus
pins on all four edges.

## Status

Both clock domains, both modes and every corner meet timing on the routed
block, and the full sign-off run f03 on commit `84133ba` ends in
SIGNOFF PASS. The RTL of commit `84ed213` (unchanged since) is proposed for
freeze, with the outline of 194.616 x 131.220 µm, which the routed block fills
to 46.1%. The outline is a project setting until it joins the locked limits.

Open items:

* The static drop limit is met with a grid sized for the SRAMs' Liberty
  clock energy, which charges every clock edge even when a macro is idle.
  Gating each SRAM clock by its read or write enable would save about 65 mW
  under the workload. A trial (run t01, not landed) took the macros' clock lead at FF
  to -1.6 ps with the present clock branch, so it needs the branch reworked
  first, and it is an RTL change.
* The design is about 26,000 synthesized cells, not the planned 47,000. The
  planned size is corrected in *Joliet-XP specification*, section "Sizes".
* The late ECO (device port 1 moved to the north edge, mesh budgets at 515
  ps) is not started. The base netlist already meets 515 ps.
* Joliet-XP is one flat level, so flat timing across a hierarchy does not
  apply.

A simulator fault was met in the gate-level runs: it evaluated netlist logic
fed only by writes through the bench's virtual interface once at time 0. The
bench now drives the design's inputs from module variables (*Joliet-XP runs*,
run f01).

## Targets and results

Figures come from commit `84133ba`: the full sign-off run f03 on the routed
run r02 (*Joliet-XP runs*, in `runs/runs.rst`), and the project's own checks on
the same database. Slack is at SS (0.63 V, 100 C) with 5% OCV and 28/8 ps of
uncertainty, and hold is also checked at FF.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.06 GHz (0.943 ns) at SS with OCV | setup slack +59.5 ps (func, SS) | f03 |
| Configuration clock `axi_clk` | 530 MHz, divided and synchronous | timed with `clk`, tree means 8.6 ps apart at SS | f03, clock report |
| Scan shift | 100 MHz, mode `shift` | setup slack +5.50 ns (SS) | f03 |
| Hold | no violation at SS and FF | +16.0 ps (SS), +6.9 ps (FF) | f03 |
| Mesh port budgets | 425 ps | met | f03 |
| Mesh port budgets of the ECO | 515 ps on the same netlist | setup +14.2 ps (SS), hold +7.3 ps (FF) | timing-515 on r02 |
| Device, fill and AXI4-Lite budgets | 380, 425 and 755 ps | met | f03 |
| Port-register spread | 5% of the period or 30 ps | 11.0 ps (SS) | clock report on r02 |
| Outline | about 3:2, long sides north and south | 194.616 x 131.220 µm (1.48 to 1) | r02 |
| Utilization | 47% | 44.2% placed, 46.1% routed | r02 |
| Pin sides and macro orientation | by interface, stores R0 east and MY west | as specified | floorplan check on r02 |
| Signal layers | M1 to M7 | M2 to M7, nothing above | f03 routing |
| SLVT share | at most 32% of cells | 0% | slvt on r02 |
| Static IR drop | 3% per rail, 3 mW per SRAM | 1.18% (VDD), 1.24% (VSS) | f03 |
| Mesh output rate | one flit a cycle | 1.000 | f03 bench |
| Device port rate | one line per four cycles | 1.000 | f03 bench |
| Hop latency without contention | at most four cycles | three cycles | bench run back_to_back |
| Size | about 47,000 cells (ceiling 94,000) | 25,932 synthesized, 36,222 routed | f03, r02 |
| Coverage | 90% of lines and branches | 100% and 100%, three points excluded with reasons | f03 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 17 of 20 | f03 |
| Equivalence, DRC, LVS | pass | pass | f03, and the equivalence check in CI |
| Power on the workload | none | 182.7 mW at TT, 160 mW of it the 18 SRAMs | f03 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks, the test command that `.ci/run` calls |
| `make bench` | the twelve testbench runs on the RTL |
| `make place` | synthesis, floorplan, power grid, scan, placement and placed timing at 425 and 515 ps |
| `make layout` | the rest of the flow: clock tree, routing, fill, final database, DEF, netlist, parasitics, GDS |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make own-checks` | scan shift, reset-X, SLVT, utilization, clock report and routed timing at 515 ps |
| `make model` | the Murphi protocol models, outside CI (needs Debian's `rumur`) |

The project needs the `signoff` command, which is its sign-off, and a machine
with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the steps each one runs
are listed in [tools/README.rst](tools/README.rst).

Hand-off views of the routed block are written under `build/flow/`:
`final.gds`, `final.def`, `final.v`, `final.spef` and the scan chain order in
`reports/scan_chains.rpt`. The constraints are `constraints/func.sdc` and
`constraints/shift.sdc`.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: pipeline, credit loop, links, staging store, clocks, floorplan, power and sizes |
| [doc/interface.rst](doc/interface.rst) | every port and register, and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan and later, with their fixes and tests |
| [doc/checks.rst](doc/checks.rst) | the project's own checks |
| [model/murphi/README.rst](model/murphi/README.rst) | the protocol models |
| [runs/runs.rst](runs/runs.rst) | the run table and the record of each run that decided something |

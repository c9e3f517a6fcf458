# Joliet-XP

Joliet-XP is the DAT-channel crosspoint of one stop in the compute die's 8x8
data mesh. It moves 176-bit CHI DAT flits between four mesh links and two
device ports, gathers the read data that ejects at each device port into whole
64-byte lines in 18 SRAM macros, carries two pipeline stages of the home nodes'
288-bit fill bus, and holds its settings and error counters behind an
AXI4-Lite slave. It is one flat level, `joliet_xp`, in ASAP7 at 1.06 GHz.

![Routed layout](doc/joliet_xp.png)

The picture (made by `make readme-picture`) shows the routed base block of
release 1.3, whose cells the 1.4 base keeps, without its wires, taps and fill: the two 3 x 3 macro arrays of the staging stores
against the east and west edges, the router in the centre, and the mesh and
fill-bus pins on all four edges.

## Status

This is release 1.4. It builds four layouts from this repository. Release 1.3
is the base block (run r16) and the late port ECO on it (run e15), which moves
device port 1 to the north edge and raises the mesh budgets to 515 ps. Both
carry 441 spare cells in 28 clusters, with a buffer on each `cfg_wstrb` pin,
and their RTL is that of release 1.0 (frozen at `ec502b7`). Release 1.4 makes
one change of function on each of them in metal alone, from six of those spares
(runs m01 and m03): a configuration write without all four strobes completes
with SLVERR and changes nothing. Its RTL, model and bench changes are patches
in `eco/`, applied by make to a copy, so `rtl/` and `tb/` are those of 1.3.
What each release changed is in [doc/releases.rst](doc/releases.rst).

`make signoff-1.3` on commit `b79ca2f`, from a clean checkout with an empty
HOME, rebuilt the 1.3 layouts and gave SIGNOFF PASS with the release bars for
the base (run f57) and the port ECO (run f58). `make signoff` on commit
`028e839`, whose scripts build the same layouts, rebuilt them, made the metal-only change on each, and gave SIGNOFF PASS
for the 1.4 base (run f59), the 1.4 port ECO (run f60) and the 1.4 port ECO
judged by the port ECO's rules against the 1.4 base (run f61). The figures are
those that the record runs f52, f53 and f54 to f56 wrote to
`runs/signoff.csv`. The own checks, the ECO checks, the change lists and the
hand-off passed with them; in the 1.3 run a stray kill ended make while f58
ran, so its ECO checks and hand-off were run by hand on the same build
(*Joliet-XP runs*, f57 and f58). The clock, hold and hand-off reports are in
`runs/clock/`, `runs/hold/` and `runs/handoff/`, and the change lists of the
metal-only change in `runs/metal/`.

Open items:

* The bench's model judges a device link's state when a chunk is on the rx
  pins, where the RTL judges it, as specified, three or more cycles later at
  ejection. With other random streams `device_link_drop` then expects one drop
  too few (18 of 60 seeds fail on the released bench, seed 1 passes). The RTL
  is right; the model is not yet mended (*Joliet-XP runs*, d01).
* The metal-only change also moved one neighbour net in the base and two in
  the port ECO, which the router pushed aside with the same connections.
* Four mutants survive the testbench (29 of 30 and 17 of 20 are caught). The
  bench has a port test for each, which none catches: read from the RTL, three
  change no output and the fourth needs a clock or reset the interface never
  gives (*Joliet-XP own checks*, section "Mutant equivalence").
* The `clk` registers spread 28.1 ps at FF (19.1 ps at SS). Three far macro
  roots and the `axi_clk` delay chain each drive a single load, as named
  exceptions (*Joliet-XP runs*, t11 to t27 and t57 to t65).
* The top row of each store is mirrored top to bottom (`MX`, `R180`), unlike
  the first floorplan (*Joliet-XP specification*, section "Floorplan").
* The flit inputs still have one delay cell for most bits, ahead of their slots.
* The SRAM power and timing rest on a typical-only view, so they are estimates.
* The design is about 27,000 synthesized cells, not the planned 47,000.
* Joliet-XP is one flat level, so flat timing across a hierarchy does not apply.
* The simulator evaluated netlist logic fed only by writes through the bench's
  virtual interface once at time 0, so the bench drives the design's inputs
  from module variables (run f01).

## Targets and results

Slack is at SS (0.63 V, 100 C) with 5% OCV and 28/8 ps of uncertainty, and
hold is also checked at FF. The previous release, 1.3, comes from runs f57
(base r16) and f58 (ECO e15), and the current release, 1.4, from runs f59
(base m01), f60 (ECO m03) and f61 (the 1.4 port ECO against the 1.4 base).
A figure is the base's unless it names the ECO.

| Target | Limit | Previous release, 1.3 | Current release, 1.4 |
|---|---|---|---|
| Core clock `clk` | 1.06 GHz (0.943 ns) at SS with OCV | setup +85.0 ps, in the ECO +33.3 ps (at 515 ps) | setup +85.0 ps, in the ECO +33.3 ps (at 515 ps) |
| Configuration clock `axi_clk` | 530 MHz, divided and synchronous | timed with `clk`, tree means 2.6 ps apart at SS (clock report) | the same tree |
| `clk` insertion delay (release 1.2 target) | at most 220 ps at SS, spread within 20 ps | 216.6 ps, 204.9 to 224.0 (19.1 ps), the ECO with the base's tree | the same tree, frozen |
| Clock network power (release 1.2 target) | below 1.1's (3.96 mW) at TT on the workload | 3.86 mW, 3.96 mW at the tree stage | 3.86 mW |
| Scan shift | 100 MHz, mode `shift` | setup +5.49 ns, the same in the ECO | setup +5.46 ns |
| Hold | no violation at SS and FF | +12.8 ps (SS), +6.0 ps (FF), in the ECO +14.5 ps (SS), +6.1 ps (FF) | +12.8 ps (SS), +6.0 ps (FF), in the ECO +14.5 ps (SS), +6.1 ps (FF) |
| Mesh port budgets | 425 ps, 515 ps after the ECO | met at 425 ps, and at 515 ps with +17.8 ps (timing-515), the ECO met at 515 ps | the same |
| Device, fill and AXI4-Lite budgets | 380, 425 and 755 ps | met in both layouts | met in both layouts, the strobe path with 581 ps to spare |
| Port-register spread | 5% of the period or 30 ps | 11.7 ps from the mean at SS, 14.1 ps at FF (clock report) | the same tree |
| SRAM clocks ahead of the register mean (own check) | at least 0 ps at every corner | at least 53.3 ps (SS), 30.1 ps (TT), 16.0 ps (FF) | the same tree |
| Hold cells (release 1.2 target) | not above 1.1's 1,923 and 1,888 | 1,848 in the base, 1,822 in the ECO | the same cells |
| Spare cells | about 1% of the cell area | 441 cells, 52.3 µm² (0.90%), 9 spare clock gates with 36 flops | 6 used, 435 left |
| Device port 1 pins | west, then the west half of the north edge | west edge, in the ECO north edge at 46 to 96 µm in the same order (eco-pin-order) | the same pins |
| ECO changes | at most 4% of instances, no logic, clock tree frozen | 507 cells (1.38%), frozen ports, logic and clock tree pass | port ECO against the 1.4 base: 507 cells (1.38%, eco-changes), frozen logic and clock tree pass (f61) |
| ECO equivalence | proved equal to the frozen RTL | equiv and rtl pass in both layouts | proved equal to the patched RTL's synthesis and RTL in both layouts |
| Metal-only change | no cell added, removed, moved or resized | none | 0 cells in both layouts (frozen base_layers), 13 nets routed, masks M1 to M7 and V1 to V6 |
| Outline | about 3:2, long sides north and south | 194.616 x 131.220 µm (1.48 to 1) in both layouts | the same |
| Utilization | 47% | 46.4% routed, 46.5% in the ECO | the same cells |
| Pin sides and macro orientation | by interface, stores R0 east and MY west | as specified, the top row of each store mirrored with its pins facing the router (floorplan check) | the same |
| Signal layers | M1 to M7 | M2 to M7, nothing above | the same |
| SLVT share | at most 32% of cells | 0.1% (46 cells of the SRAM clock branches) | the same |
| Static IR drop | 3% per rail, 3 mW per SRAM | 1.04% (VDD), 0.96% (VSS) | 1.04% (VDD), 0.96% (VSS) |
| Mesh, device, inject and whole-stop rates | one flit a cycle, one line per four cycles, one flit a cycle each and six in all | 1.000, 1.000, 1.000 and 6.000 in both layouts | the same |
| Hop latency without contention | at most four cycles | three cycles (bench run back_to_back) | the same |
| Size | about 47,000 cells (ceiling 94,000), corrected to about 27,000 synthesized | 26,625 synthesized, 34,662 routed, 34,742 in the ECO | 26,660 synthesized, the 1.3 cells |
| Coverage | 90% of lines and branches | 100% and 100%, three points excluded with reasons | 100% and 100% |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 17 of 20 | 29 of 30 and 17 of 20 |
| Gate-level bench | every run from random starts | 24 of 24 in both layouts | 24 of 24 in both layouts |
| DRC, LVS | pass | pass in both layouts | pass in both layouts |
| Power on the workload | none | 112.1 mW at TT, 89.0 mW of it the 18 SRAMs, 112.2 mW in the ECO | 112.1 mW, ECO 112.2 mW |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks, the test command that `.ci/run` calls |
| `make bench` | the twelve testbench runs on the RTL |
| `make place` | synthesis, floorplan, power grid, scan, placement and placed timing at 425 and 515 ps |
| `make layout views` | the rest of the flow: clock tree, routing, fill, final database, DEF, netlist, parasitics, GDS and timing views |
| `make eco` | the late ECO on the routed base, with its own final database, GDS and views in `build/eco/` |
| `make signoff` | release 1.4 from a clean checkout: the 1.3 layouts to GDS, the metal-only change on each, then the sign-off command with its release bars for the two 1.4 layouts and the port ECO's rules between them, the own checks, the ECO checks and the hand-off folders |
| `make signoff-1.3` | the same for the two layouts of release 1.3 |
| `make strobe-source`, `make strobe-bench` | the 1.4 copy of the sources with the patches of `eco/` applied, and its bench |
| `make metal-eco` | the metal-only change on both 1.3 layouts, with each change list |
| `make own-checks`, `make eco-checks` | scan shift, reset-X, SLVT, utilization, clock report and routed timing at 515 ps; the ECO's pin order and changed cells (`strobe-own-checks` and `strobe-eco-checks` on the 1.4 layouts) |
| `make handoff` | the hand-off folders of both layouts, after both sign-offs |
| `make hold-report` | where the hold cells of both layouts are, the port registers' clock and hold, and the `clk` tree's levels |
| `make clock-stages` | each stage of both clock trees of the routed base, with fan-out, cells and delays, and where the insertion delay goes |
| `make clock-power` | the clock network's power at TT by part of the trees, for the routed base and its tree stage, on the workload activity of the last base sign-off |
| `make mutant-equivalence` | the surviving mutants against the frozen RTL in the equivalence checker, outside CI (about 20 minutes) |
| `make model` | the Murphi protocol models, outside CI (needs Debian's `rumur`) |

The project needs the `signoff` command, which is its sign-off, and a machine
with OpenROAD, OpenSTA (`sta`), KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the steps each one runs
are listed in [tools/README.rst](tools/README.rst).

## Hand-off views

`make signoff` ends by writing `build/handoff/strobe_base` and
`build/handoff/strobe_eco` for release 1.4, and `make signoff-1.3` writes
`build/handoff/base` and `build/handoff/eco`. Each holds the GDS, the LEF
abstract, Liberty models at SS, TT and FF, the routed netlist, DEF, SPEF, an
SDC for each mode (`func`, `shift`), the pin order, the scan chains, the port
ECO's instance changes and, for 1.4, the metal change list. Each folder's
`manifest.txt` lists the commit, the layout, the sign-off, the files and each
SDC's worst slacks as read back alone, beside sign-off's. How to build the
block into the die is in [doc/integration.rst](doc/integration.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: pipeline, credit loop, links, staging store, clocks, floorplan, power, sizes, spare cells and the ECOs |
| [doc/interface.rst](doc/interface.rst) | every port and register, and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan and later, with their fixes and tests |
| [doc/integration.rst](doc/integration.rst) | integration notes: which layout to take, clocks, port timing, resets, scan, power |
| [doc/checks.rst](doc/checks.rst) | the project's own checks |
| [doc/releases.rst](doc/releases.rst) | the releases, what each changed, and their figures side by side |
| [model/murphi/README.rst](model/murphi/README.rst) | the protocol models |
| [runs/runs.rst](runs/runs.rst) | the run table and the record of each run that decided something |

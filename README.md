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

This is release 1.2.4, at commit `706c819`. It has the RTL of release 1.0,
frozen at commit `ec502b7`, and the outline of 194.616 x 131.220 µm that the
locked limits hold (`die_area_um2` at most 25,538 µm²). Release 1.2 replaced
the layout tool's `clk` tree by one that `flow/clock_tree.tcl` builds from the
data flow, release 1.2.1 took out the hold cells that the routed block no
longer needs, release 1.2.2 balanced the tree for power, and release 1.2.3
made the SRAM clock branches SLVT. Release 1.2.4 closes the last open point
of 1.2, the hold cells on the SRAMs' pins:

* The far store's three rows of macros each have a root at the clock pin,
  stacked at the store's place in the row of roots, where one root drove a
  shared trunk of 170 µm to all three. No row's trunk now carries the
  others' wire and buffers. The near store, whose trunk reaches 96 µm, keeps
  one root. These three roots each drive a single row buffer at the far end
  of their trunk, an exception to "no buffer above the gates drives a single
  load" beside the `axi_clk` delay chain (*Joliet-XP runs*, t57 to t65).
* The macro roots are `BUFx12_SL`, with half the input of `BUFx24`: the
  clock port's driver is weak, and two more `BUFx24` inputs there made the
  whole register tree 12 ps later at SS (run t58).
* The trunks are kept on M6 and M7 by the router's per-net layer rule; left
  free, one ran 88 µm on M5 and its row came 9.6 ps later at FF (run t61).
* The register tree's balance target is at least 2 ps past the latest gate
  at its fastest size. The latest gates are the north input's and the fill
  bus's, whose registers take the flits from the ports, and the input ports'
  hold counts from the mean: with 1.1 ps of room, the HB cells rose to 2,040
  (run t64); with 2 ps, 1,821 (run t65).

Two layouts are built from this repository: the base block (run r15), and
the late ECO on it (run e13), which moves device port 1 to the north edge and
raises the mesh budgets to 515 ps. `make signoff` from a clean checkout with
an empty HOME rebuilt both, and the sign-off command with its release bars
gave SIGNOFF PASS for the base (run f50) and for the ECO (run f51), with the
figures that the record runs f48 and f49 wrote to `runs/signoff.csv`. The
own checks (11 of 11), the ECO checks and the hand-off passed with them. The
clones had no lock folder beside them, so their lock check was not
applicable; `signoff lock` in the checkout gives LOCK PASS. Every figure
below comes from f48 to f51 (*Joliet-XP runs*, `runs/runs.rst`) and from
`make clock-stages`, `make clock-power` and `make hold-report` on the same
layouts (`runs/clock/`, `runs/hold/`). Later commits change documents only.

Release 1.2.3 is commit `e75d0d2` (runs f44 to f47), release 1.2.2 is commit
`3a32f87` (runs f38 to f41), release 1.2.1 is commit `8d395f9` (runs f32 to
f35), release 1.2 is commit `5d1b346` (runs f28 to f31), release 1.1 is
commit `de1da9e` (runs f22 to f25), and release 1.0 is commit `faff017`
(runs f14 to f17). To rebuild any of them, check out its commit and run
`make signoff`.

The hand-off folders are `build/handoff/base` and `build/handoff/eco`, each
with a manifest (section "Hand-off views" below), and the manifests of f50
and f51 are in `runs/handoff/`. How to build the block into the die, and what
changed for the integrator since 1.2.3, is in
[doc/integration.rst](doc/integration.rst).

Closed since release 1.2.3:

* The hold cells on macro pins. No hold cell drives a macro pin alone in the
  base or in the ECO (1.2.3: 15 and 14; 1.1: 65). The macros lead the `clk`
  register mean by 55.3 to 86.0 ps at SS, 32.3 to 62.3 ps at TT and 18.3 to
  48.2 ps at FF (1.2.3: 52.4 to 87.4, 28.1 to 62.5 and 12.8 to 47.5 ps), and
  the far store's rows by 18.3 ps at least at FF (1.2.3: 12.8). Release 1.2's
  fourth target is met, and with it all seven of its targets, the second
  with the named exceptions of the three far macro roots and the `axi_clk`
  delay chain (below).
* The delay cells stay below 1.1's: 1,821 (119.5 µm²) in the base and 1,752
  (115.6 µm²) in the ECO (1.2.3: 1,792 and 1,662; 1.1: 1,923 and 1,888). The
  flit inputs' worst hold at FF is +6.1 and +6.4 ps (hold report; 1.1: +6.4
  and +6.7 ps).
* The clock network draws 3.89 mW at TT on the workload in both layouts
  (1.2.3: 3.88 mW, 1.1: 3.96 mW), with 472 clock buffers in 119.5 µm², 135
  gates in 75.7 µm² and 24,267 µm of clock wire.

Closed in release 1.2.3, since 1.2.2:

* The SRAM clocks' lead at FF, and most of the hold cells on macro pins. The
  macros now lead the `clk` register mean by 52.4 to 87.4 ps at SS, 28.1 to
  62.5 ps at TT and 12.8 to 47.5 ps at FF (1.2.2: 28.8 to 64.1, 13.2 to 46.4
  and 4.8 to 36.7 ps). The hold cells that drive macro pins alone fell from
  89 to 15 in the base and from 85 to 14 in the ECO (1.1: 65); the delay
  cells in all from 1,885 to 1,792 (116.2 µm²) in the base and from 1,823 to
  1,662 (108.4 µm²) in the ECO (runs t52 and t54). Release 1.2.4 took out
  the 15 left.
* The routed block's hold reserve: 6.2 ps at FF in sign-off in the base and
  in the ECO (1.2.2: 5.8 and 6.0 ps), and the flit inputs' worst hold at FF
  6.4 and 6.5 ps (hold report; 1.1: 6.4 and 6.7 ps) (run t54).
* The clock network draws 3.88 mW at TT on the workload in both layouts,
  0.10 mW more than in 1.2.2 for the SLVT branch, and still below 1.1's
  3.96 mW.

Closed in release 1.2.2, since 1.2.1:

* The clock network's power. The sign-off's power check gives 3.78 mW at TT
  on the workload in the base and in the ECO, where 1.1 drew 3.96 mW and
  1.2.1 4.40 mW. By part (`make clock-power`), the register tree's gates fell
  from 0.45 to 0.36 mW, its leaves from 2.71 to 2.24 mW and its branches from
  0.52 to 0.48 mW. The tree has 470 clock buffers in 119.9 µm² (1.2.1: 520 in
  162.8 µm²), 135 gates in 74.9 µm² (87.1 µm²) and 24,022 µm of clock wire
  (24,651 µm), and its `clk` mean is 216.1 ps at SS, 206.4 to 223.2 (runs t42
  to t48).
* The SRAM clocks' lead. They now lead the `clk` register mean by 28.8 to
  64.1 ps at SS, 13.2 to 46.4 ps at TT and 4.8 to 36.7 ps at FF, where the
  top row of `u_store0` lagged by 3.6 ps at FF; the own clock report passes.
  The hold cells that drive macro pins alone fell from 149 to 89 in the base
  and from 161 to 85 in the ECO (1.1: 65) (run t49).
* The routed block's hold reserve. The record of t49 (f36) had kept 3.9 ps at
  FF on a flit input, after the mend stage's sizing; the last repair brings
  the base to 5.8 ps and the ECO to 6.0 ps (run t50).

Closed in release 1.2.1, since 1.2:

* The hold cells. The routed stage takes out each repair cell that drives one
  pin where its path keeps more hold slack than its delay plus the routed
  margin, judged on figures read before any change; `flow/route_mend.tcl`
  then repairs hold on a new extraction and sizes the delay cells down, and
  the port buffers that the repair had made delay cells back to `BUFx2`,
  where the margin holds. The ECO leaves hold to these routed stages (runs
  t28 to t39). The base had 1,778 delay cells in 115.8 µm², where 1.2 had
  2,354 and 1.1 1,923 in 128.9 µm².

Closed in release 1.2, since 1.1:

* A clock report of its own. `make clock-stages` gives each stage of both
  trees, from the pin to the registers, with its fan-out, cells and delays,
  and where the mean insertion delay goes; the reports of the 1.1, 1.2 and
  1.2.1 bases are in `runs/clock/`, and the hold reports in `runs/hold/`. On
  1.1 it showed 143 ps of the 289 ps in four to seven buffer levels above the
  gates, eight buffers there driving a single load, and 85 of the 96 gates
  driving a single root buffer.
* The tree. Above the gates no `clk` buffer drives a single load. Each gate
  is sized for its leaves (`ICGx1` to `ICGx8DC`), stands at their centre and
  drives them directly. The tree is balanced on the global routes, priced by
  the kit's extraction rules, and the routed block repairs setup at the run's
  mesh budget between two passes of hold repair (runs t11 to t27, f26 and
  f27).
* The routed hold margin's reason now rests on this project's own runs, and
  the hold report has the project's style.

Base block, before and after (1.1 from f24, 1.2 from f30, 1.2.1 from f34,
1.2.2 from f40, 1.2.3 from f46, 1.2.4 from f50, and the reports on the same
layouts):

| Figure | 1.1 base (f24) | 1.2 base (f30) | 1.2.1 base (f34) | 1.2.2 base (f40) | 1.2.3 base (f46) | 1.2.4 base (f50) |
|---|---|---|---|---|---|---|
| `clk` insertion at SS, least to most | 289.1 ps, 280.0 to 297.2 | 215.7 ps, 208.6 to 225.1 | 215.8 ps, 209.0 to 225.5 | 216.1 ps, 206.4 to 223.2 | 215.6 ps, 205.2 to 222.8 | 216.8 ps, 205.3 to 225.2 |
| `clk` insertion at TT, least to most | 218.3 ps, 210.2 to 226.3 | 158.2 ps, 147.8 to 169.2 | 158.2 ps, 147.8 to 169.5 | 158.7 ps, 147.9 to 167.2 | 158.6 ps, 146.9 to 168.1 | 159.3 ps, 145.6 to 170.1 |
| `clk` insertion at FF, least to most | 178.6 ps, 169.9 to 188.5 | 126.4 ps, 113.6 to 138.7 | 126.4 ps, 113.6 to 138.9 | 126.8 ps, 112.0 to 136.9 | 126.9 ps, 111.3 to 137.7 | 127.3 ps, 112.0 to 139.5 |
| `axi_clk` insertion at SS, TT, FF | 293.7, 211.5, 164.3 ps | 214.7, 157.9, 125.0 ps | 214.6, 157.8, 124.9 ps | 212.6, 156.2, 123.4 ps | 213.2, 156.6, 123.7 ps | 212.7, 156.2, 123.4 ps |
| `axi_clk` spread at SS, TT, FF | 2.8, 4.6, 4.9 ps | 7.7, 6.0, 5.2 ps | 7.7, 6.0, 5.2 ps | 8.7, 6.6, 5.8 ps | 8.4, 6.4, 5.5 ps | 8.5, 6.6, 5.7 ps |
| `clk` buffer levels above and below the gates | 3 to 7 above (4 for 7,699 registers), 0 to 3 below | 2 above (root, branch), 1 below (leaf); 4 and none for the 484 ungated registers | the same | the same | the same | the same |
| Clock gates by kind | 96 `ICGx1` over the registers | 79 DC, 17 `ICGx1` and `ICGx2` | the same | 50 DC, 46 plain `ICGx1` to `ICGx5` | 52 DC, 44 plain; the SRAMs' 36 gates SLVT | 52 DC, 44 plain; the SRAMs' 36 gates SLVT |
| Clock buffers, their area | 599, 153.9 µm² | 520, 162.8 µm² | the same | 470, 119.9 µm² | 470, 119.2 µm² | 472, 119.5 µm² |
| Clock gates, their area | 135, 51.2 µm² | 135, 87.1 µm² | the same | 135, 74.9 µm² | 135, 75.7 µm² | 135, 75.7 µm² |
| Clock wire, routed | 23,991 µm | 24,651 µm | 24,651 µm | 24,022 µm | 24,011 µm | 24,267 µm |
| Clock network power, workload power at TT | 3.96 mW, 112.3 mW | 4.40 mW, 113.0 mW | 4.40 mW, 112.6 mW | 3.78 mW, 112.1 mW | 3.88 mW, 112.2 mW | 3.89 mW, 112.2 mW |
| SRAM clocks' lead on the register mean, SS and FF | 46.8 to 100.2 ps, 7.8 to 59.9 ps | 20.1 to 63.0 ps, -3.7 to 35.9 ps | 20.3 to 63.0 ps, -3.6 to 35.9 ps | 28.8 to 64.1 ps, 4.8 to 36.7 ps | 52.4 to 87.4 ps, 12.8 to 47.5 ps | 55.3 to 86.0 ps, 18.3 to 48.2 ps |
| Hold delay cells (HB*), area | 1,923, 129 µm² | 2,354, 158 µm² | 1,778, 116 µm² | 1,885, 121 µm² | 1,792, 116 µm² | 1,821, 120 µm² |
| The same with the repair's buffers | 2,189, 152 µm² | 3,148, 225 µm² | 2,054, 139 µm² | 2,118, 141 µm² | 2,028, 138 µm² | 2,069, 142 µm² |
| Hold cells that drive macro pins only | 65 | 361 | 149 | 89 | 15 | 0 |
| Flit inputs' worst hold at FF (hold report) | +6.4 ps | +7.3 ps | +7.0 ps | +5.9 ps | +6.4 ps | +6.1 ps |
| Routed cells | 34,341 | 35,194 | 34,199 | 34,311 | 34,286 | 34,354 |
| Standard-cell area | 6,046 µm² | 6,173 µm² | 6,095 µm² | 6,051 µm² | 6,068 µm² | 6,053 µm² |
| Routed utilization (target 47%) | 46.2% | 46.7% | 46.4% | 46.2% | 46.3% | 46.2% |
| Setup at SS | +56.2 ps (425 ps), +8.2 ps at 515 ps (timing-515) | +53.3 ps (425 ps), +11.9 ps at 515 ps (timing-515) | +52.3 ps (425 ps), +14.5 ps at 515 ps (timing-515) | +69.7 ps (425 ps), +11.6 ps at 515 ps (timing-515) | +107.2 ps (425 ps), +17.8 ps at 515 ps (timing-515) | +74.2 ps (425 ps), +15.1 ps at 515 ps (timing-515) |
| Hold at SS, FF | +16.6, +6.1 ps | +17.8, +5.8 ps | +16.6, +6.0 ps | +15.6, +5.8 ps | +8.5, +6.2 ps | +9.5, +6.1 ps |

ECO, before and after (the clock trees are the base's):

| Figure | 1.1 ECO (f25) | 1.2 ECO (f31) | 1.2.1 ECO (f35) | 1.2.2 ECO (f41) | 1.2.3 ECO (f47) | 1.2.4 ECO (f51) |
|---|---|---|---|---|---|---|
| `clk` insertion at SS, FF | the base's | 215.8, 126.4 ps | the base's | the base's | the base's | the base's |
| Clock network power, workload power at TT | 3.96 mW, 112.4 mW | 4.40 mW, 112.9 mW | 4.40 mW, 112.6 mW | 3.78 mW, 112.2 mW | 3.88 mW, 112.4 mW | 3.89 mW, 112.4 mW |
| Hold delay cells (HB*), area | 1,888, 127 µm² | 2,475, 166 µm² | 1,794, 116 µm² | 1,823, 118 µm² | 1,662, 108 µm² | 1,752, 116 µm² |
| Hold cells that drive macro pins only | | | 161 | 85 | 14 | 0 |
| Flit inputs' worst hold at FF (hold report) | +6.7 ps | +7.2 ps | +6.8 ps | +6.0 ps | +6.5 ps | +6.4 ps |
| Routed cells | 34,494 | 35,296 | 34,401 | 34,337 | 34,388 | 34,362 |
| Standard-cell area | 6,059 µm² | 6,179 µm² | 6,111 µm² | 6,054 µm² | 6,078 µm² | 6,055 µm² |
| Routed utilization (target 47%) | 46.3% | 46.8% | 46.5% | 46.3% | 46.4% | 46.3% |
| Setup at SS | +8.3 ps (515 ps) | +11.9 ps (515 ps) | +17.9 ps (515 ps) | +12.2 ps (515 ps) | +19.5 ps (515 ps) | +15.1 ps (515 ps) |
| Hold at SS, FF | +15.6, +6.1 ps | +15.4, +6.2 ps | +12.2, +6.1 ps | +15.6, +6.0 ps | +10.3, +6.2 ps | +10.4, +6.1 ps |
| ECO changes | 534 of 36,375 (1.47%) | 487 of 37,228 (1.31%) | 693 of 36,233 (1.91%) | 431 of 36,343 (1.19%) | 575 of 36,318 (1.58%) | 427 of 36,386 (1.17%) |

The clock network power is the sign-off's clock group (clock buffers, gates
and nets) on the workload at TT. It rose by 0.44 mW in 1.2, whose gates were
all of the DC kind and whose leaves were `BUFx16f`; 1.2.2 takes it below
1.1's (above, and *Joliet-XP runs*, t42 to t48), and the SLVT SRAM branches
of 1.2.3 add 0.10 mW.

Open items:

* The top row of each store is mirrored top to bottom (`MX`, `R180`), where
  the first floorplan placed every macro of a store alike (R0 east, MY west).
  The pins still face the router, and *Joliet-XP specification*, section
  "Floorplan", gives the reason; the floorplan check holds the new
  orientations.
* The `clk` registers spread 19.9 ps at SS in the base (205.3 to 225.2),
  within 20 ps by 0.1 ps, and 27.4 ps at FF. The far register groups, which
  set the tree's target, are port registers clocked after the mean, and the
  port budgets count from the mean; their inputs keep most of the hold
  cells. With 1.1 ps of room past the latest gate the spread was 20.7 ps
  (run t64); the 2 ps of release 1.2.4 (run t65) gave 19.9 ps.
* Three macro roots each drive a single row buffer, the named exception to
  release 1.2's second target (above, and *Joliet-XP runs*, t57 to t65).
* `axi_clk` keeps a chain of six `BUFx2` delay buffers ahead of its root,
  after its tree took the levels of the `clk` tree: its 80 registers sit 20
  to 45 µm from its pin. With them, eight `axi_clk` buffers drive a single
  load; *Joliet-XP runs*, t11 to t27, names them and gives their reasons.
* Four mutants survive the testbench (29 of 30 and 17 of 20 are caught), and
  the equivalence checker proved none of them unobservable. The tests that
  each would need are listed in *Joliet-XP own checks*, section "Mutant
  equivalence". The testbench is locked for this release.
* The flit inputs still have one delay cell for most bits, ahead of their
  slots.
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
hold is also checked at FF. The 1.2.4 columns come from run f50 on the routed
run r15 and from run f51 on the ECO e13, and the 1.1 column from runs f24 and
f25 (*Joliet-XP runs*, in `runs/runs.rst`), with the project's own checks on
the same databases. Where the 1.1 column gives two figures, the second is the
ECO's. Releases 1.2 to 1.2.3 are in the tables of the section above.

| Target | Specification | 1.1 (f24, f25) | 1.2.4 base (f50) | 1.2.4 ECO (f51) |
|---|---|---|---|---|
| Core clock `clk` | 1.06 GHz (0.943 ns) at SS with OCV | setup +56.2 ps; +8.3 ps at 515 ps | setup +74.2 ps | setup +15.1 ps (at 515 ps) |
| Configuration clock `axi_clk` | 530 MHz, divided and synchronous | timed with `clk`, tree means 4.5 ps apart at SS | timed with `clk`, tree means 4.2 ps apart at SS (clock report) | timed with `clk` |
| `clk` insertion delay (release 1.2 target) | at most 220 ps at SS, spread within 20 ps | 289.1 ps, 280.0 to 297.2 | 216.8 ps, 205.3 to 225.2 (19.9 ps) | the base's tree |
| Clock network power (release 1.2 target) | below 1.1's at TT on the workload | 3.96 mW | 3.89 mW | 3.89 mW |
| Scan shift | 100 MHz, mode `shift` | setup +5.52 ns | setup +5.49 ns | setup +5.49 ns |
| Hold | no violation at SS and FF | +16.6 and +6.1 ps; +15.6 and +6.1 ps | +9.5 ps (SS), +6.1 ps (FF) | +10.4 ps (SS), +6.1 ps (FF) |
| Mesh port budgets | 425 ps, 515 ps after the ECO | met, and +8.2 ps at 515 ps (timing-515) | met at 425 ps, and at 515 ps with +15.1 ps (timing-515) | met at 515 ps |
| Device, fill and AXI4-Lite budgets | 380, 425 and 755 ps | met | met | met |
| Port-register spread | 5% of the period or 30 ps | 14.1 ps (SS, clock report) | 19.9 ps at SS, 26.4 ps at FF (clock report) | met (sign-off clocks) |
| SRAM clocks ahead of the register mean (own check) | at least 0 ps at every corner | 46.8 ps (SS), 7.8 ps (FF) at least | 55.3 ps (SS), 32.3 ps (TT), 18.3 ps (FF) at least | the base's tree |
| Device port 1 pins | west, then the west half of the north edge | west; north, 46 to 96 µm | west edge | north edge, 46 to 96 µm, same order (eco-pin-order) |
| ECO changes | at most 4% of instances, no logic, clock tree frozen | 534 cells (1.47%) | | 427 cells (1.17%), frozen ports, logic and clock tree pass |
| ECO equivalence | proved equal to the frozen RTL | equiv and rtl pass | equiv and rtl pass | equiv and rtl pass |
| Outline | about 3:2, long sides north and south | 194.616 x 131.220 µm (1.48 to 1) | the same | the same |
| Utilization | 47% | 46.2% routed; 46.3% | 46.2% routed | 46.3% |
| Pin sides and macro orientation | by interface, stores R0 east and MY west | as specified | pin sides as specified; the top row of each store mirrored top to bottom, pins still facing the router (floorplan check) | the same |
| Signal layers | M1 to M7 | M2 to M7, nothing above | the same | the same |
| SLVT share | at most 32% of cells | 0% | 0.1% (the 46 cells of the SRAM clock branches) | 0.1% |
| Static IR drop | 3% per rail, 3 mW per SRAM | 1.25% (VDD), 1.25% (VSS) | 1.14% (VDD), 1.15% (VSS) | 1.14% (VDD), 1.15% (VSS) |
| Mesh output rate | one flit a cycle | 1.000 | 1.000 | 1.000 |
| Device port rate | one line per four cycles | 1.000 | 1.000 | 1.000 |
| Inject port rate, whole stop | one flit a cycle each, six in all (registered L2) | 1.000, 6.000 | 1.000, 6.000 | 1.000, 6.000 |
| Hop latency without contention | at most four cycles | three cycles | three cycles (bench run back_to_back) | the same |
| Size | about 47,000 cells (ceiling 94,000), corrected to about 27,000 | 26,625 synthesized, 34,341 routed | 26,625 synthesized, 34,354 routed | 34,362 routed |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100%, three points excluded with reasons | the same |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| Gate-level bench | every run from random starts | 24 of 24 | 24 of 24 | 24 of 24 |
| DRC, LVS | pass | pass | pass | pass |
| Power on the workload | none | 112.3 mW at TT; 112.4 mW | 112.2 mW at TT, 89.0 mW of it the 18 SRAMs | 112.4 mW |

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

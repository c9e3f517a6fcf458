# Joliet-XP

Joliet-XP is the DAT-channel crosspoint of one stop in the compute die's 8x8
data mesh. It moves 176-bit CHI DAT flits between four mesh links and two
device ports, gathers the read data that ejects at each device port into whole
64-byte lines in 18 SRAM macros, carries two pipeline stages of the home nodes'
288-bit fill bus, and holds its settings and error counters behind an
AXI4-Lite slave. It is one flat level, `joliet_xp`, in ASAP7 at 1.06 GHz.

![Routed layout](doc/joliet_xp.png)

The picture (made by `make readme-picture`) shows the routed base block of
release 1.5 (run r19) without its wires, taps and fill: the two 3 x 3 macro
arrays of the staging stores against the east and west edges, the router in
the centre, and the mesh and fill-bus pins on all four edges.

## Status

This is release 1.5. Each mesh output now spends a credit in the cycle it is
on `tx_credit`, so the credit loop is four cycles and a link with three
credits carries three flits per four cycles, as the requirements ask at
`DEPTH` 3 (release 1.4 gave 0.60 there and 0.80 at `DEPTH` 4). The RTL is
frozen again at `f7bbb69`, and the repository builds four layouts from it: the
base block (run r19), the late port ECO on it (run e16), which moves device
port 1 to the north edge and raises the mesh budgets to 515 ps, and the
write-strobe change of release 1.4 made in metal alone on each (runs m04 and
m05: a configuration write without all four strobes completes with SLVERR
and changes nothing). The write-strobe RTL, model and bench changes are
patches in `eco/`, applied by make to a copy. What each release changed is in
[doc/releases.rst](doc/releases.rst).

Release 1.5 is commit `f782cf7`. `make signoff` on it, in a clean clone with
an empty HOME, rebuilt the four layouts, byte-identical to those of the
checkout, and gave SIGNOFF PASS with the release bars for the base with the
write-strobe change (run f69), the port ECO with it (run f70) and that port
ECO judged by its own rules against that base (run f71), with the own checks
(11 of 11), the ECO checks (5 of 5) and both hand-off folders passing, in 45
minutes. `make signoff-1.3` in a second clean clone signed off the base and
the port ECO without the change: SIGNOFF PASS for the base (run f67) and the
port ECO (run f68), with the own checks, the ECO checks and both hand-off
folders passing, in 70 minutes. The figures are those that the record runs
f62 to f66 wrote to `runs/signoff.csv` on commits `53d4025` and `7e95ba5`,
whose layouts are those of the release. The clock, hold and
hand-off reports are in `runs/clock/`, `runs/hold/` and `runs/handoff/`, and
the change lists of the metal-only change in `runs/metal/`.

After release 1.5 the tests were extended, with no change to the RTL, the
constraints or the layouts. The bench now also runs from non-zero start
states (`make bench-start`: every register, memory and uninitialised variable
at one, then random from seeds 1 and 2, 36 runs, all passing), and the reset
X-check requires the AXI port to take and answer a write and a read. Both are
in CI, each with a `-wrong` target that applies
`tests/cases/lost_reset_axi_request.patch`, the reset taken off the AXI front
end's `request` register, which every CI test passed on `dc800be` because the
bench's registers started at zero as that reset sets them. From ones the
register holds the configuration registers' acknowledge high and the port
takes no transfer: all 12 runs fail (run d03, commit `3d6d0dd`). `.ci/run` on
a clean clone of `93304ff` with an empty HOME passed 13 of 13 steps.

Open items:

* Taking each of the 41 reset assignments out alone (`make lost-reset-probe`,
  run d04, commit `93304ff`), 19 make the bench fail from zero, 3 more only
  from the other starts (`request` among them), and 19 from none. Read from
  the RTL, 16 of those 19 cannot reach an output because the register is
  rewritten before it is read. Three can, and no test shows them yet: without
  their resets `flushed_count` (store 0's bitmap) and `chunk_dropped` (store
  0) keep their start value through a reset that begins before any clock edge
  runs normally, and `FLUSH_DEV0` and `DROP_DEV0` then read twice that value
  (seen with the bench's config run from random seeds 9 and 18, which the
  start list of `bench-start` does not hold); without its reset `response`
  shows its start value on `cfg_bresp` and `cfg_rresp` while `cfg_bvalid` and
  `cfg_rvalid` are low.

* The bench's model judges a device link's state when a chunk is on the rx
  pins, where the RTL judges it, as specified, three or more cycles later at
  ejection. With other random streams `device_link_drop` then expects one drop
  too few (18 of 60 seeds failed on the bench of release 1.4, seed 1 passes).
  The RTL is right; the model is not yet mended (*Joliet-XP runs*, d01).
* Four mutants survive the testbench (29 of 30 are caught, and 17 of 20 in
  control logic), three of them on the write-strobe RTL (18 of 20). The bench
  has a port test for each, which none catches: read from the RTL, three
  change no output and the fourth needs a clock or reset the interface never
  gives (*Joliet-XP own checks*, section "Mutant equivalence").
* The `clk` registers spread 27.0 ps at FF (17.1 ps at SS). Three far macro
  roots and the `axi_clk` delay chain each drive a single load, as named
  exceptions (*Joliet-XP runs*, t11 to t27 and t57 to t65).
* The port ECO keeps 15.7 ps of setup at 515 ps (release 1.4: 33.3 ps); its
  worst paths are flit inputs through a hold cell at the pin.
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
hold is also checked at FF. The previous release, 1.4, comes from runs f59
(base), f60 (ECO) and f61, and the current release, 1.5, from the record runs
f62 (base r19), f63 (ECO e16), f64 to f66 (the write-strobe change, m04 and
m05) and the own checks on the same layouts. A figure is the base's unless it
names the ECO.

| Target | Limit | Previous release, 1.4 | Current release, 1.5 |
|---|---|---|---|
| Core clock `clk` | 1.06 GHz (0.943 ns) at SS with OCV | setup +85.0 ps, in the ECO +33.3 ps (at 515 ps) | setup +90.8 ps, in the ECO +15.7 ps (at 515 ps) |
| Configuration clock `axi_clk` | 530 MHz, divided and synchronous | timed with `clk`, tree means 2.6 ps apart at SS (clock report) | timed with `clk`, tree means 0.3 ps apart at SS |
| `clk` insertion delay (release 1.2 target) | at most 220 ps at SS, spread within 20 ps | 216.6 ps, 204.9 to 224.0 (19.1 ps) | 219.4 ps, 209.0 to 226.1 (17.1 ps), the ECO with the base's tree |
| Clock network power (release 1.2 target) | below 1.1's (3.96 mW) at TT on the workload | 3.86 mW | 3.93 mW routed (4.03 mW at the tree stage) |
| Scan shift | 100 MHz, mode `shift` | setup +5.46 ns | setup +5.46 ns, every chain shifts on the routed netlist |
| Hold | no violation at SS and FF | +12.8 ps (SS), +6.0 ps (FF), in the ECO +14.5 ps (SS), +6.1 ps (FF) | +14.8 ps (SS), +6.1 ps (FF), in the ECO +14.1 ps (SS), +6.0 ps (FF) |
| Mesh port budgets | 425 ps, 515 ps after the ECO | met at 425 ps, and at 515 ps with +17.8 ps (timing-515), the ECO met at 515 ps | met at 425 ps, and at 515 ps with +16.5 ps (timing-515), the ECO met at 515 ps |
| Mesh link rate at `DEPTH` 3 | three flits per four cycles (0.75 a cycle) | 0.60, not met (five-cycle credit loop) | 0.750 (`make bench-depth3`, run d02), 1.000 at `DEPTH` 4 and 5 |
| Device, fill and AXI4-Lite budgets | 380, 425 and 755 ps | met in both layouts, the strobe path with 581 ps to spare | met in all four layouts |
| Port-register spread | 5% of the period or 30 ps | 11.7 ps from the mean at SS, 14.1 ps at FF (clock report) | 10.4 ps from the mean at SS, 10.7 ps at FF |
| SRAM clocks ahead of the register mean (own check) | at least 0 ps at every corner | at least 53.3 ps (SS), 30.1 ps (TT), 16.0 ps (FF) | at least 56.0 ps (SS), 31.1 ps (TT), 16.1 ps (FF) |
| Hold cells (release 1.2 target) | not above 1.1's 1,923 and 1,888 | 1,848 in the base, 1,822 in the ECO | 1,761 in the base, 1,679 in the ECO |
| Spare cells | about 1% of the cell area | 441 cells, 52.3 µm² (0.90%); 6 used, 435 left | the same 441; 6 used by the write-strobe change, 435 left |
| Device port 1 pins | west, then the west half of the north edge | west edge, in the ECO north edge at 46 to 96 µm in the same order | the same (eco-pin-order) |
| ECO changes | at most 4% of instances, no logic, clock tree frozen | 507 cells (1.38%), frozen ports, logic and clock tree pass | 613 cells (1.66%, eco-changes), frozen ports, logic and clock tree pass (f63, f66) |
| ECO equivalence | proved equal to the frozen RTL | equiv and rtl pass in all layouts | equiv and rtl pass in all four layouts, against the patched RTL for the write-strobe change |
| Metal-only change | no cell added, removed, moved or resized | 0 cells, 13 nets routed, 1 and 2 neighbour nets moved aside | 0 cells in both layouts (frozen base_layers), 13 nets routed, no neighbour moved, masks M1 to M7 and V1 to V6 |
| Outline | about 3:2, long sides north and south | 194.616 x 131.220 µm (1.48 to 1) in both layouts | the same |
| Utilization | 47% | 46.4% routed, 46.5% in the ECO | 46.5% routed, 46.5% in the ECO |
| Pin sides and macro orientation | by interface, stores R0 east and MY west | as specified, the top row of each store mirrored with its pins facing the router (floorplan check) | the same |
| Signal layers | M1 to M7 | M2 to M7, nothing above | the same |
| SLVT share | at most 32% of cells | not measured on the routed netlists (the check read the placement netlist) | 0.13% (46 of 34,872 cells in the base, 46 of 35,060 in the ECO, the same in the 1.4 layouts; slvt, eco-slvt) |
| Static IR drop | 3% per rail, 3 mW per SRAM | 1.04% (VDD), 0.96% (VSS) | 0.95% (VDD), 1.14% (VSS) |
| Mesh, device, inject and whole-stop rates | one flit a cycle, one line per four cycles, one flit a cycle each and six in all | 1.000, 1.000, 1.000 and 6.000 in both layouts | the same at `DEPTH` 5 |
| Hop latency without contention | at most four cycles | three cycles (bench run back_to_back) | the same |
| Size | about 47,000 cells (ceiling 94,000), corrected to about 27,000 synthesized | 26,660 synthesized, 34,662 routed, 34,742 in the ECO | 26,944 synthesized (26,966 with the strobe patch), 34,872 routed, 35,060 in the ECO |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100%, three points excluded with reasons |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 17 of 20 | 29 of 30 and 17 of 20 (29 and 18 on the write-strobe RTL) |
| Gate-level bench | every run from random starts | 24 of 24 in both layouts | 24 of 24 in all four layouts |
| DRC, LVS | pass | pass in both layouts | pass in all four layouts |
| Power on the workload | none | 112.1 mW, ECO 112.2 mW | 112.2 mW at TT, ECO 112.3 mW |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks, the test command that `.ci/run` calls |
| `make bench` | the twelve testbench runs on the RTL |
| `make bench-depth3` | the same runs with the block built at `DEPTH` 3, where a mesh link must carry 0.75 flits a cycle |
| `make bench-start`, `make bench-start-wrong` | the same runs from ones and two random start states, and their failure on a lost reset |
| `make lost-reset-probe` | each reset assignment taken out in turn, with the starts from which the bench fails, outside CI (about 6 minutes) |
| `make place` | synthesis, floorplan, power grid, scan, placement and placed timing at 425 and 515 ps |
| `make layout views` | the rest of the flow: clock tree, routing, fill, final database, DEF, netlist, parasitics, GDS and timing views |
| `make eco` | the late ECO on the routed base, with its own final database, GDS and views in `build/eco/` |
| `make signoff` | the release from a clean checkout: the base and port ECO to GDS, the metal-only write-strobe change on each, then the sign-off command with its release bars for the two layouts with the change and the port ECO's rules between them, the own checks, the ECO checks and the hand-off folders |
| `make signoff-1.3` | the same for the base and port ECO without the write-strobe change (the configurations of release 1.3) |
| `make strobe-source`, `make strobe-bench` | the 1.4 copy of the sources with the patches of `eco/` applied, and its bench |
| `make metal-eco` | the metal-only write-strobe change on the base and the port ECO, with each change list |
| `make own-checks`, `make eco-checks` | scan shift, reset-X, SLVT, utilization, clock report and routed timing at 515 ps; the ECO's pin order, changed cells and SLVT share (`strobe-own-checks` and `strobe-eco-checks` on the layouts with the write-strobe change) |
| `make handoff` | the hand-off folders of both layouts, after both sign-offs |
| `make hold-report` | where the hold cells of both layouts are, the port registers' clock and hold, and the `clk` tree's levels |
| `make clock-stages` | each stage of both clock trees of the routed base, with fan-out, cells and delays, and where the insertion delay goes |
| `make clock-power` | the clock network's power at TT by part of the trees, for the routed base and its tree stage, on the workload activity of the last base sign-off |
| `make mutant-equivalence` | the surviving mutants against the frozen RTL in the equivalence checker, outside CI (about 18 minutes) |
| `make model` | the Murphi protocol models, outside CI (needs Debian's `rumur`) |

The project needs the `signoff` command, which is its sign-off, and a machine
with OpenROAD, OpenSTA (`sta`), KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the steps each one runs
are listed in [tools/README.rst](tools/README.rst).

## Hand-off views

`make signoff` ends by writing `build/handoff/strobe_base` and
`build/handoff/strobe_eco` for the layouts with the write-strobe change, and
`make signoff-1.3` writes
`build/handoff/base` and `build/handoff/eco`. Each holds the GDS, the LEF
abstract, Liberty models at SS, TT and FF, the routed netlist, DEF, SPEF, an
SDC for each mode (`func`, `shift`), the pin order, the scan chains, the port
ECO's instance changes and, with the write-strobe change, the metal change list. Each folder's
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

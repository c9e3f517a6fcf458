==============
Joliet-XP runs
==============

Each run that decided something has a row here and a short record below. A
run is named by its stage and a number, and the commit gives the RTL and
scripts it ran on. Slack is at the SS corner (0.63 V, 100 C) with 5% OCV and
28 ps of setup uncertainty. Before the clock tree it uses ideal clocks and
placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 10 10 9 9 8 10 14

   * - Run
     - Commit
     - Stage reached
     - WNS 425 ps
     - WNS 515 ps
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - s01
     - 5de8cbd
     - synthesis
     - +4 ps (estimate)
     - +2 ps (estimate)
     -
     -
     -
     -
     - 4,563 / 4,793 µm² (depth 4 / 5)
   * - p01
     - 2e12476
     - placement
     - -253.9 ps
     - -253.9 ps
     - -40,808.6 ps
     - -1.4 ps
     -
     -
     - 40.3% util.
   * - p02
     - 5b65d86
     - placement
     - -163.5 ps
     - -163.5 ps
     - -2,593.1 ps
     - -1.0 ps
     -
     -
     - 42.4% util.
   * - p04
     - bc433e7
     - placement
     - +101.8 ps
     - +47.9 ps
     - 0
     - -2.0 ps
     -
     -
     - 5,624 µm², 44.5% util.
   * - r01
     - 74ff9ed
     - routed, GDS
     - +45.9 ps
     - +5.4 ps
     - 0
     - +0.3 ps (FF)
     - 0
     - 0
     - 5,986 µm², 46.0% util.
   * - f01
     - 7838954
     - full sign-off of r01
     - +49.5 ps
     -
     - 0
     - +1.4 ps (FF)
     - 0
     - 0
     - 35,453 cells
   * - r02
     - 25f4db5
     - routed, GDS
     - +46.2 ps
     - +14.9 ps
     - 0
     - +7.1 ps (FF)
     - 0
     - 0
     - 6,016 µm², 46.1% util.
   * - f02
     - 25f4db5
     - full sign-off of r02
     - +59.5 ps
     - +14.2 ps (own check)
     - 0
     - +6.9 ps (FF)
     - 0
     - 0
     - 36,222 cells
   * - f03
     - 84133ba
     - full sign-off of r02, SIGNOFF PASS
     - +59.5 ps
     - +14.2 ps (own check)
     - 0
     - +6.9 ps (FF)
     - 0
     - 0
     - 36,222 cells
   * - r03
     - 96077db
     - routed, GDS
     - +40.8 ps
     - +14.3 ps
     - 0
     - +2.7 ps (FF)
     - 0
     - 0
     - 6,314 µm², 47.3% util.
   * - e01
     - fe56e40
     - ECO on r03, routed, GDS
     - +52.1 ps
     - +14.1 ps
     - 0
     - +4.2 ps (FF)
     - 0
     - 0
     - 6,332 µm², 47.4% util.
   * - f04
     - 96077db
     - full sign-off of r03, FAIL (gate-level bench)
     - +52.1 ps
     -
     - 0
     - +2.7 ps (FF)
     - 0
     - 0
     - 39,330 cells
   * - f05
     - fe56e40
     - full sign-off of e01, FAIL (gate-level bench)
     -
     - +16.5 ps
     - 0
     - +2.6 ps (FF)
     - 0
     - 0
     - 39,522 cells
   * - r04
     - 6cdd050
     - routed, GDS, SRAM clocks gated
     - +35.4 ps
     - +11.5 ps
     - 0
     - +7.1 ps (FF)
     - 0
     - 0
     - 6,430 µm², 47.8% util.
   * - e02
     - 6cdd050
     - ECO on r04, routed, GDS
     - +34.4 ps
     - +10.8 ps
     - 0
     - +7.3 ps (FF)
     - 0
     - 0
     - 6,436 µm², 47.8% util.
   * - f06
     - ec502b7
     - full sign-off of r04, SIGNOFF PASS
     - +44.3 ps
     - +11.3 ps (own check)
     - 0
     - +4.8 ps (FF)
     - 0
     - 0
     - 40,835 cells
   * - f07
     - ec502b7
     - full sign-off of e02, SIGNOFF PASS
     -
     - +14.3 ps
     - 0
     - +5.4 ps (FF)
     - 0
     - 0
     - 40,893 cells
   * - f08
     - ed0a7ea
     - full sign-off of r04 against the record, SIGNOFF PASS
     - +44.3 ps
     - +11.3 ps (own check)
     - 0
     - +4.8 ps (FF)
     - 0
     - 0
     - 40,835 cells
   * - f09
     - ed0a7ea
     - full sign-off of e02 against the record, SIGNOFF PASS
     -
     - +14.3 ps
     - 0
     - +5.4 ps (FF)
     - 0
     - 0
     - 40,893 cells
   * - t03
     - e4b5a31 and changes
     - sign-off and hand-off read-back, before the release
     - +44.3 ps
     - +14.3 ps (ECO)
     - 0
     - +4.8 ps (FF)
     - 0
     - 0
     - 40,835 cells
   * - r05
     - e362df5
     - routed, GDS, release 1.0 (rebuilt in f10 to f17)
     - +35.4 ps
     - +11.5 ps
     - 0
     - +7.1 ps (FF)
     - 0
     - 0
     - 6,430 µm², 47.8% util.
   * - e03
     - e362df5
     - ECO on r05, routed, GDS, release 1.0
     - +34.4 ps
     - +10.8 ps
     - 0
     - +7.3 ps (FF)
     - 0
     - 0
     - 6,436 µm², 47.8% util.
   * - f10
     - e362df5
     - release candidate sign-off of r05, SIGNOFF PASS
     - +44.3 ps
     - +14.1 ps (own check)
     - 0
     - +4.8 ps (FF)
     - 0
     - 0
     - 40,835 cells
   * - f11
     - e362df5
     - release candidate sign-off of e03, SIGNOFF PASS
     -
     - +14.3 ps
     - 0
     - +5.4 ps (FF)
     - 0
     - 0
     - 40,893 cells
   * - f12
     - e362df5
     - f10 from a clean checkout, SIGNOFF PASS
     - +44.3 ps
     - +14.1 ps (own check)
     - 0
     - +4.8 ps (FF)
     - 0
     - 0
     - 40,835 cells
   * - f13
     - e362df5
     - f11 from a clean checkout, SIGNOFF PASS
     - 
     - +14.3 ps
     - 0
     - +5.4 ps (FF)
     - 0
     - 0
     - 40,893 cells
   * - f14
     - faff017
     - release 1.0 sign-off of the base, SIGNOFF PASS
     - +44.3 ps
     - +14.1 ps (own check)
     - 0
     - +4.8 ps (FF)
     - 0
     - 0
     - 40,835 cells
   * - f15
     - faff017
     - release 1.0 sign-off of the ECO, SIGNOFF PASS
     - 
     - +14.3 ps
     - 0
     - +5.4 ps (FF)
     - 0
     - 0
     - 40,893 cells
   * - f16
     - faff017
     - f14 from a clean checkout, SIGNOFF PASS
     - +44.3 ps
     - +14.1 ps (own check)
     - 0
     - +4.8 ps (FF)
     - 0
     - 0
     - 40,835 cells
   * - f17
     - faff017
     - f15 from a clean checkout, SIGNOFF PASS
     - 
     - +14.3 ps
     - 0
     - +5.4 ps (FF)
     - 0
     - 0
     - 40,893 cells

s01: first synthesis and the choice of depth
============================================

The whole RTL was synthesized at depth 4 and 5 against 943 ps at SS with the
mesh budgets at 515 ps. Depth 4 gave 29,157 cells (8,587 flops) and depth 5
gave 30,186 (9,323 flops), both by the synthesizer's layout estimate within
a few picoseconds of the clock. Neither is near the planned 47,000 cells, so
depth 5, the nearer, was chosen and the planned size was corrected in the
specification rather than the design padded.

The estimate's worst paths named two faults. The path from the eject register
through the 128:1 bitmap lookup into the write enables of nine macros had 12
gates and an x1 gate driving 31 fF, and the store's group counts had 15 to 19
levels. At the ECO's 515 ps budget the ``tx_credit`` pin reached the far
input's credit register with -53 ps after a private placement.

p01 and p02: first placements
=============================

p01 placed the depth-4 netlist on the plan's 200 x 133 µm die with slew repair
only. Its 931 failing endpoints all ended in the store (-253.9 ps on the
flush count), and ``mesh_e_tx_credit`` to ``u_inj1.credit`` had +63.3 ps at
425 ps and -26.7 ps at 515 ps.

Three RTL changes followed: a write stage in the store, so that every macro
write pin is driven from a flop; a running count of open entries in place of
the group counts; and a register on each ``tx_credit`` pin, which lengthens
the credit loop to five cycles and is covered by depth 5 (design review, row
R10). p02 placed that RTL, still with slew repair only::

    Startpoint: u_eject0.out_flit[142]$_DFF_P_
    Endpoint: u_store0.write_bank[3]$_DFF_P_
      5   11.2  181.7  150.4  150.4 ^ .../QN (SDFHx1_ASAP7_75t_R)
     16   16.2  205.3  116.9  465.5 ^ _30874_/Y (INVx1_ASAP7_75t_L)
                            -163.5   slack (VIOLATED)

The remaining 18 failing endpoints were the lookup into the new write stage,
with x1 cells driving up to 16 loads: a sizing problem, not logic depth.

p04: setup repair against the 515 ps budget
===========================================

Detailed placement now runs setup repair with the mesh budgets at 515 ps,
which binds every mesh port path harder than 425 ps, and the die moved to
194.616 x 131.220 µm (the outline of *Joliet-XP specification*, section
"Utilization and outline"). A run repaired at 425 ps (p03) had left five
endpoints at -20.4 ps under the 515 ps what-if, on the route compute from
``mesh_n_rx_flit[133]`` into the credit register.

.. list-table::
   :header-rows: 1

   * - Figure
     - p02
     - p04
   * - worst setup slack, 425 ps
     - -163.5 ps
     - +101.8 ps
   * - worst setup slack, 515 ps
     - -163.5 ps
     - +47.9 ps
   * - failing endpoints, 515 ps
     - 20
     - 0
   * - utilization as placed
     - 42.4% (200 x 133 µm)
     - 44.5% (194.6 x 131.2 µm)

Hold at placement uses ideal clocks and is not meaningful before the tree.

r01: clock tree, routing and GDS
================================

Both trees are built in one call. The ``axi_clk`` root gets six delay buffers,
which bring its registers' mean arrival within 0.8 ps of ``clk``'s at SS. The
macros' clock pins are taken off the tree and hung on a branch that starts
beside the tree's first buffer, so they are clocked 50.5 to 75.4 ps ahead of
the registers at SS and 12.3 to 36.0 ps at FF. After the tree the constraints
are read again and setup is repaired at SS, and hold at SS and FF, against
the 515 ps budget. 3,312 hold buffers were added, most of them at input ports,
whose minimum input delay of 0 counts from the mean clock arrival.

The first detailed route left 1,589 violations, all at store 0's inner macro
columns, where an M5 track passed within 6 nm of the pin edges and its via
reached the macro's own supply stripes. The floorplan now moves each macro
column by whole sites until the nearest M5 tracks clear the pins by 10 nm,
and the route ends with no violation. Sign-off's first run on it failed the
port-buffer rule on 82 configuration ports, and ``buffer_ports`` was added to
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
   * - setup at SS, 425 / 515 ps (flow extraction)
     - +45.9 / +5.4 ps
   * - hold at FF (two corners in one session)
     - +0.3 ps
   * - router violations, antenna
     - 0, 0
   * - utilization after routing
     - 45.97%
   * - cells after routing
     - 35,453

f01: first full sign-off
========================

The whole sign-off ran on r01 (``signoff run signoff/joliet_xp.toml -j 8
--record``, 38 minutes). 25 checks passed, among them bench, coverage (100%
of lines and branches with three exclusions), mutants (28 of 30, 17 of 20),
equivalence, rtl, crossings, slack in both modes at SS, TT and FF (setup
+49.5 ps, hold +1.4 ps), clocks, electrical, routing, DRC and LVS. Three
failed::

    FAIL  structure  fail unread_input: 28 unread inputs not listed under [[allow]]
    FAIL  gatesim    fail synth/test=random,seed=1: ... flit 1 from I1 left at S, route says W
    FAIL  ir         fail drop/VDD: 13.057 % (at most 3), 91.4 mV at u_store0.u_ram_b3_lo.u_macro

The unread inputs are the configuration port's byte offsets, protection type,
write strobes and reserved data bits, which the interface ignores; they are
now listed with that reason.

The gate-level failures came from the simulator: it computed four AND terms
of input pins in the netlists once at time 0 and never again, because the
bench wrote those pins only through a virtual interface. The RTL has no such
term, and the netlists are proved equal to it. The bench now copies each
driven pin into a module variable by an event-controlled process, and all 48
gate runs of each netlist passed in a trial with sign-off's own build.

The static drop is 13% on each rail at 179 mW, of which the macros take 160
mW: each SRAM's Liberty view charges 1.345 pJ on every clock edge (5.7 mW at
1.06 GHz), and sign-off adds the limits' 3 mW to that. The feed was already
over the whole length of every M9 strap, so the drop builds up in the lower
grid, above all in the 0.12 µm M5 straps over the macros.

The project's own timing check at 515 ps, with each corner loaded alone as
sign-off does, found one hold miss of -0.4 ps at FF (``mesh_w_rx_flit[87]``
into the west input's slot 0), which the flow's two-corner session had read as
+0.3 ps.

r02: power grid and hold margin
===============================

The grid was rebuilt from the currents that f01's drop analysis gave per
segment (*Joliet-XP specification*, section "Power"): wider M5 straps and M6
and M7 straps of their own over every macro, M7 at 10.8 µm, M8 at 5.4 µm and
M9 at 10.8 µm with 18 pins a rail. A trial build read 1.18% and 1.24% of
drop in sign-off, against 13.06% and 13.21% before. M6 over the macros kept
the core's pitch, because a 5.4 µm pitch there raised global-route congestion
over the stores from 180 to 826 and M6 is the only horizontal signal layer
over a macro column.

The hold margin rose from 5 to 12 ps and setup is repaired 10 ps past zero.
At 10 ps a trial read -0.3 ps of FF hold after extraction, and at 15 ps it
added about 2,750 cells. A trial with the new margins ended detailed routing
with 6 violations, where the router joined pins of one net on a macro with
an M5 jumper whose vias broke spacing to the macro's supply stripes. A V4 cut
blockage just inside each macro's pin edge removed them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - setup at SS, 425 / 515 ps (flow extraction)
     - +45.9 / +5.4 ps
     - +46.2 / +14.9 ps
   * - hold at FF, flow / corner alone
     - +0.3 / -0.4 ps
     - +7.1 / +7.3 ps
   * - detailed route time, violations
     - 121 s, 0
     - 32 s, 0
   * - cells after routing, utilization
     - 35,453, 45.97%
     - 36,222, 46.09%

f02: full sign-off of r02
=========================

Every check that failed in f01 passed: structure, gatesim (24 of 24 runs on
the two netlists) and ir (1.18% on VDD and 1.24% on VSS at 182.7 mW). One
check failed, and by a fault of the run, not of the design::

    FAIL  exceptions   fail reasons: 1 of 6 exceptions have no reason ...: set_false_path at constraints/func.sdc:92

``constraints/func.sdc`` was edited while the run was going (four lines added
for the hand-off views), so the check paired the exception read at the start
with the file's lines at the end. f01 passed the same exception with the same
comment. The layout was rebuilt by that edit too, with the same figures to
0.1 ps, and its GDS was written again before the next run. f03 repeats the
whole run on the unchanged files.

.. list-table::
   :header-rows: 1

   * - Figure
     - f01
     - f02
   * - setup slack, SS / hold slack, FF
     - +49.5 / +1.4 ps
     - +59.5 / +6.9 ps
   * - static drop, VDD / VSS
     - 13.06% / 13.21%
     - 1.18% / 1.24%
   * - gate-level runs passing
     - 16 of 24
     - 24 of 24
   * - power on the workload
     - 179.5 mW
     - 182.7 mW

t01: SRAM clock gating, a trial not landed
==========================================

f01 showed that the 18 SRAMs draw 160 of the 179 mW: their Liberty view
charges 1.345 pJ on every edge of ``rclk`` and ``wclk``, and both clocks ran
every cycle. A trial put a clock gate in the ``staging_ram`` wrapper on each
macro clock, enabled by the read or write enable, and hung the gates' clock
inputs on the macro branch in place of the pin buffers. Under the workload a
data bank is read and written once a line, so the gates would cut the macros'
clock energy to about a third, some 65 mW.

With a root of its own on the clock port beside the tree's first buffer and
ICGx4 gates driving the pins, the trial read after the clock tree::

    clock tree repaired ff: clk 167.5 ps (159.0 to 180.3), ..., macros -1.6 to 38.3 ps before the clk mean
    repair: 4649 hold buffers

Hanging the gates straight on the port net kept the lead (16 to 55 ps at FF)
but loaded the port and moved the register tree from 268 to 333 ps. Neither
was good enough to land with the time left, and the grid of r02 meets the drop
limit without the gates, so the change stays open (README, Status).
The gates landed later with the pin buffers' places and a stronger gate
(run r04).

f03: the block signed off
=========================

The whole sign-off ran again on the layout of r02 with every input left
unchanged during the run (``signoff run signoff/joliet_xp.toml -j 8``, 37
minutes on 8 cores), and compared its main figures with those that f02 wrote
to ``runs/signoff.csv``. The summary lines of its report::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 56 s
    PASS  size         2 of 2 items passed, 57 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 79 s
    PASS  placement    4 of 4 items passed, 168 s
    PASS  crossings    4 of 4 items passed, 193 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  bench        16 of 16 items passed, 335 s
    PASS  coverage     6 of 6 items passed, 342 s
    PASS  grid         7 of 7 items passed, 392 s
    PASS  lvs          7 of 7 items passed, 452 s
    PASS  parasitics   3 of 3 items passed, 458 s
    PASS  electrical   13 of 13 items passed, 458 s
    PASS  corners      11 of 11 items passed, 459 s
    PASS  slack        42 of 42 items passed, 460 s
    PASS  rtl          6 of 6 items passed, 562 s
    PASS  macros       7 of 7 items passed, 794 s
    PASS  power        4 of 4 items passed, 804 s
    PASS  routing      5 of 5 items passed, 892 s
    PASS  gatesim      24 of 24 items passed, 1052 s
    PASS  ir           2 of 2 items passed, 1153 s
    PASS  drc          3 of 3 items passed, 1408 s
    PASS  mutants      2 of 2 items passed, 1489 s
    PASS  exceptions   3 of 3 items passed, 2197 s
    PASS  clocks       16 of 16 items passed, 2198 s
    PASS  constrained  19 of 19 items passed, 2198 s
    PASS  sdc          21 of 21 items passed, 2203 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_mesh_flits_per_cycle=1 bench_lines_per_4_cycles=1 synth_cells=25932 die_area_um2=25538 core_area_um2=24149 cell_area_um2=6015.6 wire_length_um=5.1063e+05 power_mw=182.68 period_ns=0.943 setup_slack_ns=0.059486 hold_slack_ns=0.006861 timed_endpoints=44464 exceptions=6 excepted_endpoints=24 max_delays_ns=11.886
    SIGNOFF PASS joliet_xp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was left out: the five checks that print N/A have nothing to judge in
a flat block on ASAP7 without hardened blocks, frozen views or planted faults.
The project's own checks (``make own-checks``, eleven targets) passed on the
same database, and each of their ``-wrong`` targets failed its check as
intended.


r03: the second plan review's fixes, routed
===========================================

The RTL of 69a9b0a synchronizes the assertion of both resets and gives each
inject port a third slot (*Joliet-XP design review*, rows R12 and R14). The
flow and its settings are those of r02, and the run was repeated from a clean
build of 96077db with the same layout, byte for byte in the DEF.

The third slots add 364 flops and two clock gates. The tree of ``clk`` grew
by about 20 ps and built a skew of 18.4 ps where r02's had 11.7 ps, so the
macros, whose branch is fixed, now lead the register mean by 67 to 108 ps at
SS. A tree with ``-max_skew`` at 10 ps came out the same, because the bound
did not bind, and one at 30 ps needed as many hold buffers. The hold buffers
doubled. Counted by the register they feed, nearly all sit on the mesh input
buffers, which take their pins' data against the mean clock arrival with a
minimum delay of 0 ps, and the 12 ps hold margin gives most of these bits one
buffer each. The cells and their area grew by 9% and 5%.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - setup at SS, 425 / 515 ps (flow extraction)
     - +46.2 / +14.9 ps
     - +40.8 / +14.3 ps
   * - hold at FF (flow)
     - +7.1 ps
     - +2.7 ps
   * - ``clk`` tree at SS, mean (range)
     - 268.6 ps (263.4 to 275.2)
     - 288.0 ps (279.5 to 296.9)
   * - hold buffers after the tree, after global routing
     - 2,486, 1,611
     - 4,992, 1,158
   * - cells after routing, utilization
     - 36,222, 46.09%
     - 39,330, 47.33%

The worst hold path at FF after routing runs from ``fill_in_data[233]`` to
``u_fill1.out_data[233]``. Its register is clocked 27 ps after the arrival
that the input's budget counts from, and
the hold repair at the global routes left it at 0.0 ps, which extraction
raised to +2.7 ps. It passes, but with little margin, and a fresh
look at the hold repair of the input ports is left open.


e01: the late ECO on r03
========================

``make eco`` ran ``flow/eco.tcl`` on the routed database of r03 in 28 s, and
the final stage, GDS and views in under a minute more. Before repair, with
the pins moved and each port's cell beside its pin, the worst setup path at
SS missed by 44.1 ps and hold at FF by 19.7 ps, all on the inject buffer of
port 1: the new pins lie nearer to it than the old ones, so the port buffers
now drive its 176 inputs over a long wire and the short side of each input
lost its hold. A first try repaired hold with the base's margin at every end
that met it narrowly too, which added 907 hold buffers across the block and
changed 3.65% of the cells. Repairing only the ends that miss the margin
(``-hold_missed_only``) took that down to 1.42%.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - e01
   * - setup at SS, 425 / 515 ps (flow extraction)
     - +40.8 / +14.3 ps
     - +52.1 / +14.1 ps
   * - hold at FF (flow)
     - +2.7 ps
     - +4.2 ps
   * - cells changed, fill aside
     -
     - 586 of 41,364 (1.42%): 192 added, 121 resized, 273 moved
   * - nets rerouted, router violations
     -
     - 978, 0
   * - cells after routing, utilization
     - 39,330, 47.33%
     - 39,522, 47.40%

Both routed netlists were proved equal to the RTL (``make
equivalence-final`` and ``make equivalence-eco``, 17 s each).


f04 and f05: the bench judged the gate-level runs too early
===========================================================

Both sign-offs ran side by side (``signoff run ... -j 7 --record``, 39 and 38
minutes). Every check passed but the gate-level bench, which failed all 24
runs on both netlists, from random start states and from all ones::

    FAIL  gatesim      0 of 24 items passed, 1466 s
            fail synth/test=workload: fails from seed2, ones: ... cycle 1: tx N: flit granted while the link was inactive
    SIGNOFF FAIL joliet_xp (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL joliet_xp_eco (not signed off): 28 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults, record

With the asynchronous clear gone, a netlist's handshake outputs keep their
random start values until c2 of the power-on reset, and the bench's reset
model started as if out of reset, so it judged them from cycle 1. RTL runs
passed because their flops start at 0. The bench now judges nothing, and its
far ends react to nothing, until the power-on reset has acted in each domain
(run f06).

The other figures of the two runs, from their summaries:

.. list-table::
   :header-rows: 1

   * - Figure
     - f04 (base)
     - f05 (ECO)
   * - setup slack (SS), hold slack (FF)
     - +52.1 ps, +2.7 ps
     - +16.5 ps at 515 ps, +2.6 ps
   * - power on the workload
     - 183.2 mW
     - 183.4 mW
   * - frozen (ECO only)
     -
     - 7 of 7 items passed
   * - bench rate figures
     - inject 1.000, stop 6.000, mesh 1.000, lines 1.000
     - the same


r04 and e02: the SRAM clocks gated
==================================

Each macro clock pin now has a clock gate in the ``staging_ram`` wrapper,
enabled by that port's write or read enable. The clock tree script takes the
36 gates off the register tree and hangs them on the macro branch where the
pin buffers stood, which is the arrangement of trial t01. With ``ICGx4`` gates
the macros still led the register mean by 12.8 to 50.3 ps at FF after the
tree, because the register tree of r03 is about 10 ps later than t01's. The
review of the change (*Joliet-XP design review*, row R16) found three macro
clock pins at 61 to 63 ps of slew at TT, over the 60 ps limit, which the
sign-off does not see because it counts register pins only. ``ICGx8DC`` gates
drive them within 50 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - setup at SS, 425 / 515 ps (flow extraction)
     - +40.8 / +14.3 ps
     - +35.4 / +11.5 ps
   * - hold at FF (flow)
     - +2.7 ps
     - +7.1 ps
   * - macro lead over the register mean at FF (clock report)
     - 19.7 to 54.0 ps
     - 11.0 to 55.5 ps
   * - largest clock-pin slew at TT (clock report)
     - 38.3 ps
     - 50.0 ps
   * - hold buffers after the tree, after global routing
     - 4,992, 1,158
     - 5,678, 2,059
   * - cells after routing, utilization
     - 39,330, 47.33%
     - 40,835, 47.81%

In the build with ``ICGx4`` gates the hold buffers that feed only macro pins
rose from 60 to 128 with the smaller lead. The rest of the added hold buffers
were not counted by the register they feed. The ECO on r04 (e02)
changed 442 of 42,869 cells (1.03%: 58 added, 135 resized, 249 moved) and ended
at +10.8 ps of setup at 515 ps and +7.3 ps of hold at FF in the flow. Both
routed netlists were proved equal to the RTL (``make equivalence-final`` and
``make equivalence-eco``), and the own checks and ECO checks passed on both.


f06 and f07: the base and the ECO signed off
============================================

Both sign-offs ran side by side on the layouts of r04 and e02, rebuilt from a
clean build folder, with the testbench that waits for the power-on reset
(``signoff run ... -j 7 --record``, 38 and 35 minutes). They wrote their
figures to ``runs/signoff.csv``, so the record check had nothing to compare.
The summary lines of the base::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 39 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  placement    4 of 4 items passed, 104 s
    PASS  crossings    4 of 4 items passed, 148 s
    PASS  grid         7 of 7 items passed, 168 s
    PASS  rtl          6 of 6 items passed, 276 s
    PASS  lvs          7 of 7 items passed, 390 s
    PASS  parasitics   3 of 3 items passed, 405 s
    PASS  electrical   13 of 13 items passed, 406 s
    PASS  corners      11 of 11 items passed, 407 s
    PASS  slack        36 of 36 items passed, 408 s
    PASS  coverage     6 of 6 items passed, 459 s
    PASS  bench        16 of 16 items passed, 557 s
    PASS  equiv        6 of 6 items passed, 638 s
    PASS  macros       7 of 7 items passed, 733 s
    PASS  power        4 of 4 items passed, 1036 s
    PASS  routing      5 of 5 items passed, 1117 s
    PASS  ir           2 of 2 items passed, 1322 s
    PASS  gatesim      24 of 24 items passed, 1501 s
    PASS  drc          3 of 3 items passed, 1580 s
    PASS  mutants      2 of 2 items passed, 1645 s
    PASS  exceptions   3 of 3 items passed, 2252 s
    PASS  clocks       16 of 16 items passed, 2252 s
    PASS  constrained  19 of 19 items passed, 2252 s
    PASS  sdc          21 of 21 items passed, 2255 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_inject_flits_per_cycle=1 bench_stop_flits_per_cycle=6 bench_mesh_flits_per_cycle=1 bench_lines_per_4_cycles=1 synth_cells=26625 die_area_um2=25538 core_area_um2=24149 cell_area_um2=6430.4 wire_length_um=5.1911e+05 power_mw=112.57 period_ns=0.943 setup_slack_ns=0.044319 hold_slack_ns=0.004764 timed_endpoints=46022 exceptions=6 excepted_endpoints=8 max_delays_ns=11.886
    SIGNOFF PASS joliet_xp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of the ECO::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 57 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 80 s
    PASS  design       14 of 14 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 261 s
    PASS  placement    4 of 4 items passed, 274 s
    PASS  crossings    4 of 4 items passed, 298 s
    PASS  grid         7 of 7 items passed, 356 s
    PASS  rtl          6 of 6 items passed, 361 s
    PASS  frozen       7 of 7 items passed, 370 s
    PASS  coverage     6 of 6 items passed, 370 s
    PASS  bench        16 of 16 items passed, 404 s
    PASS  macros       7 of 7 items passed, 406 s
    PASS  parasitics   3 of 3 items passed, 434 s
    PASS  electrical   13 of 13 items passed, 435 s
    PASS  corners      11 of 11 items passed, 442 s
    PASS  slack        36 of 36 items passed, 446 s
    PASS  lvs          7 of 7 items passed, 534 s
    PASS  routing      5 of 5 items passed, 754 s
    PASS  power        4 of 4 items passed, 1078 s
    PASS  ir           2 of 2 items passed, 1265 s
    PASS  gatesim      24 of 24 items passed, 1386 s
    PASS  drc          3 of 3 items passed, 1560 s
    PASS  mutants      2 of 2 items passed, 1624 s
    PASS  exceptions   3 of 3 items passed, 2100 s
    PASS  clocks       16 of 16 items passed, 2100 s
    PASS  constrained  19 of 19 items passed, 2100 s
    PASS  sdc          21 of 21 items passed, 2103 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_inject_flits_per_cycle=1 bench_stop_flits_per_cycle=6 bench_mesh_flits_per_cycle=1 bench_lines_per_4_cycles=1 synth_cells=26625 die_area_um2=25538 core_area_um2=24149 cell_area_um2=6436 wire_length_um=5.34e+05 power_mw=112.85 period_ns=0.943 setup_slack_ns=0.014344 hold_slack_ns=0.005402 timed_endpoints=46022 exceptions=6 excepted_endpoints=8 max_delays_ns=11.886
    SIGNOFF PASS joliet_xp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's frozen check kept the ports, the logic, the clock tree, the outline
and every pin outside device port 1 (7 of 7 items), and counted 58 cells
added, 135 resized and 351 moved, a moved cell that was also resized being
counted in both. ``make eco-changes`` counts each cell once: 442 of 42,869
(1.03%). The gated macro clocks took the power under the workload from 183.2
to 112.6 mW (the macros from 160 to 89.0 mW), and the drop is 1.27% on each
rail, at the port buffers of the east edge. The mutant runs left four
survivors, listed in the report, and no test was added for them, because by
reasoning (not proved) none changes an output:

* ``partner_up`` of device port 0 not reset: it only feeds ``active``
  together with ``up_out``, which resets to 0 and stays low until software
  sets ``CTRL.enable``, many cycles after ``partner_up`` has followed
  ``up_in`` again.
* Bit 0 of ``low_cycles`` reset to 1: ``up_out`` could rise a cycle early
  only if ``CTRL.enable`` were set within three cycles of the reset, and the
  first AXI request is taken four ``axi_clk`` edges after it.
* The flush counter's clock-gate enable held high: the counter then loads
  its own value whenever nothing is counted.
* The arbiter stage's change term held high: the stage then reloads the same
  winner from unchanged bits.

The project's own checks (``make own-checks``, eleven targets, and ``make
eco-checks``, four) passed on the same databases, and each ``-wrong`` target
failed its check as intended. ``.ci/run`` on a clean clone of ecd7485 with an
empty HOME passed its eight steps in 6 minutes.


t02: one delay cell for each flit input, a trial not landed
===========================================================

Most of r04's 8,400 hold cells sit in front of the mesh and inject buffer
slots, one for each slot's flop, because an input's least delay is 0 ps
against the mean clock arrival. A trial put one ``HB1xp67`` delay cell on
each flit input bit ahead of its slot flops, before the hold repair of the
clock tree step, so that route compute kept the undelayed net. It delayed 931
bits. The repair still added 4,721 hold cells after the tree (5,678 in r04)
and 1,936 after global routing, because one delay cell gave too little for
the slots clocked latest, and the routed block lost hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - trial
   * - hold cells after the tree, after global routing
     - 5,678, 2,059
     - 931 + 4,721, 1,936
   * - cells after routing
     - 40,835
     - 40,211
   * - setup at SS, 425 / 515 ps, hold at SS / FF (flow)
     - +35.4 / +11.5, +13.9 / +7.1 ps
     - +50.9 / +7.8, -0.5 / -0.9 ps

The saving of 624 cells did not pay for the lost margin, so the trial was
not landed. A delay sized for each bit's latest slot, or input registers
clocked a little early, remain open (README, Status).


f08 and f09: both layouts against the record
============================================

Both sign-offs ran again on commit ed0a7ea, on the same databases as f06 and
f07, without ``--record``, so the record check compared the main figures with
those that f06 and f07 wrote to ``runs/signoff.csv`` (39 and 34 minutes, side
by side). Every figure equalled its record::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS joliet_xp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS joliet_xp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults



t03: the hand-off read back against sign-off
============================================

Before the release both layouts were rebuilt from an empty build folder on
commit e4b5a31 with the changes of the release in the working tree, and both
sign-offs ran on them (SIGNOFF PASS, 29 and 30 passed, record 19 of 19). The
testbench fix of ``wait_cycles`` landed while they ran, so their bench checks
may have read either version. The runs served to compare the first hand-off
SDCs with sign-off, one mode and corner a session in OpenSTA.

The first read-back of the base took the layout tool's own extraction
(``final.spef``) and read the worst setup at SS 9.3 ps below sign-off's. The
worst path was the same (``dev0_rel_ready`` to the clock gate of
``u_store0.u_skid.gen_slot[1]``), and each cell on it was slower: the port
net ``net222`` had 8.10 fF where sign-off's SPEF has 7.64 fF. The layout
tool's extraction of the routed DEF gave the same 8.10 fF, and OpenROAD's
extraction of that DEF with the kit's rules and cut resistances equalled
sign-off's SPEF line for line. The views and the hand-off therefore take
OpenROAD's extraction (``flow/extract.tcl``).

The shift SDC then read back 3.7 ns more setup slack than sign-off and 34 ps
more hold. The kit's clock gates hold their clock arc on
``(ENA) + (!ENA * SE)``, and OpenSTA stops the clock at a gate whose ``SE`` is
held at 1, so every gated register went untimed. The read-back now drops the
condition in a run-time copy of each SEQ Liberty, as sign-off does.

.. list-table:: Read-back of the base against sign-off (ps)
   :header-rows: 1

   * - Figure
     - sign-off
     - layout tool's SPEF, kit Liberty
     - OpenROAD's SPEF, gate arcs without the condition
   * - ``func`` setup at SS
     - 44.3
     - 35.0
     - 42.6
   * - ``func`` hold at FF
     - 4.8
     - 7.1
     - 4.8
   * - ``shift`` setup at SS (ECO)
     - 5,479.5
     - 9,156.2
     - 5,479.9

The remaining gap of up to 1.8 ps comes from the reference pins. Sign-off
takes the register nearest the mean at each corner alone, and the hand-off
SDC names one pin for all three corners. The own checks on the final
database (clock report, timing at 515 ps) now read the extracted SPEF too.


f10 to f13: the release candidate
=================================

``make signoff`` ran on commit e362df5 twice side by side, in the team's
build folder (f10, f11) and in a fresh clone with an empty HOME (f12, f13).
Each rebuilt both layouts from the RTL in 8 minutes (r05 and e03) and took
an hour in all. Both gave SIGNOFF PASS for the base and the ECO with the
release bars, 11 of 11 own checks, 4 of 4 ECO checks and both hand-off
folders. The two builds wrote byte-identical DEFs. The clone ran without the
lock folder beside it, so its lock check was not applicable.

The manifest gave the time of the DEF copied into the folder as the layout's
routing time, and the ECO's folder called its layout "eco". Both were fixed in
2d930f5, and the release ran again.


f14 to f17: release 1.0
=======================

``make signoff`` ran on commit faff017 twice side by side, each in a fresh
clone with its own build folder (f14 and f15, then f16 and f17 with an empty
HOME). Each rebuilt r05 and e03 from the RTL, ran both sign-offs with the
release bars (``--release -j 8``), the own checks, the ECO checks and the
hand-off, and took 68 minutes. Every step passed in both. The two builds
wrote byte-identical DEFs, and their GDS and SPEF files differ only in their
time stamps. The summary lines of f14, the base::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  size         2 of 2 items passed, 28 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 35 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  crossings    4 of 4 items passed, 126 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  placement    4 of 4 items passed, 190 s
    PASS  bench        16 of 16 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  rtl          6 of 6 items passed, 279 s
    PASS  coverage     6 of 6 items passed, 289 s
    PASS  parasitics   3 of 3 items passed, 311 s
    PASS  electrical   13 of 13 items passed, 311 s
    PASS  corners      11 of 11 items passed, 312 s
    PASS  slack        36 of 36 items passed, 316 s
    PASS  lvs          7 of 7 items passed, 346 s
    PASS  macros       7 of 7 items passed, 390 s
    PASS  power        4 of 4 items passed, 702 s
    PASS  routing      5 of 5 items passed, 826 s
    PASS  gatesim      24 of 24 items passed, 941 s
    PASS  ir           2 of 2 items passed, 1083 s
    PASS  drc          3 of 3 items passed, 1158 s
    PASS  mutants      2 of 2 items passed, 1210 s
    PASS  exceptions   3 of 3 items passed, 1648 s
    PASS  clocks       16 of 16 items passed, 1649 s
    PASS  constrained  19 of 19 items passed, 1650 s
    PASS  sdc          21 of 21 items passed, 1652 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS joliet_xp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and the last lines of f15, the ECO::

    PASS  frozen       7 of 7 items passed, 287 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS joliet_xp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The goals now hold ``die_area_um2`` (25,538 µm², at most 25,538), and the
record check found all 19 recorded figures equal to those of f06 and f07. The
clones have no lock folder beside them, so their lock check was not
applicable. ``signoff lock`` in the team's checkout of the same commit gave
``LOCK PASS``, and f10 there passed the lock check (2 of 2 items).

.. list-table:: Release 1.0 (f14 and f15)
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - setup at SS, func
     - +44.3 ps (425 ps budgets)
     - +14.3 ps (515 ps budgets)
   * - hold at SS, FF
     - +14.4, +4.8 ps
     - +12.7, +5.4 ps
   * - setup in shift at SS
     - +5.48 ns
     - +5.48 ns
   * - static drop, VDD and VSS
     - 1.28%, 1.27%
     - 1.28%, 1.27%
   * - power on the workload (TT)
     - 112.5 mW, 89.0 mW in the SRAMs
     - 112.8 mW
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - own checks
     - 11 of 11
     - 4 of 4 ECO checks
   * - timing-515 (own check), setup at SS, hold at FF
     - +14.1 ps, +4.8 ps
     -
   * - ECO changes, each cell once
     -
     - 58 added, 135 resized, 249 moved: 442 of 42,869 (1.03%)

The manifests of both hand-off folders of f14 are in ``runs/handoff/``, as
``scripts/handoff_manifest.py`` wrote them. Each SDC read back within 1.8 ps
of sign-off's worst setup and hold slack in both modes at every corner, and
``make handoff-wrong`` saw the read-back fail on a ``clk`` period of 1000 ps
and on a port that the block lacks.

The testbench's ``wait_cycles`` now counts bench cycles (commits ddb0ca2 and
d16819c). Run with the old helper and a check of the cycle count, all 12
runs failed in Verilator at the first early return (``wait_cycles(16)
returned in cycle 60, expected 61``), while the four-state simulator passed
them. One case had been set up around the early return: the short ``rst_n``
pulse of ``resets`` started on the wrong ``axi_clk`` phase in the four-state
simulator, and it now skips one ``clk`` edge when ``axi_clk`` is high. No
verdict changed: the bench passed 12 of 12, the gate-level bench 24 of 24, and
the mutants were caught as before, with the same four survivors.

``.ci/run`` on a clean clone of f5d5ef1, which records these runs, passed its
eight steps with an empty HOME in 4.4 minutes.

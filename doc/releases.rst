==================
Joliet-XP releases
==================

Joliet-XP is the DAT-channel crosspoint of one stop in the compute die's 8x8
data mesh, one flat level (``joliet_xp``) in ASAP7 at 1.06 GHz. Every release
builds two layouts from the same RTL and scripts: the base block, and the late
ECO on it, which moves device port 1 to the north edge and raises the mesh
budgets to 515 ps. Releases 1.0 to 1.4 have the RTL of release 1.0, frozen
at commit ``ec502b7``, and the outline of 194.616 x 131.220 µm stands in the
locked limits (``die_area_um2`` at most 25,538 µm²). Releases 1.1 to 1.2.4
change the flow that lays this RTL out, above all its clock trees and hold
cells. Release 1.3 adds spare cells, and release 1.4 changes one function with
them in metal alone, through a patch of the RTL on a copy. Release 1.5 changes
the mesh transmitter so that a link meets its rate at every legal depth,
freezes the RTL again at ``f7bbb69``, and lays out all four layouts anew.

Each release was signed off by ``make signoff`` in a clean clone with an empty
HOME, and the sign-off command with its release bars gave SIGNOFF PASS for
both layouts. To rebuild a release, check out its commit and run
``make signoff``. From release 1.4 on, ``make signoff`` signs off the
layouts with the write-strobe change, and ``make signoff-1.3`` the base and
port ECO without it (the layouts of release 1.3 in that release). The runs named below are recorded in *Joliet-XP runs*, and
the figures of releases 1.1 to 1.2.4 are compared in section "Figures by
release" below. The newest release comes first.


Release 1.5
===========

Release 1.5 is commit ``f782cf7``, signed off by ``make signoff`` in runs
f69 (base with the write-strobe change, m04), f70 (port ECO with it, m05) and
f71 (the port ECO's rules between them), and by ``make signoff-1.3`` in runs
f67 (base r19) and f68 (port ECO e16), with the figures that the record runs
f62 to f66 wrote. It changes the
transmitter of each mesh output: a credit on ``tx_credit`` is spent by a
grant in the cycle it arrives, so the credit loop is four cycles and a link
carries ``min(1, L/4)`` flits a cycle with ``L`` credits, three per four
cycles at ``DEPTH`` 3 as the requirements ask, where the registered pin of
releases 1.0 to 1.4 gave 0.60 (run d02). The pin enters every grant, count
and input update last (*Joliet-XP specification*, section "Credit loop";
*Joliet-XP design review*, rows R10 and C1 to C5). Because this is a change of
logic after RTL freeze, neither the port ECO nor a metal-only change can carry
it: the RTL is frozen again at ``f7bbb69``, and the base, the port ECO and the
write-strobe change on each are laid out and signed off anew.

The flow changed in two places, both in the ``clk`` and ``axi_clk`` trees
(runs r17, r18, t70). The ``axi_clk`` delay buffers are trimmed cell by cell
to meet the ``clk`` mean, and the balance target is the latest gate's mean
with no room above it. The own checks now read each layout's routed netlist
for the SLVT share and the scan shift, and the utilization check the final
database. The bench runs at ``DEPTH`` 3 as well (``make bench-depth3``, in
CI), and its workload holds each mesh link to the required rate.

.. list-table:: Release 1.4 and release 1.5
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.4 (f59, f60)
     - 1.5 (f62, f63)
   * - Mesh link at ``DEPTH`` 3, 4 and 5 (reset credit limit)
     - 0.60 (run d02), 0.80 and 1.0 flits a cycle (``min(1, L/5)``)
     - 0.750 (``make bench-depth3``), 1.0 (link model) and 1.000
       (``make bench``)
   * - Synthesized cells (``synth_cells``), flops
     - 26,625, 10,018
     - 26,944, 10,014
   * - Routed cells, base and ECO
     - 34,662, 34,742
     - 34,872, 35,060
   * - Standard-cell area, base and ECO
     - 6,098.0, 6,104.6 µm²
     - 6,106.9, 6,123.0 µm²
   * - Setup at SS, base at 425 ps and ECO at 515 ps
     - +85.0 ps, +33.3 ps
     - +90.8 ps, +15.7 ps
   * - Setup of the base at 515 ps (``timing-515``)
     - +17.8 ps
     - +16.5 ps
   * - Hold at SS and FF, base and ECO
     - +12.8 and +6.0 ps, +14.5 and +6.1 ps
     - +14.8 and +6.1 ps, +14.1 and +6.0 ps
   * - ``clk`` insertion at SS, least to most, spread
     - 216.6 ps, 204.9 to 224.0, 19.1 ps
     - 219.4 ps, 209.0 to 226.1, 17.1 ps
   * - ``clk`` insertion at FF, least to most, spread
     - 126.5 ps, 110.8 to 138.9, 28.1 ps
     - 127.0 ps, 110.9 to 137.9, 27.0 ps
   * - ``axi_clk`` mean from the ``clk`` mean at SS
     - 2.6 ps
     - 0.3 ps
   * - Clock network power at TT, routed and at the tree stage
     - 3.863 and 3.956 mW
     - 3.927 and 4.030 mW
   * - Clock buffers, gates, wire (routed)
     - 481 (120.7 µm²), 135 (73.6 µm²), 24,190 µm
     - 481 (121.4 µm²), 135 (79.0 µm²), 23,856 µm
   * - HB hold cells, base and ECO
     - 1,848, 1,822
     - 1,761, 1,679
   * - Port ECO changes (ECO check on the final DEFs)
     - 507 (1.38%)
     - 613 (1.66%)
   * - SLVT cells (routed netlists)
     - not measured there
     - 46 in each layout (0.13%)
   * - Metal-only change: neighbours moved aside, wire added
     - 1 and 2, 249 and 251 µm
     - none, 244 and 242 µm
   * - Power at TT on the workload, base
     - 112.14 mW
     - 112.16 mW
   * - Static IR drop, VDD and VSS
     - 1.04%, 0.96%
     - 0.95%, 1.14%

Every release 1.2 target still holds: the ``clk`` mean is below 220 ps at SS
with a spread within 20 ps, the routed clock network draws less than 1.1's
3.96 mW, the hold cells are fewer than 1.1's 1,923 and 1,888, and the port
ECO changes 1.66% of the cells with the clock tree and logic frozen. The
port ECO's setup at 515 ps fell from +33.3 to +15.7 ps; its worst paths are
flit inputs into the north input's slots through a hold cell at the pin, not
the credit pins. The write-strobe change used the same six spares of
``grid1_0`` in both layouts.


Release 1.4
===========

Release 1.4 is commit ``028e839``, signed off by ``make signoff`` in runs f59
(base m01), f60 (port ECO m03) and f61 (the port ECO's rules between them),
with the figures that the record runs f54 to f56 wrote. It changes one
function after RTL freeze, in metal alone: a
configuration write without all four strobes completes with SLVERR and changes
nothing (*Joliet-XP interface*, section "Access rules"). Its layouts are the
1.3 base and port ECO with the change made by ``flow/metal_eco.tcl`` from six
spare cells (*Joliet-XP specification*, section "Write-strobe ECO"). The RTL,
reference model and bench changes are patches in ``eco/`` on a copy of the
sources, so ``rtl/`` and ``tb/`` are those of 1.3.

.. list-table:: The metal-only change, base (m01) and port ECO (m03)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.4 base
     - 1.4 port ECO
   * - Spares used
     - six in cluster ``grid1_0``, 2.1 to 3.6 µm from ``core_lost``
     - the same six by name
   * - Cells added, removed, moved or resized
     - 0 (sign-off ``[frozen]`` ``base_layers``: 0 changes)
     - 0
   * - Nets added, with changed connections, moved aside
     - 6, 7, 1
     - 6, 7, 2
   * - Wire added
     - 249 µm, most on M4 (80 µm) and M6 (102 µm)
     - 251 µm, most on M4 (102 µm) and M6 (99 µm)
   * - Masks that differ
     - M1 to M7, V1 to V6
     - M1 to M7, V1 to V6
   * - Strobe path into ``core_lost``
     - hold +50.6 ps at FF, setup +581 ps at SS (flow's own timing)
     - as the base

The reference for equivalence is the synthesis of the patched copy, and the
sign-off's RTL check reads the patched RTL. The first RTL patch held
``core_lost`` in READ, REQUEST and RESPONSE where the layouts load the
refusal as well. No input sequence tells them apart, but both checks compare
next states in every state and failed (run q01). The patch now keeps a
refused beat with a lost core in every state (run q02).


Release 1.3
===========

Release 1.3 is commit ``b79ca2f``, signed off by ``make signoff-1.3`` in runs
f57 (base r16) and f58 (port ECO e15), with the figures that the record runs
f52 and f53 wrote. It puts 441 spare cells (52.3 µm², 0.90% of the standard
cells) into
the base, in 28 clusters at the units where a late change is likeliest and on
a grid over the core, with a buffer on each ``cfg_wstrb`` pin (*Joliet-XP
specification*, section "Spare cells"). The function is that of release 1.2.4,
and the port ECO is made again on the new base by ``make eco``. The spare clock
gates join the ``clk`` tree after its branches are formed, so that the tree
keeps its groups (runs t66 to t68), and the last routed repair now mends slew
ahead of hold, because the port ECO's new wires had loaded a long fill-bus net
past the slew limit (run t69). The bench has a test for each of the four
surviving mutants, none of which it catches (*Joliet-XP own checks*, section
"Mutant equivalence").

.. list-table:: Release 1.2.4 and release 1.3
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.2.4 (f50, f51)
     - 1.3 (f52, f53)
   * - Spare cells
     - none
     - 441 in 52.3 µm²: 56 INVx1, 32 BUFx2 (4 on the strobes), 56 NAND2x1,
       56 NOR2x1, 28 each of NAND3x1, AOI21x1, OAI21x1, AOI22x1, AO22x1,
       XOR2x1 and TIELOx1, 9 ICGx1, 36 DFFHQNx1
   * - Routed cells, base and ECO
     - 34,354, 34,362
     - 34,662, 34,742
   * - Standard-cell area, base and ECO
     - 6,053.2, 6,054.8 µm²
     - 6,098.0, 6,104.6 µm²
   * - Routed utilization, base and ECO
     - 46.2%, 46.3%
     - 46.4%, 46.5%
   * - Setup at SS, base at 425 ps and ECO at 515 ps
     - +74.2 ps, +15.1 ps
     - +85.0 ps, +33.3 ps
   * - Hold at SS and FF, base
     - +9.5 ps, +6.1 ps
     - +12.8 ps, +6.0 ps
   * - Hold at SS and FF, ECO
     - +10.4 ps, +6.1 ps
     - +14.5 ps, +6.1 ps
   * - ``clk`` insertion at SS, least to most, spread
     - 216.8 ps, 205.3 to 225.2, 19.9 ps
     - 216.6 ps, 204.9 to 224.0, 19.1 ps
   * - ``clk`` insertion at FF, least to most, spread
     - 127.3 ps, 112.0 to 139.5, 27.5 ps
     - 126.5 ps, 110.8 to 138.9, 28.1 ps
   * - ``clk`` at the tree stage, SS, placement parasitics
     - 227.2 ps, 216.2 to 238.4
     - 227.7 ps, 215.9 to 242.4
   * - Clock network power at TT, routed and at the tree stage
     - 3.885 and 3.976 mW
     - 3.863 and 3.956 mW
   * - Clock buffers, gates, wire
     - 472 (119.5 µm²), 135 (75.7 µm²), 24,267 µm
     - 481 (120.7 µm²), 135 (73.6 µm²), 24,190 µm, the 9 spare gates aside
   * - HB hold cells, base and ECO
     - 1,821 (119.5 µm²), 1,752 (115.6 µm²)
     - 1,848 (121.9 µm²), 1,822 (120.7 µm²)
   * - Port ECO changes (ECO check on the final DEFs)
     - 427 (1.17%)
     - 507 (1.38%): 100 added, 20 removed, 147 resized, 240 moved
   * - Power at TT on the workload, base
     - 112.23 mW
     - 112.14 mW

Every release 1.2 target still holds: the ``clk`` mean is below 220 ps at SS
with a spread within 20 ps, the clock network draws less than 1.1's 3.96 mW,
the hold cells are fewer than 1.1's 1,923 and 1,888, the port ECO changes
1.38% of the cells with the clock tree and logic frozen and is proved
equivalent to the frozen RTL, and device port 1 keeps its pin order. The
spares moved the placed cells by 0.6 µm on average at their legalization and
lengthened the estimated wire by 2% (run t66), and the routed setup came out
10.8 ps better than 1.2.4's.


Release 1.2.4
=============

Release 1.2.4 is commit ``706c819``. Its layouts are the base r15 and the ECO
e13, signed off in runs f50 and f51 with the figures that the record runs f48
and f49 wrote on commit ``2be73e5``. It closes the last open point of release
1.2, the hold cells on the SRAMs' pins, with these changes to the ``clk``
tree:

* Each of the far store's three rows of macros has its own root at the clock
  pin. The three roots are stacked at the store's place in the row of roots,
  where one root used to drive a shared trunk of 170 µm to all three rows, so
  no row's trunk carries the others' wire and buffers. The near store, whose
  trunk reaches 96 µm, keeps one root. Each of the three far roots drives a
  single row buffer at the far end of its trunk. This is an exception to the
  rule that no buffer above the gates drives a single load, beside the
  ``axi_clk`` delay chain (*Joliet-XP runs*, t57 to t65).
* The macro roots are ``BUFx12_SL``, with half the input of ``BUFx24``. The
  clock port's driver is weak, and two more ``BUFx24`` inputs there made the
  whole register tree 12 ps later at SS (run t58).
* The router's per-net layer rule keeps the trunks on M6 and M7. Left free,
  one trunk ran 88 µm on M5 and its row came 9.6 ps later at FF (run t61).
* The register tree's balance target is at least 2 ps past the latest gate at
  its fastest size. The latest gates are those of the north input and the
  fill bus, whose registers take the flits from the ports, and the input
  ports' hold counts from the mean. With 1.1 ps of room the HB cells rose to
  2,040 and the ``clk`` registers spread 20.7 ps at SS (run t64). With 2 ps
  there are 1,821 HB cells and the spread is 19.9 ps (run t65).

Against release 1.2.3:

* No hold cell drives a macro pin alone in the base or in the ECO, where
  1.2.3 had 15 and 14 and 1.1 had 65. The macros lead the ``clk`` register
  mean by 55.3 to 86.0 ps at SS, 32.3 to 62.3 ps at TT and 18.3 to 48.2 ps at
  FF (52.4 to 87.4, 28.1 to 62.5 and 12.8 to 47.5 ps in 1.2.3), and the far
  store's rows lead by at least 18.3 ps at FF (12.8 ps in 1.2.3). Release
  1.2's fourth target is met, and with it all seven of its targets. The
  second target holds with two named exceptions, the three far macro roots
  and the ``axi_clk`` delay chain.
* The delay cells stay below those of 1.1, with 1,821 (119.5 µm²) in the base
  and 1,752 (115.6 µm²) in the ECO, where 1.2.3 had 1,792 and 1,662 and 1.1
  had 1,923 and 1,888. The hold report gives the flit inputs' worst hold at
  FF as +6.1 and +6.4 ps (+6.4 and +6.7 ps in 1.1).
* The clock network draws 3.89 mW at TT on the workload in both layouts
  (3.88 mW in 1.2.3, 3.96 mW in 1.1), with 472 clock buffers in 119.5 µm², 135
  gates in 75.7 µm² and 24,267 µm of clock wire.


Release 1.2.3
=============

Release 1.2.3 is commit ``e75d0d2``, with the layouts r14 and e12 and the runs
f44 to f47. It clocks the SRAM branches of the ``clk`` tree with SLVT cells,
and the routed repairs choose the port budgets' reference on the extracted
parasitics (runs t51 to t54). Against release 1.2.2:

* The macros lead the ``clk`` register mean by 52.4 to 87.4 ps at SS, 28.1 to
  62.5 ps at TT and 12.8 to 47.5 ps at FF (28.8 to 64.1, 13.2 to 46.4 and 4.8
  to 36.7 ps in 1.2.2). The hold cells that drive macro pins alone fell from 89
  to 15 in the base and from 85 to 14 in the ECO (65 in 1.1). The delay cells in
  all fell from 1,885 to 1,792 (116.2 µm²) in the base and from 1,823 to 1,662
  (108.4 µm²) in the ECO (runs t52 and t54). Release 1.2.4 took out the 15
  that were left.
* The routed block keeps 6.2 ps of hold at FF in sign-off in the base and in
  the ECO (5.8 and 6.0 ps in 1.2.2). The hold report gives the flit inputs'
  worst hold at FF as 6.4 and 6.5 ps (6.4 and 6.7 ps in 1.1) (run t54).
* The clock network draws 3.88 mW at TT on the workload in both layouts. This
  is 0.10 mW more than in 1.2.2, for the SLVT branch, and still below the
  3.96 mW of 1.1.


Release 1.2.2
=============

Release 1.2.2 is commit ``3a32f87``, with the layouts r13 and e11 and the runs
f38 to f41. It balances the ``clk`` tree for power, mirrors the top row of
macros in each store and repairs hold once more on the mended block's own
extraction (runs t42 to t50). Against release 1.2.1:

* The sign-off's power check gives the clock network 3.78 mW at TT on the
  workload in the base and in the ECO, where 1.1 drew 3.96 mW and 1.2.1
  4.40 mW. By part (``make clock-power``), the register tree's gates fell
  from 0.45 to 0.36 mW, its leaves from 2.71 to 2.24 mW and its branches from
  0.52 to 0.48 mW. The tree has 470 clock buffers in 119.9 µm², 135 gates in
  74.9 µm² and 24,022 µm of clock wire, where 1.2.1 had 520 buffers in
  162.8 µm², its 135 gates in 87.1 µm² and 24,651 µm of wire. Its ``clk``
  mean is 216.1 ps at SS, 206.4 to 223.2 (runs t42 to t48).
* The SRAM clocks lead the ``clk`` register mean by 28.8 to 64.1 ps at SS,
  13.2 to 46.4 ps at TT and 4.8 to 36.7 ps at FF, and the own clock report
  passes. In 1.2.1 the top row of ``u_store0`` lagged by 3.6 ps at FF. The
  hold cells that drive macro pins alone fell from 149 to 89 in the base and
  from 161 to 85 in the ECO (65 in 1.1) (run t49).
* The record of t49 (f36) had kept 3.9 ps of hold at FF on a flit input after
  the mend stage's sizing. The last repair brings the base to 5.8 ps and the
  ECO to 6.0 ps (run t50).


Release 1.2.1
=============

Release 1.2.1 is commit ``8d395f9``, with the layouts r10 and e08 and the runs
f32 to f35. It trims the hold cells on the routed block (runs t28 to t39).

The routed stage takes out each repair cell that drives one pin where its path
keeps more hold slack than its delay plus the routed margin, judged on
figures read before any change. ``flow/route_mend.tcl`` then repairs hold on
a new extraction, sizes the delay cells down, and turns the port buffers that
the repair had made delay cells back into ``BUFx2`` where the margin holds.
The ECO leaves hold to these routed stages. The base has 1,778 delay cells in
115.8 µm², where 1.2 had 2,354 and 1.1 had 1,923 in 128.9 µm².


Release 1.2
===========

Release 1.2 is commit ``5d1b346``, with the layouts r09 and e07 and the runs
f28 to f31. It replaces the layout tool's ``clk`` tree by one that
``flow/clock_tree.tcl`` builds from the data flow (runs t11 to t27, f26 and
f27).

* ``make clock-stages`` gives each stage of both trees, from the pin to the
  registers, with its fan-out, cells and delays, and where the mean insertion
  delay goes. The reports of the 1.1, 1.2 and 1.2.1 bases are in
  ``runs/clock/``, and the hold reports in ``runs/hold/``. On 1.1 it showed
  143 ps of the 289 ps in four to seven buffer levels above the gates, eight
  buffers there driving a single load, and 85 of the 96 gates driving a
  single root buffer.
* Above the gates no ``clk`` buffer drives a single load. Each gate is sized
  for its leaves (``ICGx1`` to ``ICGx8DC``), stands at their centre and drives
  them directly. The tree is balanced on the global routes, priced by the
  kit's extraction rules, and the routed block repairs setup at the run's
  mesh budget between two passes of hold repair.
* The reason for the routed hold margin now rests on this project's own runs,
  and the hold report has the project's style.


Release 1.1
===========

Release 1.1 is commit ``de1da9e``, with the layouts r07 and e05 and the runs
f22 to f25. It takes out most of the hold delay cells of 1.0. The base has
1,923 of them (129 µm²), where 1.0 had 8,043 (492 µm²).

* ``make hold-report`` traced the hold cells of 1.0 (run t04). 5,606 of the
  8,617 hold cells, buffers included, stood in front of scan inputs, each fed
  from a flop behind another clock gate, and the flow padded ends that
  already met its margin. The scan chains now keep to one clock gate for as
  long as they can (1,505 of 9,998 hops change gate, where 6,653 did). Only
  the ends that miss the margin are repaired, the scan inputs with 5 ps of
  margin and every other path with 12 ps. A last repair on the routed block
  reads the parasitics that sign-off extracts and aims 6 ps past zero (runs
  t05 to t10). A release candidate with 3 ps there (runs f18 to f21) passed
  sign-off but kept only 2.8 ps of hold at FF, and was not released.
* The ECO times its moved nets on their own global routes (run t08).
* The four surviving mutants were put to the equivalence checker
  (``make mutant-equivalence``, *Joliet-XP own checks*), and none was proved
  equivalent.

*Joliet-XP runs*, section "f22 to f25: release 1.1", compares the figures of
1.0 and 1.1. Besides the figures in section "Figures by release", runs f24
and f25 gave 1.1 these results against the targets. Scan shift kept +5.52 ns
of setup, the port registers spread 14.1 ps at SS (clock report), the
``clk`` and ``axi_clk`` tree means were 4.5 ps apart at SS, no cell was SLVT,
and the static drop was 1.25% on VDD and 1.25% on VSS.


Release 1.0
===========

Release 1.0 is commit ``faff017``, with the layouts r05 and e03 and the runs
f14 to f17. Its RTL is that of commit ``ec502b7``, frozen there. Since the
layouts of ``ec502b7`` were signed off (runs f06 to f09), the outline has
joined the limits, and the hand-off views with their stand-alone SDCs and
manifests and the integration notes have been added. The testbench's
``wait_cycles``, which could return a cycle early in Verilator, now counts
bench cycles. The views' parasitics come from the same extractor as
sign-off's, because the layout tool's own extraction read setup 9.3 ps worse
(run t03). The figures of 1.0 are in *Joliet-XP runs*, section "f14 to f17:
release 1.0".


Figures by release
==================

The tables give the figures of each release from 1.1 to 1.2.4 (later
releases compare with the one before in their own sections), from its release
sign-off runs and from ``make clock-stages``, ``make clock-power`` and
``make hold-report`` on the same layouts (``runs/clock/`` and
``runs/hold/``). The ECO has the clock trees of its base.

.. list-table:: Base block
   :header-rows: 1

   * - Figure
     - 1.1 base (f24)
     - 1.2 base (f30)
     - 1.2.1 base (f34)
     - 1.2.2 base (f40)
     - 1.2.3 base (f46)
     - 1.2.4 base (f50)
   * - ``clk`` insertion at SS, least to most
     - 289.1 ps, 280.0 to 297.2
     - 215.7 ps, 208.6 to 225.1
     - 215.8 ps, 209.0 to 225.5
     - 216.1 ps, 206.4 to 223.2
     - 215.6 ps, 205.2 to 222.8
     - 216.8 ps, 205.3 to 225.2
   * - ``clk`` insertion at TT, least to most
     - 218.3 ps, 210.2 to 226.3
     - 158.2 ps, 147.8 to 169.2
     - 158.2 ps, 147.8 to 169.5
     - 158.7 ps, 147.9 to 167.2
     - 158.6 ps, 146.9 to 168.1
     - 159.3 ps, 145.6 to 170.1
   * - ``clk`` insertion at FF, least to most
     - 178.6 ps, 169.9 to 188.5
     - 126.4 ps, 113.6 to 138.7
     - 126.4 ps, 113.6 to 138.9
     - 126.8 ps, 112.0 to 136.9
     - 126.9 ps, 111.3 to 137.7
     - 127.3 ps, 112.0 to 139.5
   * - ``axi_clk`` insertion at SS, TT, FF
     - 293.7, 211.5, 164.3 ps
     - 214.7, 157.9, 125.0 ps
     - 214.6, 157.8, 124.9 ps
     - 212.6, 156.2, 123.4 ps
     - 213.2, 156.6, 123.7 ps
     - 212.7, 156.2, 123.4 ps
   * - ``axi_clk`` spread at SS, TT, FF
     - 2.8, 4.6, 4.9 ps
     - 7.7, 6.0, 5.2 ps
     - 7.7, 6.0, 5.2 ps
     - 8.7, 6.6, 5.8 ps
     - 8.4, 6.4, 5.5 ps
     - 8.5, 6.6, 5.7 ps
   * - ``clk`` buffer levels above and below the gates
     - 3 to 7 above (4 for 7,699 registers), 0 to 3 below
     - 2 above (root, branch), 1 below (leaf); 4 and none for the 484 ungated registers
     - the same
     - the same
     - the same
     - the same
   * - Clock gates by kind
     - 96 ``ICGx1`` over the registers
     - 79 DC, 17 ``ICGx1`` and ``ICGx2``
     - the same
     - 50 DC, 46 plain ``ICGx1`` to ``ICGx5``
     - 52 DC, 44 plain; the SRAMs' 36 gates SLVT
     - 52 DC, 44 plain; the SRAMs' 36 gates SLVT
   * - Clock buffers, their area
     - 599, 153.9 µm²
     - 520, 162.8 µm²
     - the same
     - 470, 119.9 µm²
     - 470, 119.2 µm²
     - 472, 119.5 µm²
   * - Clock gates, their area
     - 135, 51.2 µm²
     - 135, 87.1 µm²
     - the same
     - 135, 74.9 µm²
     - 135, 75.7 µm²
     - 135, 75.7 µm²
   * - Clock wire, routed
     - 23,991 µm
     - 24,651 µm
     - 24,651 µm
     - 24,022 µm
     - 24,011 µm
     - 24,267 µm
   * - Clock network power, workload power at TT
     - 3.96 mW, 112.3 mW
     - 4.40 mW, 113.0 mW
     - 4.40 mW, 112.6 mW
     - 3.78 mW, 112.1 mW
     - 3.88 mW, 112.2 mW
     - 3.89 mW, 112.2 mW
   * - SRAM clocks' lead on the register mean, SS and FF
     - 46.8 to 100.2 ps, 7.8 to 59.9 ps
     - 20.1 to 63.0 ps, -3.7 to 35.9 ps
     - 20.3 to 63.0 ps, -3.6 to 35.9 ps
     - 28.8 to 64.1 ps, 4.8 to 36.7 ps
     - 52.4 to 87.4 ps, 12.8 to 47.5 ps
     - 55.3 to 86.0 ps, 18.3 to 48.2 ps
   * - Hold delay cells (``HB*``), area
     - 1,923, 129 µm²
     - 2,354, 158 µm²
     - 1,778, 116 µm²
     - 1,885, 121 µm²
     - 1,792, 116 µm²
     - 1,821, 120 µm²
   * - The same with the repair's buffers
     - 2,189, 152 µm²
     - 3,148, 225 µm²
     - 2,054, 139 µm²
     - 2,118, 141 µm²
     - 2,028, 138 µm²
     - 2,069, 142 µm²
   * - Hold cells that drive macro pins only
     - 65
     - 361
     - 149
     - 89
     - 15
     - 0
   * - Flit inputs' worst hold at FF (hold report)
     - +6.4 ps
     - +7.3 ps
     - +7.0 ps
     - +5.9 ps
     - +6.4 ps
     - +6.1 ps
   * - Routed cells
     - 34,341
     - 35,194
     - 34,199
     - 34,311
     - 34,286
     - 34,354
   * - Standard-cell area
     - 6,046 µm²
     - 6,173 µm²
     - 6,095 µm²
     - 6,051 µm²
     - 6,068 µm²
     - 6,053 µm²
   * - Routed utilization (target 47%)
     - 46.2%
     - 46.7%
     - 46.4%
     - 46.2%
     - 46.3%
     - 46.2%
   * - Setup at SS
     - +56.2 ps (425 ps), +8.2 ps at 515 ps (timing-515)
     - +53.3 ps (425 ps), +11.9 ps at 515 ps (timing-515)
     - +52.3 ps (425 ps), +14.5 ps at 515 ps (timing-515)
     - +69.7 ps (425 ps), +11.6 ps at 515 ps (timing-515)
     - +107.2 ps (425 ps), +17.8 ps at 515 ps (timing-515)
     - +74.2 ps (425 ps), +15.1 ps at 515 ps (timing-515)
   * - Hold at SS, FF
     - +16.6, +6.1 ps
     - +17.8, +5.8 ps
     - +16.6, +6.0 ps
     - +15.6, +5.8 ps
     - +8.5, +6.2 ps
     - +9.5, +6.1 ps

.. list-table:: ECO
   :header-rows: 1

   * - Figure
     - 1.1 ECO (f25)
     - 1.2 ECO (f31)
     - 1.2.1 ECO (f35)
     - 1.2.2 ECO (f41)
     - 1.2.3 ECO (f47)
     - 1.2.4 ECO (f51)
   * - ``clk`` insertion at SS, FF
     - the base's
     - 215.8, 126.4 ps
     - the base's
     - the base's
     - the base's
     - the base's
   * - Clock network power, workload power at TT
     - 3.96 mW, 112.4 mW
     - 4.40 mW, 112.9 mW
     - 4.40 mW, 112.6 mW
     - 3.78 mW, 112.2 mW
     - 3.88 mW, 112.4 mW
     - 3.89 mW, 112.4 mW
   * - Hold delay cells (``HB*``), area
     - 1,888, 127 µm²
     - 2,475, 166 µm²
     - 1,794, 116 µm²
     - 1,823, 118 µm²
     - 1,662, 108 µm²
     - 1,752, 116 µm²
   * - Hold cells that drive macro pins only
     - not counted
     - not counted
     - 161
     - 85
     - 14
     - 0
   * - Flit inputs' worst hold at FF (hold report)
     - +6.7 ps
     - +7.2 ps
     - +6.8 ps
     - +6.0 ps
     - +6.5 ps
     - +6.4 ps
   * - Routed cells
     - 34,494
     - 35,296
     - 34,401
     - 34,337
     - 34,388
     - 34,362
   * - Standard-cell area
     - 6,059 µm²
     - 6,179 µm²
     - 6,111 µm²
     - 6,054 µm²
     - 6,078 µm²
     - 6,055 µm²
   * - Routed utilization (target 47%)
     - 46.3%
     - 46.8%
     - 46.5%
     - 46.3%
     - 46.4%
     - 46.3%
   * - Setup at SS
     - +8.3 ps (515 ps)
     - +11.9 ps (515 ps)
     - +17.9 ps (515 ps)
     - +12.2 ps (515 ps)
     - +19.5 ps (515 ps)
     - +15.1 ps (515 ps)
   * - Hold at SS, FF
     - +15.6, +6.1 ps
     - +15.4, +6.2 ps
     - +12.2, +6.1 ps
     - +15.6, +6.0 ps
     - +10.3, +6.2 ps
     - +10.4, +6.1 ps
   * - ECO changes
     - 534 of 36,375 (1.47%)
     - 487 of 37,228 (1.31%)
     - 693 of 36,233 (1.91%)
     - 431 of 36,343 (1.19%)
     - 575 of 36,318 (1.58%)
     - 427 of 36,386 (1.17%)

The clock network power is the sign-off's clock group (clock buffers, gates
and nets) on the workload at TT. It rose by 0.44 mW in 1.2, whose gates were
all of the DC kind and whose leaves were ``BUFx16f``. Release 1.2.2 took it
below the power of 1.1 (*Joliet-XP runs*, t42 to t48), and the SLVT SRAM
branches of 1.2.3 added 0.10 mW.

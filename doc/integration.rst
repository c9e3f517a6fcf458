===============================
Joliet-XP integration notes
===============================

Joliet-XP is the DAT-channel crosspoint of one stop of the 8x8 data mesh, one
flat hard block (``joliet_xp``) in ASAP7 at 1.06 GHz. The compute die places
64 copies of it and joins each to its four mesh neighbours, its two L2 slices,
the fill bus of its column and the configuration network. These notes tell
you what you need to do that. The ports and their protocols are in
*Joliet-XP interface*, and how the block works in *Joliet-XP specification*.

Every figure below names the run of *Joliet-XP runs* that measured it. The
release 1.5 runs are f69 (base with the write-strobe change), f70 (port ECO
with it) and f71 (the port ECO's rules between them), made by ``make
signoff`` on the release commit ``f782cf7``, and f67 and f68 (base and port
ECO without the change), made by ``make signoff-1.3`` on the same commit;
their figures are those of the record runs f62 to f66. The release 1.4 runs
are f59 (base), f60 (ECO) and f61 (the ECO's rules against the 1.4 base), made
by ``make signoff`` on the release commit ``028e839``.
Release 1.3 was signed off in runs f57 and f58 by ``make signoff-1.3`` on
commit ``b79ca2f``, and release 1.2.4 in runs f50 and f51 on commit
``706c819``. Release 1.2.3 was signed off in runs f46 and
f47 on commit ``e75d0d2``, release 1.2.2 in runs f40 and f41 on commit
``3a32f87``, release 1.2.1 in runs f34 and f35 on commit
``8d395f9``, release 1.2 in runs f30 and f31 on commit
``5d1b346``, release 1.1 in runs f24 and f25 on commit ``de1da9e``, and
release 1.0 in runs f14 and f15 on commit ``faff017``; ``make signoff`` on
any of these commits rebuilds it.


Changes in release 1.5, since release 1.4
=========================================

Release 1.5 changes the transmitter of each mesh link and lays the block out
again. The ports, the outline, the pin places, the constraints and the
write-strobe change of release 1.4 stay as they were.

* A pulse on ``mesh_*_tx_credit`` can now be spent by a grant in the cycle it
  arrives, so its flit is on ``tx_flit`` two cycles after the credit, one
  cycle earlier than in 1.4. The credit loop is four cycles long: a link with
  the reset credit limit carries three flits per four cycles at ``DEPTH`` 3
  and one a cycle at 4 and 5 (*Joliet-XP specification*, section "Credit
  loop"). At the shipped depth of 5 the rates are those of 1.4.
* ``tx_credit`` now feeds the allocator, the counts and the inputs' read
  pointers and credit registers in its own cycle. Its budget is unchanged,
  425 ps (515 ps in the ECO revision), and the routed base keeps +16.5 ps of
  setup at 515 ps (run r19).
* After a core reset, set ``CTRL.enable`` in a write of its own and flush a
  device port only once no chunk of an abandoned read can still arrive (see
  "Resets"). The block behaves as in 1.4; the sequence in 1.4's documents
  could deliver stale data.
* Both layouts are new: the timing models, abstract, netlist, DEF, SPEF and
  GDS, and the scan chains, stitched again by place. Replace all of them
  together. The ``clk`` insertion delay is 219.4 ps at SS (1.4: 216.6 ps),
  and ``axi_clk`` meets it within 0.3 ps (see "Clocks").
* The write-strobe change is made again in metal on both new layouts, with
  the same six spares, and its change lists compare each 1.5 layout with and
  without it. It cannot be made on a die built with 1.4, whose logic differs.


Changes in release 1.4, since release 1.3
=========================================

Release 1.4 changes the configuration port's function in metal alone. Its
layouts are those of release 1.3 with 13 nets rerouted, and every cell, pin,
the outline, the clock tree, the scan chains and the fill are as in 1.3.

* A configuration write whose ``cfg_wstrb`` is not 4'b1111 (4'b0000
  included) now completes with SLVERR and changes no register or counter, at
  every address, whichever of AW and W is taken first. Its ``cfg_bvalid``
  rises at the ``axi_clk`` edge that takes the last of AW and W, one edge
  earlier than for a write that is taken (*Joliet-XP interface*, section
  "Access rules"). Drive all four strobes on every write. A byte write of the
  flush bits of ``CTRL`` no longer clears ``CTRL.enable`` and drops the links,
  as it could in 1.3, where the whole word was written.
* Reads, writes with all four strobes and the cycles after each reset are as
  in 1.3.
* The change uses six spare cells of cluster ``grid1_0`` beside the front end
  (two NAND2, a NOR2, two inverters and an OAI21) and the buffers that 1.3
  put on the four ``cfg_wstrb`` pins. A metal-only revision of a die built
  with 1.3 remakes the masks of M1 to M7 and V1 to V6; V7, M8, V8 and M9 are
  unchanged (``joliet_xp_metal_changes.txt`` in each hand-off folder).
* The timing models, netlist, DEF and SPEF are new; the abstract and the pin
  order are those of 1.3.


Changes in release 1.3, since release 1.2.4
===========================================

Release 1.3 has the function, the ports, the outline, the pin places, the
constraints and the clock tree's form of release 1.2.4, and adds spare cells
for late changes in metal (*Joliet-XP specification*, section "Spare
cells"):

* 441 spare cells in 52.3 µm² stand in 28 clusters: at the front end, the
  configuration registers, the allocators and each store's write and release
  control, and on a grid over the core. Each cluster has small logic on a tie
  cell, and nine of them have four flops behind a spare clock gate held off.
  The spares are named ``spare_*``. They are not on the scan chains.
* Each ``cfg_wstrb`` pin has an input buffer, whose output 1.3 leaves open.
* The spares moved the placed cells by 0.6 µm on average, so the timing
  models, abstract, netlist, DEF and SPEF are new. Replace all of them
  together.


Changes in release 1.2.4, since release 1.2.3
=============================================

Release 1.2.4 has the RTL, the ports, the outline, the pin places, the
constraints and the register tree's form of release 1.2.3. The SRAM clock
branch and the register tree's balance target changed:

* The far store's three rows of macros each have a root at the ``clk`` pin
  (``BUFx12_SL``), and the near store keeps one; their trunks run on M6 and
  M7. The SRAM clocks lead the register mean by 18.3 ps at least at FF
  (1.2.3: 12.8 ps), and no hold cell drives an SRAM pin alone (1.2.3: 15).
  The block still meets the macros' hold by itself.
* The ``clk`` insertion delay is 216.8, 159.3 and 127.3 ps at SS, TT and FF,
  within 1.2 ps of 1.2.3's, and ``axi_clk``'s within 0.5 ps (see "Clocks").
  The ``clk`` pin loads the top's clock net with 13.88, 14.72 and 16.00 fF at
  SS, TT and FF (1.2.3: 13.49, 14.34 and 15.63 fF): the pin drives eleven
  buffers, where it drove nine. Balance the top against the new figures.
* The block keeps 6.1 ps of hold at FF in both revisions (1.2.3: 6.2 ps),
  the reserve for the top's flat timing. The ECO revision keeps 15.1 ps of
  setup at the 515 ps budgets (1.2.3: 19.5 ps), and the base +15.1 ps at
  515 ps (1.2.3: 17.8 ps).
* ``axi_clk`` may arrive at most 6.8 ps after ``clk`` at FF (1.2.3:
  7.4 ps) and up to 24.6 ps before it (1.2.3: 25.7 ps; see "Clocks").
* The block draws 112.2 mW at TT on the workload (1.2.3: 112.2 mW), 3.89 mW
  of it in the clock network. The worst static drop is 1.15%, at the far
  store's middle row buffer (1.2.3: 1.17%).
* The block holds 46 SLVT cells and their fillers (1.2.3: 44); the GDS, LEF
  and netlist name them.
* The timing models, abstract, netlist, DEF and SPEF are new, and the scan
  chains keep their order. Replace all of them together.


Changes in release 1.2.3, since release 1.2.2
=============================================

Release 1.2.3 has the RTL, the ports, the outline, the pin places, the
constraints and the register tree's form of release 1.2.2. The SRAM clock
branches and the routed repairs changed:

* The SRAM clock branches are SLVT and each row buffer stands at its row's
  inner column. The SRAM clocks now lead the register mean by 12.8 ps at
  least at FF (1.2.2: 4.8 ps), and 15 hold cells drive SRAM pins alone in
  the base (1.2.2: 89). The block still meets the macros' hold by itself.
* The ``clk`` insertion delay is within 0.5 ps of 1.2.2's at SS and
  ``axi_clk``'s within 0.6 ps (see "Clocks"); the ``clk`` pin loads the
  top's clock net with 13.49, 14.34 and
  15.63 fF at SS, TT and FF (1.2.2: 13.56, 14.36 and 15.61 fF). Balance the top against the new figures.
* The block keeps 6.2 ps of hold at FF in both revisions (1.2.2: 5.8 and
  6.0 ps), the reserve for the top's flat timing. The ECO revision keeps
  19.5 ps of setup at the 515 ps budgets (1.2.2: 12.2 ps), and the base
  +17.8 ps at 515 ps (1.2.2: 11.6 ps).
* ``axi_clk`` may arrive at most 7.4 ps after ``clk`` at FF (1.2.2:
  6.8 ps) and up to 25.7 ps before it (1.2.2: 25.1 ps; see "Clocks").
* The block draws 112.2 mW at TT on the workload (1.2.2: 112.1 mW), 3.88 mW
  of it in the clock network. The worst static drop is 1.17%, at the far
  store's middle row buffer (1.2.2: 0.97%).
* The block now holds 44 SLVT cells and their fillers; the GDS, LEF and
  netlist name them.
* The timing models, abstract, netlist, DEF and SPEF are new, and the scan
  chains keep their order. Replace all of them together.


Changes in release 1.2.2, since release 1.2.1
=============================================

Release 1.2.2 has the RTL, the ports, the outline, the pin places and the
constraints of release 1.2.1. The clock tree, the top row of macros and the
last hold repair changed:

* The ``clk`` tree draws 3.78 mW at TT on the workload, where 1.2.1's drew
  4.40 mW, with the same levels. Its insertion delay is within 0.5 ps of
  1.2.1's at each corner, and ``axi_clk``'s within 2.0 ps (see "Clocks").
  Balance the top against the new figures.
* The SRAM clocks now lead the register mean at every corner, by 4.8 ps at
  least at FF. The block still meets the macros' hold by itself.
* The ``clk`` pin loads the top's clock net with 13.56, 14.36 and 15.61 fF
  at SS, TT and FF (1.2.1: 14.18, 15.06 and 16.43 fF); the ``axi_clk`` pin
  with 0.71, 0.74 and 0.79 fF, as before within 0.02 fF.
* The top row of macros in each store is mirrored top to bottom inside the
  block. The outline and the pin places are unchanged; the GDS, the DEF and
  the abstract are new.
* The block keeps 5.8 ps of hold at FF in the base and 6.0 ps in the ECO
  (1.2.1: 6.0 and 6.1 ps), the reserve for the top's flat timing. The ECO
  revision keeps 12.2 ps of setup at the 515 ps budgets (1.2.1: 17.9 ps),
  and the base 11.6 ps at 515 ps (1.2.1: 14.5 ps).
* ``axi_clk`` may arrive at most 6.8 ps after ``clk`` at FF (1.2.1:
  9.2 ps) and up to 25.1 ps before it (1.2.1: 22.5 ps; see "Clocks").
* The timing models, abstract, netlist, DEF and SPEF are new, and the scan
  chains keep their order. Replace all of them together.


Changes in release 1.2.1, since release 1.2
===========================================

Release 1.2.1 has the RTL, the ports, the outline, the pin places, the
constraints and the clock trees of release 1.2. Only the hold cells changed:

* The routed block takes out the hold cells that it no longer needs and
  repairs hold again on a second extraction: 1,778 delay cells in the base,
  where 1.2 had 2,354, and 1,794 in the ECO (1.2: 2,475). The block keeps
  6.0 ps of hold at FF in the base (1.2: 5.8 ps) and 6.1 ps in the ECO (1.2:
  6.2 ps), the same reserve for the top.
* The insertion delays, the clock pins' loads and the SRAM clocks' lead are
  those of 1.2 within 0.4 ps (see "Clocks"). Nothing changes for the top's
  clock tree.
* The ECO revision keeps 17.9 ps of setup at the 515 ps budgets (1.2:
  11.9 ps), and the base 14.5 ps at 515 ps (1.2: 11.9 ps).
* The timing models, abstract, netlist, DEF and SPEF are new, and the scan
  chains keep their order. Replace all of them together.


Changes in release 1.2, since release 1.1
=========================================

Release 1.2 has the RTL, the ports, the outline, the pin places and the
constraints of releases 1.0 and 1.1. Only the clock trees changed, and with
them the hold cells and the timing views:

* The ``clk`` tree is built by the project's own script. Its insertion delay
  at SS is 215.7 ps, 73.4 ps less than in release 1.1, and the ``axi_clk``
  tree follows it (see "Clocks"). Balance the top against the new figures.
* The SRAM clocks lead the register mean by less than before, and at FF the
  latest SRAM clock pin now lags it by 3.7 ps (see "Clocks"). The block meets
  the macros' hold by itself; nothing changes for the top.
* The ``clk`` pin loads the top's clock net with 14.16 fF at SS, nearly
  twice release 1.1's 7.50 fF, because nine buffers hang on it; the
  ``axi_clk`` pin loads 0.73 fF, from 5.76 fF (see "Clocks"). Size the top's
  last clock buffer for it.
* The routed block repairs setup at the ECO's 515 ps budget, so both
  revisions keep some 12 ps of setup at 515 ps.
* ``axi_clk`` may now arrive at most 9.1 ps after ``clk`` at FF, where
  release 1.1 allowed 15.5 ps, and up to 22.9 ps before it (see "Clocks").
* The scan chains keep the order of release 1.1. The timing models, abstract,
  netlist, DEF and SPEF are new. Replace all of them together.


Hand-off folders
================

``make signoff`` builds the base and the port ECO from the RTL, makes the
metal-only write-strobe change on each, signs the layouts with the change off
and writes one hand-off folder for each, ``build/handoff/strobe_base`` and
``build/handoff/strobe_eco``. ``make signoff-1.3`` signs off the base and
port ECO without the change and writes ``build/handoff/base`` and
``build/handoff/eco``. ``make
strobe-handoff`` and ``make handoff`` rewrite the folders from a build that
has already been signed off. Each folder holds:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``manifest.txt``
     - the commit, the layout and the sign-off report behind it, one line
       per file with its size and checksum, and the SDC read-back against
       sign-off
   * - ``joliet_xp.gds``
     - the layout, with the 18 SRAM macros as black boxes
   * - ``joliet_xp.lef``
     - the abstract
   * - ``joliet_xp_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), each written in a session with that corner alone
   * - ``joliet_xp.v``, ``joliet_xp.def``
     - the routed netlist and DEF
   * - ``joliet_xp.spef``
     - the parasitics, for all three corners, because the kit has one set of
       extraction rules
   * - ``joliet_xp_func.sdc``, ``joliet_xp_shift.sdc``
     - the constraints of both modes, which stand alone
   * - ``joliet_xp_pins.txt``
     - the pin order, clockwise from the south-west corner, with layer and
       position
   * - ``joliet_xp_scan.txt``
     - the scan chains, flop by flop from ``scan_in`` to ``scan_out``
   * - ``joliet_xp_changes.txt``
     - in the ECO folders only, the instances that the port ECO added,
       resized or moved against its base, each counted once
   * - ``joliet_xp_metal_changes.txt``
     - in the 1.4 folders only, the change list of the metal-only change
       against the 1.3 layout: the spares used, the nets added, changed and
       rerouted, the wire added by layer, and the layers whose masks differ

The timing models are written from the constraints without the outside
driver, because a model written with it would count that buffer into every
input arc. Time the top against them with your own drivers.

The hand-off SDCs are copies of ``constraints/func.sdc`` and
``constraints/shift.sdc`` that source nothing. Each names, for each clock, the
register clock pin from which its budgets count, and gives that clock's mean
arrival at each corner in a comment. The mesh budget is written out, 425 ps in
the base folder and 515 ps in the ECO folder. ``make handoff`` reads each SDC
back in a fresh timing session with the folder's netlist and SPEF, fails on any
warning, and prints the worst slacks beside sign-off's in the manifest.

The kit's clock gates hold their clock arc on the condition
``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1, OpenSTA then stops the
clock at every gate, and the gated registers go untimed in mode ``shift``. The
read-back, like sign-off, drops that condition in a run-time copy of the kit's
SEQ Liberty. Do the same when you time the shift mode with OpenSTA.


Which layout to take
====================

Two revisions are built in each release. They have the same logic, clock
tree, outline and scan chains, and differ only in where device port 1 sits and
in the mesh budgets they are signed off at. Take release 1.5 with the
write-strobe change, which refuses writes without all four strobes. A die
built with release 1.3 reaches release 1.4 by remaking the masks that its
change list names, but not release 1.5, whose logic is new.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Revision
     - Base
     - ECO
   * - Folder, with the write-strobe change
     - ``build/handoff/strobe_base``
     - ``build/handoff/strobe_eco``
   * - Folder, without it
     - ``build/handoff/base``
     - ``build/handoff/eco``
   * - ``dev1_`` pins
     - west edge, north half (87.5 to 131.2 µm)
     - north edge, 46 to 96 µm, in the same clockwise order
   * - Mesh budgets
     - 425 ps, and 515 ps met as well (own check ``timing-515``)
     - 515 ps
   * - Sign-off, release 1.5 with the change
     - f69
     - f70, and f71 against the base with the change
   * - Sign-off, release 1.5 without it
     - f67
     - f68

Take the base revision until the top-level floorplan is approved. The ECO
revision serves the revised tile floorplan, which puts the second core above
the stop and lengthens the links, and it waits on that floorplan's approval.
Nothing else changes between them, so a top built on the base needs only the
new abstract, views and port 1 routes to take the ECO.

The outline of both is 194.616 x 131.220 µm, fixed at RTL freeze. Every other
pin is on the same edge and at the same place in both revisions.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 16 42 42

   * - Edge
     - Base, from west to east or south to north
     - ECO
   * - North
     - ``mesh_n_`` (97.3 to 129.4 µm), ``fill_in_`` (129.4 to 150.8 µm)
     - ``dev1_`` (46 to 96 µm), then as the base
   * - East
     - ``dev0_`` (0 to 65.6 µm), ``mesh_e_`` (65.6 to 131.2 µm)
     - same
   * - South
     - scan, clocks and resets (54.3 to 73.1 µm), ``mesh_s_`` (73.1 to
       129.4 µm), ``fill_out_`` (129.4 to 150.8 µm)
     - same
   * - West
     - ``cfg_`` (0 to 43.7 µm), ``mesh_w_`` (43.7 to 87.5 µm), ``dev1_``
       (87.5 to 131.2 µm)
     - ``cfg_`` and ``mesh_w_`` as the base

The exact order of each revision is in its ``joliet_xp_pins.txt``.


Clocks
======

``clk`` runs at 1.06 GHz (0.943 ns). ``axi_clk`` is ``clk`` divided by two
outside the block, with rising edges aligned, and arrives on its own pin. The
block's constraints declare both at their pins with no latency and no skew
between them, and time the paths between them as ordinary paths, with 28 ps of
setup and 8 ps of hold uncertainty. Deliver the two rising edges to the pins of
each stop within the margins below. They are the worst slacks of the paths
between the two clocks in mode ``func``, as the hand-off read-backs of runs f69
and f70 timed them, the smaller of the two revisions at each corner. Setup on
these paths has over 200 ps to spare, so hold binds.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``axi_clk`` may arrive later than ``clk`` by
     - ``axi_clk`` may arrive earlier than ``clk`` by
   * - SS
     - 58.6 ps
     - 51.5 ps
   * - TT
     - 31.4 ps
     - 41.1 ps
   * - FF
     - 13.6 ps
     - 32.1 ps

These margins come on top of the 8 ps of hold uncertainty that the block
already allows. Keep the skew between the pins within 8 ps and the margins stay
unused.

Each pin drives one clock tree. The top balances the 64 stops against the mean
arrival at each tree's registers, measured from the pin (clock report of run
r19, *Joliet-XP own checks*, section "Clock report"). Release 1.2.4's figures
(f50) and release 1.1's stand beside them.

.. list-table:: Insertion delay, pin to registers
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``clk``, mean (least to most)
     - ``axi_clk``, mean (least to most)
     - SRAM clocks, mean
   * - SS
     - 219.4 ps (209.0 to 226.1); 1.2.4: 216.8; 1.1: 289.1
     - 219.7 ps (216.0 to 222.5); 1.2.4: 212.7; 1.1: 293.7
     - 145.4 ps; 1.2.4: 145.3; 1.1: 219.7
   * - TT
     - 159.9 ps (148.4 to 168.7); 1.2.4: 159.3; 1.1: 218.3
     - 160.7 ps (157.7 to 162.7); 1.2.4: 156.2; 1.1: 211.5
     - 111.8 ps; 1.2.4: 111.4; 1.1: 173.6
   * - FF
     - 127.0 ps (110.9 to 137.9); 1.2.4: 127.3; 1.1: 178.6
     - 126.4 ps (123.7 to 128.1); 1.2.4: 123.4; 1.1: 164.3
     - 94.3 ps; 1.2.4: 93.8; 1.1: 148.8

The SRAM clocks run through clock gates on a branch of their own, which starts
at the pin beside the register tree's roots: one root for the near store and
one for each row of the far store, with their trunks on M6 and M7. Its cells
are SLVT, and each row's buffer stands at the row's inner column. They arrive
56.0 to 89.4 ps ahead of the registers' mean at SS, 31.1 to 63.3 ps at TT and
16.1 to 47.9 ps at FF (run r19). The top row of each
store is mirrored, so that its clock pins lie beside their gates. The block
repairs the macros' hold itself, so nothing is needed from the top. The SRAM
clocks are not sinks of the tree that the top balances, and the ECO leaves the
trees as they are.

The ``clk`` tree is built by ``flow/clock_tree.tcl`` from the data flow. Every
register has a leaf buffer over at most 28 registers; each clock gate is sized
for its leaves, stands at their centre and drives them directly; five gates
share a branch buffer; and seven roots stand at the pin, each taking a group
of branches that lie near each other, the far ones fewer. The tree is balanced
level by level on its global routes, each cell by the latest leaf below it,
with sizes that draw less the slower they are, so that the clock network
draws 3.93 mW at TT on the workload (run r19 with the activity of f62;
1.2.4: 3.89 mW; 1.2.2: 3.78 mW, before the SLVT SRAM branches; 1.2.1: 4.40
mW; 1.1: 3.96 mW). ``make clock-stages`` splits the mean insertion delay at
SS as below (``runs/clock/``):

.. list-table:: Where the ``clk`` insertion delay goes, mean at SS
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Part
     - Release 1.1 (f24)
     - Release 1.2.4 (f50)
     - Release 1.5 (r19)
     - Cells
   * - pin and its wire to the first cell
     - 15.7 ps
     - 24.4 ps
     - 23.7 ps
     - the port's driver and the buffers on the pin, two (1.1) or eleven
       (1.2.4 on)
   * - cells and wires above the gates
     - 170.8 ps
     - 116.4 ps
     - 120.9 ps
     - 3 to 7 buffer levels (1.1); a root and a branch (1.2 on)
   * - the gate and its input wire
     - 37.1 ps
     - 36.4 ps
     - 35.7 ps
     - ``ICGx1`` (1.1); ``ICGx1`` to ``ICGx8DC``, with the plain ``ICGx2``
       to ``ICGx5`` (1.2.2 on)
   * - below the gates, to the registers
     - 65.7 ps
     - 39.7 ps
     - 39.0 ps
     - a root and one or two leaf levels (1.1); one leaf (1.2 on)
   * - total, pin to registers
     - 289.1 ps
     - 216.8 ps
     - 219.4 ps
     -

All but 480 registers are behind a clock gate; those have a level buffer in
the gates' place. The pins load the top's clock net with 13.42 fF (``clk``)
and 0.69 fF (``axi_clk``) at SS, 14.20 and 0.71 fF at TT, and 15.38 and
0.76 fF at FF (the timing models of run f69); release 1.2.4 loaded 13.88 and
0.71 fF at SS, and release 1.1 7.50 and 5.76 fF. The ``clk`` pin drives eleven buffers in a row beside it,
the tree's seven roots and the four SRAM roots, and the ``axi_clk`` pin one delay
buffer.


Port timing
===========

Every port budget is the delay outside the block and counts from the mean
clock arrival at the registers of the port's clock, not from the clock pin.
An input with a budget of 425 ps may change as late as 425 ps after that mean
arrival, and an output with a budget of 425 ps is stable by 943 − 28 − 425 =
490 ps after it at SS. The budgets are 425 ps on the mesh links (515 ps in the
ECO revision), 380 ps on the device ports, 425 ps on the fill bus and 755 ps
of ``axi_clk`` on the ``cfg_`` ports. Scan and reset pins get 40% of their
clock. The constraints assume a ``BUFx4_ASAP7_75t_R`` driving each input and a
4 fF load on each output.

The minimum delay is 0 ps on every input and output. On an input it means
that the block holds its hold checks even when the input changes at the mean
clock arrival, so you need no hold buffers in front of it. On an output it
means that the block's output does not change before the mean clock arrival
plus the 8 ps hold uncertainty. An output of one stop therefore meets the
input of its neighbour edge to edge, with no hold fixing between them, as long
as the top keeps the two stops' mean arrivals within 8 ps of each other.

For setup, a mesh output valid at 943 − 28 − 515 = 400 ps and an input that
accepts 515 ps leave 115 ps for the wire between two stops at SS. The base
revision meets the 515 ps budgets too, so this holds for both. With the 425 ps
budgets alone the two halves do not add up to one cycle, which is why the
mesh budgets rise to 515 ps with the ECO.


Resets
======

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI front end. Each is
asynchronous at its pin and synchronized in its own domain by two flops, so
that both its assertion and its release land on clock edges. You can reset
either domain alone, with both clocks running, and you must hold a reset pin
low for at least two ``axi_clk`` cycles (four ``clk`` cycles). A shorter pulse
may be missed.

A running neighbour sees a reset of this stop only at clock edges. Every
handshake output still has its normal value in the cycle that ends at the
second ``clk`` edge that samples ``rst_n`` low, so a transfer at that edge
completes, and it is low from that edge until the logic behind it has left
reset. ``up_out`` falls on every link, so each neighbour and both L2s see the
link go down.

The first flit is written from the third ``clk`` cycle after ``rst_n`` rises.
The first AXI request is taken at the fourth ``axi_clk`` edge after ``rst_n``
rises, or the fifth after ``axi_rst_n`` rises. ``CTRL.enable`` resets to 0, so
the links stay down until software has written ``NODE`` and set ``enable``.
The cycle-by-cycle rules are in *Joliet-XP interface*, section "Resets and the
first cycle after", and link bring-up in its section "Mesh and inject links".

After a core reset, set ``enable`` in a write of its own, without a flush bit.
The neighbours deliver the chunks that they hold for this stop only once its
links are up, and a flush written with the first ``enable`` would act before
they arrive. Flush a device port once no chunk of an abandoned read can still
arrive. The recovery after a reset or a link drop is in *Joliet-XP
specification*, section "Flush and recovery".


Scan
====

Scan is full mux-D scan on 16 chains, with ``scan_en`` high in shift. Shift
runs at 100 MHz on both ``clk`` and ``axi_clk`` with rising edges aligned
(mode ``shift``). Chain 1 holds the 78 ``axi_clk`` flops. Chains 0 and 2
hold 663 ``clk`` flops each and chains 3 to 15 hold 662, 10,010 flops in all.
Every stage passes its scan input on inverted, so a chain of odd length
returns the bit shifted in at ``scan_in`` inverted at ``scan_out``. The order of
each chain, flop by flop, is in ``joliet_xp_scan.txt``, traced through the
routed netlist. The ECO leaves the chains as they are.

The four reset synchronizer flops are left out of the chains, so that a shift
never drives a reset into a domain and no chain ends on a synchronizer's first
stage. Hold ``rst_n`` and ``axi_rst_n`` high during shift and capture, or the
synchronizers reset the units from their next clock edge.


Power
=====

The supply pins are the block's M9 straps, 18 for ``VDD`` and 18 for ``VSS``,
1.6 µm wide, 10.8 µm apart for each rail and running the full height of the
block. Connect the top's bumps or its M9 grid to them. M8 and M9 carry no
signals inside the block.

The supply is 0.7 V at TT. Under the testbench's sustained workload the block
draws 112.2 mW at TT, 3.93 mW of it in the clock network (runs f62 and r19),
and the ECO revision 112.3 mW (run f63). Release 1.2.4 drew 112.2 mW, 89.0 mW
of it in the 18 SRAMs and 3.89 mW in the clock network (run f50), release
1.2.3 112.2 mW and 3.88 mW, release 1.2.2 112.1 mW and 3.78 mW, release
1.2.1 112.6 mW and 4.40 mW, and release 1.1 112.3 mW and 3.96 mW. Its own
static drop, fed from its pins, is 0.95% of the supply on VDD (6.6 mV) and
1.14% on VSS (8.0 mV) (run f62), at an inverter at (150.3, 95.6) µm on the
inner edge of the east store (1.2.4: 1.14% and 1.15%, at the row buffer of
the far store's middle row). The 3% limit covers the whole path from the
bump, and the block's drop and the top's drop add, so the top's grid has the
remaining 1.8% to the block's pins.

The SRAM figures rest on a timing and power view of the macro that is typical
only, with a 3 mW allowance per macro from the limits, so they are estimates.


Fill bus
========

The fill bus passes through the block in two stages, with no reset and no
function here. ``fill_out_valid`` and ``fill_out_data`` equal ``fill_in_valid``
and ``fill_in_data`` two ``clk`` cycles earlier. ``fill_in_`` enters on the north
edge (129.4 to 150.8 µm) and ``fill_out_`` leaves on the south edge at the same
place, so the stops of one column chain straight down. Stage 1 sits near the
north edge and stage 2 near the south edge.


Open items
==========

* Four mutants of the RTL survive the testbench, and the equivalence checker
  proved none of them unobservable (*Joliet-XP own checks*, section "Mutant
  equivalence"). The bench has a port test for each, which none catches: read
  from the RTL, three change no output, and the fourth shows only with clocks
  or resets that the interface never gives.
* The bench's model of the device links judges a chunk's link state at the rx
  pins, where the block judges it at ejection as specified, so some random
  streams of one bench run expect a drop too few (*Joliet-XP runs*, d01). The
  block is right.
* The SRAM power and timing rest on a typical-only view.

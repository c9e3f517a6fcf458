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
release 1.1 runs are f24 (base) and f25 (ECO), made by ``make signoff`` on the
release commit ``de1da9e``. Release 1.0 was signed off in runs f14 and f15 on
commit ``faff017``, and ``make signoff`` on that commit rebuilds it.


Changes since release 1.0
=========================

Release 1.1 has the RTL, the ports, the outline, the pin places and the
constraints of release 1.0. Only the layout changed, to take out most of its
hold cells:

* The scan chains keep to one clock gate for as long as they can, so a chain
  holds the same flops in a new order. Each chain has the same length, scan
  ports and clock as before. Take the order from the new ``joliet_xp_scan.txt``
  if your test patterns depend on it.
* Hold is repaired with the margins of *Joliet-XP specification*, section
  "Clocks, modes, scan and clock gating", and once more on the routed block.
  The base has 1,923 hold delay cells, down from 8,043.
* The ``clk`` tree came out one buffer level deeper above the clock gates, and
  its insertion delay at SS is 289.1 ps, 16.9 ps more than in release 1.0 (see
  "Clocks"). Balance the top against the new figures.
* The timing models, abstract, netlist, DEF and SPEF are new. Replace all of
  them together.


Hand-off folders
================

``make signoff`` builds both layouts from the RTL, signs them off and writes
one hand-off folder for each, ``build/handoff/base`` and ``build/handoff/eco``.
``make handoff`` rewrites the folders from a build that has already been
signed off. Each folder holds:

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
     - in the ECO folder only, the instances that the ECO added, resized or
       moved, each counted once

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

Two revisions are built from the same frozen RTL. They have the same logic,
clock tree, outline and scan chains, and differ only in where device port 1
sits and in the mesh budgets they are signed off at.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Revision
     - Base
     - ECO
   * - Folder
     - ``build/handoff/base``
     - ``build/handoff/eco``
   * - ``dev1_`` pins
     - west edge, north half (87.5 to 131.2 µm)
     - north edge, 46 to 96 µm, in the same clockwise order
   * - Mesh budgets
     - 425 ps, and 515 ps met as well (own check ``timing-515``)
     - 515 ps
   * - Sign-off
     - f24
     - f25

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
between the two clocks in mode ``func``, as the hand-off read-backs of runs f24
and f25 timed them, the smaller of the two revisions at each corner. Setup on
these paths has over 160 ps to spare, so hold binds.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``axi_clk`` may arrive later than ``clk`` by
     - ``axi_clk`` may arrive earlier than ``clk`` by
   * - SS
     - 19.5 ps
     - 113.3 ps
   * - TT
     - 16.4 ps
     - 60.8 ps
   * - FF
     - 15.5 ps
     - 29.3 ps

These margins come on top of the 8 ps of hold uncertainty that the block
already allows. Keep the skew between the pins within 8 ps and the margins stay
unused.

Each pin drives one clock tree. The top balances the 64 stops against the mean
arrival at each tree's registers, measured from the pin (clock report of run
f24, *Joliet-XP own checks*, section "Clock report").

.. list-table:: Insertion delay, pin to registers
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``clk``, mean (least to most)
     - ``axi_clk``, mean (least to most)
     - SRAM clocks, mean
   * - SS
     - 289.1 ps (280.0 to 297.2)
     - 293.7 ps (292.2 to 295.0)
     - 219.7 ps
   * - TT
     - 218.3 ps (210.2 to 226.3)
     - 211.5 ps (209.6 to 214.2)
     - 173.6 ps
   * - FF
     - 178.6 ps (169.9 to 188.5)
     - 164.3 ps (162.3 to 167.3)
     - 148.8 ps

The SRAM clocks run through clock gates on a branch of their own and arrive
46.8 to 100.2 ps ahead of the registers' mean at SS (7.9 to 59.9 ps at FF),
which meets the macros' hold. They are not sinks of the tree that the top
balances. The ECO leaves the trees as they are.

The ``clk`` tree's insertion delay at SS is about 31% of the period, and every
stop adds it to the top's own tree. The hold report (``make hold-report`` on
the build of run f24) splits it as below, with the means at the 96 gates and
at the 9,938 registers:

.. list-table:: Where the ``clk`` insertion delay goes, mean at SS
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Release 1.0 (f14)
     - Release 1.1 (f24)
     - Cells
   * - pin to the clock gates' inputs
     - 183.2 ps
     - 200.8 ps
     - the pin's own wire and 3 buffer levels (1.0) or 4 (1.1) for most
       registers
   * - through the gate
     - 33.9 ps
     - 34.4 ps
     - one ``ICGx1``
   * - gate output to the registers
     - 54.9 ps
     - 53.8 ps
     - 2 buffer levels for most registers
   * - total, pin to registers
     - 272.0 ps
     - 289.0 ps
     -

All but 484 registers are behind a clock gate. The hold work of release 1.1
did not aim at the tree, but the new chain order moved cells a little in
placement, and the tree builder then put one more buffer level above the gates
for most registers, which added about 17 ps. A shorter tree looks within
reach, and it is left for a later release: the tree above the gates balances
with buffers that drive a single buffer (for example ``clkbuf_3_0__f_clk``,
fan-out 1, ahead of the leaf of ``u_in_w``'s slot 0), and each gate drives a
buffer of its own before its leaves.

The pins load the top's clock net with 7.50 fF (``clk``) and 5.76 fF
(``axi_clk``) at SS, 7.86 and 5.79 fF at TT, and 8.42 and 5.83 fF at FF
(the base's timing models of run f24).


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
first cycle after". Link bring-up is in *Joliet-XP interface*, section "Mesh
and inject links", and the L2's recovery after a reset or a link drop in
*Joliet-XP specification*, section "Flush and recovery".


Scan
====

Scan is full mux-D scan on 16 chains, with ``scan_en`` high in shift. Shift
runs at 100 MHz on both ``clk`` and ``axi_clk`` with rising edges aligned
(mode ``shift``). Chain 1 holds the 78 ``axi_clk`` flops. Chains 0 and 2 to 6
hold 663 ``clk`` flops each and chains 7 to 15 hold 662, 10,014 flops in all.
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
draws 112.3 mW at TT, 89.0 mW of it in the 18 SRAMs (run f24), and the ECO
revision 112.4 mW (run f25). Its own static drop, fed from its pins, is 1.25%
of the supply on VDD (8.7 mV) and on VSS (8.8 mV), at the port cells of the
east edge (run f24). The 3% limit covers the whole path from the bump, and the
block's drop and the top's drop add, so the top's grid has the remaining 1.7%
to the block's pins.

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
  equivalence"). Two of them touch the reset of device link 0's state and show
  only with ``axi_clk`` as fast as ``clk`` or not at all in simulation, and the
  other two only make gated registers load their own value.
* The ``clk`` tree's insertion delay is 289 ps at SS, and a shorter tree is
  left for a later release (see "Clocks").
* The SRAM power and timing rest on a typical-only view.

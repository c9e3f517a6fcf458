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
release 1.0 runs are f14 (base) and f15 (ECO), made by ``make signoff`` on the
release commit ``faff017``.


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
     - f14
     - f15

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
between the two clocks in mode ``func``, as the hand-off read-backs of runs f14 and f15
timed them, the smaller of the two revisions at each corner. Setup on these
paths has over 170 ps to spare, so hold binds.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``axi_clk`` may arrive later than ``clk`` by
     - ``axi_clk`` may arrive earlier than ``clk`` by
   * - SS
     - 12.6 ps
     - 129.5 ps
   * - TT
     - 13.5 ps
     - 69.5 ps
   * - FF
     - 12.3 ps
     - 34.1 ps

These margins come on top of the 8 ps of hold uncertainty that the block
already allows. Keep the skew between the pins within 8 ps and the margins stay
unused.

Each pin drives one clock tree. The top balances the 64 stops against the mean
arrival at each tree's registers, measured from the pin (clock report of run
f14, *Joliet-XP own checks*, section "Clock report").

.. list-table:: Insertion delay, pin to registers
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``clk``, mean (least to most)
     - ``axi_clk``, mean (least to most)
     - SRAM clocks, mean
   * - SS
     - 272.2 ps (261.3 to 283.8)
     - 275.5 ps (274.0 to 276.6)
     - 211.0 ps
   * - TT
     - 205.1 ps (199.0 to 213.0)
     - 198.4 ps (196.4 to 201.0)
     - 166.0 ps
   * - FF
     - 167.9 ps (162.2 to 176.7)
     - 154.3 ps (152.2 to 157.1)
     - 141.9 ps

The SRAM clocks run through clock gates on a branch of their own and arrive
41.0 to 89.7 ps ahead of the registers' mean at SS (6.7 to 54.0 ps at FF),
which meets the macros' hold. They are not sinks of the tree that the top
balances. The ECO leaves the trees as they are.

The pins load the top's clock net with 7.36 fF (``clk``) and 5.87 fF
(``axi_clk``) at SS, 7.72 and 5.90 fF at TT, and 8.28 and 5.95 fF at FF
(the base's timing models of run f14).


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
draws 112.5 mW at TT, 89.0 mW of it in the 18 SRAMs (run f14). Its own static
drop, fed from its pins, is 1.28% of the supply on VDD (8.9 mV) and 1.27% on
VSS, at the port buffers of the east edge (run f14). The 3%
limit covers the whole path from the bump, and the block's drop and the top's
drop add, so the top's grid has the remaining 1.7% to the block's pins.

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

* About 8,400 of the base's 40,835 routed cells are hold buffers, most of them
  on the mesh inputs. They follow from the 0 ps minimum input delay and cost
  area and power, not function.
* Four mutants of the RTL survive the testbench. They are argued not to change
  any output, by reasoning and not by proof (*Joliet-XP runs*, run f06).
* The SRAM power and timing rest on a typical-only view.

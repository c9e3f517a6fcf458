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

=====================
Joliet-XP own checks
=====================

Joliet-XP carries 10,010 scan flops in 16 chains (chain 1 holds the 78 flops
of ``axi_clk``, the others are on ``clk``), resets every handshake output
through the reset synchronizers, and is built from ASAP7 cells in RVT and LVT,
with SLVT cells in the SRAM clock branches and the ``axi_clk`` delay chain.
The checks below cover what the sign-off does not measure: that each chain
shifts end to end on the routed netlist, that no control output is unknown
after reset and that the AXI port then answers, how many cells are SLVT, the utilization of the placed and
routed block, the clock trees of each register group and of the macros, and
routed timing at the mesh budget of the ECO, for the ECO its pin order and
the share of cells it changed, for the hand-off folders that each SDC
reads back alone with the folder's netlist and parasitics, and whether the
mutants that survive the testbench can change an output. Their scripts are
in ``scripts/`` and their testbenches and bad inputs in ``tests/cases/``.

Each check prints its progress as it runs, ends with a line ``NAME: PASS`` or
``NAME: FAIL``, and exits with status 0 only when it passes. A check that
cannot run (a missing netlist, report, model or database) fails. Every check
except the utilization report has a ``-wrong`` target, which runs it on a bad
input and passes only if the check fails there for the expected reason.

.. list-table:: Targets
   :header-rows: 1
   :widths: 22 38 40

   * - Target
     - Reads
     - Passes when
   * - ``scan-shift``
     - ``build/flow/final.v``, ``build/flow/reports/scan_chains.rpt``
     - every chain shifts its pattern at the length and parity of the report
   * - ``x-check``
     - the RTL of ``design.json`` and ``model/*.v``
     - no control output is X or Z in any cycle after reset, and the AXI
       port takes and answers its write and read with OKAY and known data
   * - ``slvt``
     - ``build/flow/final.v``, the routed netlist that is handed over
     - SLVT cells are at most 32% of the standard cells
   * - ``utilization``
     - ``build/flow/6_place.odb`` and ``build/flow/10_final.odb``
     - both databases exist and report their utilization
   * - ``clock-report``
     - ``build/flow/10_final.odb``, ``final.spef`` and ``final.v``
     - the clock trees keep the limits of the table in `Clock report`_ at SS,
       FF and TT
   * - ``timing-515``
     - the same files, ``constraints/func.sdc`` and ``constraints/shift.sdc``
     - no negative setup or hold slack at SS or FF in ``func`` at a mesh
       budget of 515 ps
   * - ``own-checks``
     - all of the above
     - every check and every ``-wrong`` target passes
   * - ``eco-pin-order``
     - the pin order views ``build/flow/views/joliet_xp_pins.txt`` and
       ``build/eco/views/joliet_xp_pins.txt``
     - every pin but the ``dev1_`` pins is unchanged, and these lie on the
       west half of the north edge in their clockwise sequence
   * - ``eco-changes``
     - ``build/flow/final.def`` and ``build/eco/final.def``
     - the ECO added, removed, resized or moved at most 4% of the base's
       cells
   * - ``eco-slvt``
     - ``build/eco/final.v``
     - SLVT cells are at most 32% of the ECO's standard cells
   * - ``eco-checks``
     - the three above
     - every ECO check and the ``-wrong`` targets pass
   * - ``handoff``
     - both layouts' views and the reports of both sign-offs
     - both hand-off folders are complete, and each SDC reads back with no
       warning and within 5 ps of sign-off's worst slacks
   * - ``mutant-equivalence``
     - ``rtl/``, ``constraints/func.sdc`` and ``tests/cases/mutant_*.patch``
     - every mutant gets a verdict of the equivalence checker, and the mutant
       that the testbench catches is found not equivalent

Run them from the top of the repository, for example ``make scan-shift``.
Their work folders are under ``build/checks/``. The simulator is called through
``sim_netlist`` and ``sim_rtl`` in ``tools/sim.mk``, and ``CHECK_SEED`` (default
1) sets the seed of both simulations.


Scan shift
==========

``scripts/scan_shift.py`` simulates the stitched netlist in four states with
the PDK's cell models, without timing, starting from X. The PDK has Verilog
models for RVT cells only, so the script writes a copy of the netlist in which
every LVT and SLVT cell takes its RVT model. ``dff.v`` of the platform is left
out because it redefines the plain flops of the sequential models. The
register file is simulated with ``model/fakeregfile_128x64.v``.

The testbench (``tests/cases/scan_shift_tb.sv``) holds ``scan_en`` high and
both resets inactive, and leaves every functional input open, so those inputs
are X throughout. Both clocks run at 10 ns with their rising edges aligned. At
each falling edge it samples every ``scan_out`` and presents the next bit at
the matching ``scan_in``: 64 bits with a single one, at a different bit in
each chain, then random bits. Each chain receives twice the longest chain's
length plus 64 bits, counted in edges of its own clock. The shift runs in four phases:

#. Both clocks, for half of the bits.
#. ``clk`` alone, for 32 cycles.
#. ``axi_clk`` alone, for 32 cycles.
#. Both clocks, for the rest of the bits.

Afterwards the testbench searches each chain for the smallest delay at which
every later sample equals the bit sent that many edges earlier, either as sent
or inverted, with no X or Z. That delay is the chain's measured length. Each
stage is an ``SDFH`` flop that passes its ``QN`` on, so a chain of odd length
returns its pattern inverted.

A chain passes when all of these hold:

* its measured length equals the length in the stitch report
* its output is inverted exactly when that length is odd
* its ``scan_out`` held while only the other clock was running, which shows
  that it contains no flop of the other clock

The script prints a table of every chain (clock, reported and measured
length, parity, hold) and fails if any row fails. Set ``SCAN_NETLIST`` to
check another netlist (for example ``build/flow/5_scan_stitch.v``) and
``SCAN_REPORT`` for another stitch report.

``make scan-shift-wrong`` writes ``build/checks/scan_shift_wrong/swapped.v``
with ``tests/cases/scan_swap_netlist.py``, which swaps the scan inputs of the
first and last flop of chain 0. ``scan_in[0]`` then reaches the last flop
alone, and the other 637 flops close into a ring. The target passes only if
chain 0, and no other chain, fails (it is measured at length 1).


Reset X-check
=============

``scripts/x_check.py`` runs ``tests/cases/x_check_tb.sv`` on the RTL in four
states. Both clocks run at their functional periods (943 ps and 1,886 ps,
rising edges aligned). Every control input is held at a known value:

.. list-table:: Inputs
   :header-rows: 1
   :widths: 50 50

   * - Inputs
     - Value
   * - ``rst_n``, ``axi_rst_n``
     - low for 8 cycles of ``clk``, then high
   * - ``*_rx_valid``, ``*_inj_valid``, ``*_tx_credit``, ``scan_en``, ``scan_in``
     - 0
   * - ``*_up_in``, ``*_rel_ready``, ``cfg_bready``, ``cfg_rready``
     - 1
   * - ``fill_in_valid``
     - 0 in reset, then random but known
   * - ``cfg_awvalid``, ``cfg_wvalid``, ``cfg_arvalid``
     - 0, except for one write of 1 to ``CTRL`` and one read of ``STATUS``
   * - flits, fill data, AXI address, data and strobes
     - X, except the AXI fields while their valid is high

The write of ``CTRL`` enables the links, so the credit and ``up_out`` outputs
are exercised as well as held. After the release the testbench samples these
outputs at every falling edge of ``clk`` for 400 cycles:

* ``mesh_*_rx_credit``, ``mesh_*_tx_valid``, ``mesh_*_up_out``
* ``dev*_inj_credit``, ``dev*_rel_valid``, ``dev*_rel_beat``, ``dev*_up_out``
* ``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``, ``cfg_bresp``,
  ``cfg_arready``, ``cfg_rvalid``, ``cfg_rresp``
* ``scan_out``
* ``fill_out_valid``, once ``fill_in_valid`` has been known for two rising
  edges of ``clk``, because the fill stages have no reset

The check fails if any bit of these is X or Z in any sampled cycle. It prints
the first unknown value of each output and the number of cycles in which it was
unknown. The data outputs that still hold X bits at the end are listed for
information and never fail the check.

A register that the reset leaves out can also stop the block with every
output still 0 or 1. The check therefore also fails unless the AXI port takes
the write (address and data each within 16 cycles of ``axi_clk``), answers it
within 16 cycles with ``cfg_bresp`` OKAY, takes the read and answers it with
``cfg_rresp`` OKAY and no X or Z bit in ``cfg_rdata``. The testbench prints
``N of 2 AXI transfers taken and answered with OKAY``, and a log without that
line fails. The value read is printed and not judged.

``make x-check-wrong`` copies the RTL into ``build/checks/x_check_wrong/`` and
applies ``tests/cases/x_check_no_reset.patch``, which takes the reset off the
write response valid of the AXI front end. That part passes only if the check
fails and names ``cfg_bvalid``. It then applies
``tests/cases/lost_reset_axi_request.patch`` to another copy, which takes the
reset off the front end's ``request`` register. In four states ``request``
stays X from the start, so the configuration registers' acknowledge is X and
no transfer starts, while every control output stays 0 or 1. That part passes
only if the check fails with neither transfer taken.


SLVT share
==========

``scripts/slvt_share.py`` counts the instances of ASAP7 cells in a Verilog
netlist by the suffix of their name (``_ASAP7_75t_R``, ``_L`` and ``_SL``). Taps,
fillers and decaps are left out of the count, because they hold no logic and
their number depends on the row length rather than on the design. Tie cells
are counted. Macros are not standard cells and are never counted. The check
fails when SLVT cells are more than 32% of the counted cells (``SLVT_LIMIT``).

``make slvt`` reads the routed netlist of the base, ``build/flow/final.v``
(``FINAL_NETLIST``, which the 1.4 own checks point at the 1.4 base), and
``make eco-slvt`` that of the port ECO, ``build/eco/final.v`` (``ECO_NETLIST``,
the 1.4 port ECO's in ``strobe-eco-checks``). The SLVT cells are placed by the
clock tree and the routed stages, after the placement netlist is written.

.. list-table:: SLVT share of the routed netlists (release 1.5, runs r19, e16, m04, m05)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - SLVT cells
     - Cells counted
     - Share
   * - base
     - 46
     - 34,872
     - 0.13%
   * - port ECO
     - 46
     - 35,060
     - 0.13%
   * - 1.4 base
     - 46
     - 34,872
     - 0.13%
   * - 1.4 port ECO
     - 46
     - 35,060
     - 0.13%

``make slvt-wrong`` runs it on ``tests/cases/slvt_heavy.v``, in which 4 of 7
standard cells are SLVT (57%). The file also holds 8 taps, fillers and decaps,
which would bring the share down to 27% if they were counted.


Utilization
===========

``make utilization`` opens each database with the place-and-route tool and
prints the report of ``flow/utilization.tcl`` for it, the same lines that the
flow prints at each stage (core, macro, cell and tap areas, utilization, flop
count and SLVT cells). The placed database is ``build/flow/6_place.odb``
(``UTILIZATION_PLACED_DB``). The routed one is the last file that matches
``build/flow/*_route.odb`` (``UTILIZATION_ROUTED_DB``). The target fails if
either database is missing or cannot be read. It sets no limit on the figures,
which are held to their targets by the floorplan check and the sign-off.



Clock report
============

The sign-off measures skew and insertion delay on the registers of one
hierarchy level, without the macros and without the registers' roles. Both
clock trees of Joliet-XP and the macro branch are therefore measured here.
``scripts/clock_report.tcl`` reads the final database, the parasitics of the
views (``views/joliet_xp.spef``, extracted as sign-off extracts) and
``constraints/func.sdc`` with propagated clocks, one corner a session as the
sign-off does, because several corners in one session mix
their latencies. ``make clock-report`` runs it at SS, FF and TT
(``CLOCK_CORNERS``). The log of each corner is in ``build/checks/clock_report/``.

The arrival of a clock pin is taken midway between its early and late arrival,
which removes the 5% derates. The spare flops (``spare_*``) sit behind clock
gates held off, so no clock edge reaches them; the report counts them apart
and leaves them out of every group. The report groups the clock pins as
follows:

.. list-table:: Groups
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Clock pins
   * - ``clk``
     - every flop on the rising edge of ``clk`` but the spares
   * - ``axi_clk``
     - every flop on the rising edge of ``axi_clk`` but the spares
   * - ``macros``
     - ``rclk`` and ``wclk`` of the 18 ``fakeregfile_128x64`` macros
   * - ``clk ports``, ``axi_clk ports``
     - the flops whose data pin is reached from an input port, or whose
       output reaches an output port through logic

Clocks, resets and ``scan_en`` are not counted as port paths. The resets
reach only the synchronizers, under a bound that ignores clock latency, and
``scan_en`` is held by case analysis. For each group the check prints the
least, mean and greatest arrival and the skew (greatest minus least). It also
prints the difference of the two trees' means, the macros' lead (the ``clk``
register mean minus a macro pin's arrival) and the worst clock-pin slew.

The limits are set at the top of the script:

.. list-table:: Limits
   :header-rows: 1
   :widths: 30 22 48

   * - Figure
     - Limit
     - Corners
   * - Port registers, spread and distance from their clock's mean
     - 5% of the period, at least 30 ps (47.2 ps on ``clk``, 94.3 ps on
       ``axi_clk``)
     - every corner
   * - ``clk`` mean minus ``axi_clk`` mean
     - 10 ps either way
     - SS
   * - Macro lead
     - at least 0 ps
     - every corner
   * - Clock-pin slew of every register and macro
     - 60 ps
     - TT

The port limit follows the rule that the specification sets for ASAP7 in the
sign-off's clock check (``signoff help timing``). A corner fails if any limit
fails, and the check fails if any corner fails. Set ``CLOCK_LIMITS`` to a Tcl
file that sets other limits.

``make clock-report-wrong`` runs the check with
``tests/cases/clock_report_tight_limits.tcl``, which asks for a macro lead of
400 ps. No tree can give that, because the lead is always less than the
``clk`` mean itself. The target passes only if the macro lead, and no other
limit, fails at every corner.

Clock margins
-------------

These figures were printed by ``make clock-report`` on the final database of
run r04 (commit 6cdd050), whose macro clock pins are driven by their clock
gates. All times are in ps.

.. list-table:: Clock trees
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - SS
     - FF
     - TT
   * - ``clk`` insertion delay (least, mean, greatest)
     - 261.6, 272.9, 284.4
     - 162.3, 167.7, 176.4
     - 199.5, 205.3, 212.9
   * - ``clk`` skew
     - 22.8
     - 14.1
     - 13.4
   * - ``axi_clk`` insertion delay
     - 274.6, 276.0, 277.2
     - 152.4, 154.4, 157.3
     - 196.8, 198.7, 201.3
   * - ``axi_clk`` skew
     - 2.5
     - 4.8
     - 4.5
   * - Macro clock pins
     - 180.9, 207.4, 226.3
     - 112.2, 138.6, 156.7
     - 136.6, 162.6, 180.8
   * - Macro skew
     - 45.4
     - 44.5
     - 44.2
   * - ``clk`` mean minus ``axi_clk`` mean
     - -3.1
     - 13.3
     - 6.6
   * - Macro lead over the ``clk`` mean (least, greatest)
     - 46.6, 92.0
     - 11.0, 55.5
     - 24.5, 68.6
   * - ``clk`` port registers (6,445), spread
     - 21.2
     - 12.9
     - 12.6
   * - ``clk`` port registers, farthest from the mean
     - 11.5
     - 7.5
     - 6.8
   * - ``axi_clk`` port registers (77), spread
     - 2.5
     - 4.8
     - 4.5
   * - Worst clock-pin slew
     - 59.7
     - 45.5
     - 50.0

No macro is on a port path. Every limit passes at every corner.

On the base of release 1.2 (run r09, commit ee08a8e, checked in run f30) the
``clk`` registers spread from 208.6 to 225.1 ps at SS around a mean of
215.7 ps, 14.8 ps across the port registers, and the trees' means are 1.0 ps
apart. The macro lead is 20.1 to 63.0 ps at SS and 4.9 to 45.4 ps at TT, but
-3.7 to 35.9 ps at FF, so the check fails at FF: the top row of ``u_store0``,
in the far corner from the ``clk`` pin, lags the register mean by 3.7 ps.
This failure stays in as a listed miss (README, open items); the trials that
looked for the lead are runs t19 to t27 of *Joliet-XP runs*, and t40 mirrored
the top row of macros, which gave the lead at FF but spread the registers
over 24 ps at SS.

On the base of release 1.2.1 (run r10, commit 5d0b765, checked in run f34),
which keeps 1.2's trees, the ``clk`` registers spread from 209.0 to 225.5 ps
at SS around a mean of 215.8 ps, 15.4 ps across the port registers (22.5 ps
at FF), and the trees' means are 1.3 ps apart. The macro lead is 20.3 to
63.0 ps at SS, 5.0 to 45.4 ps at TT and -3.6 to 35.9 ps at FF, so the check
still fails at FF, on the same top row of ``u_store0``.

On the base of release 1.2.2 (run r13, commit 03d7e24, checked in run f40),
whose top row of macros is mirrored so that its clock pins face their gates,
the ``clk`` registers spread from 206.4 to 223.2 ps at SS around a mean of
216.1 ps, 15.8 ps across the port registers (23.1 ps at FF, 13.1 ps from the
mean at most), and the trees' means are 3.4 ps apart. The macro lead is 28.8
to 64.1 ps at SS, 13.2 to 46.4 ps at TT and 4.8 to 36.7 ps at FF, and the
clock-pin slew at most 48.2 ps, so every limit passes at every corner and the
check passes (runs t49 and f40).

On the base of release 1.2.3 (run r14, commit 165c140, checked in run f46),
whose SRAM clock branches are SLVT with each row buffer at its row's inner
column, the ``clk`` registers spread from 205.2 to 222.8 ps at SS around a
mean of 215.6 ps, 16.5 ps across the port registers (24.6 ps at FF, 13.8 ps
from the mean at most), and the trees' means are 2.4 ps apart. The macro
lead is 52.4 to 87.4 ps at SS, 28.1 to 62.5 ps at TT and 12.8 to 47.5 ps at
FF, and the clock-pin slew at most 52.1 ps, so the check passes at every
corner (runs t52 and f46).

On the base of release 1.2.4 (run r15, commit 2be73e5, checked in run f50),
whose far store has a root at the pin for each row of macros, the ``clk``
registers spread from 205.3 to 225.2 ps at SS around a mean of 216.8 ps,
19.9 ps across the port registers (26.4 ps at FF, 14.3 ps from the mean at
most), and the trees' means are 4.2 ps apart. The macro lead is 55.3 to
86.0 ps at SS, 32.3 to 62.3 ps at TT and 18.3 to 48.2 ps at FF, and the
clock-pin slew at most 52.4 ps, so the check passes at every corner (runs
t65 and f50).

The port budgets count from the mean arrival of each clock's registers. A
port register that is clocked ``d`` after the mean loses ``d`` of hold slack
on an input path and ``d`` of setup slack on an output path, and a register
clocked early loses the same on the other check. With 11.5 ps at most at SS
in release 1.2.4 (run f50), the trees use a quarter of the 47.2 ps that the
limit allows.

The two trees are timed together with aligned edges. The flow delays the
``axi_clk`` root with buffers of about 15 ps until its mean is within half a
buffer of the ``clk`` mean at SS, so 3.1 ps remain there. The ``axi_clk`` tree
speeds up more than the ``clk`` tree from SS to FF, and is 13.3 ps ahead at
FF. That gap is reported but not held to a limit, because the hold slack of
the paths between the two clocks is checked at FF like any other.

The macros need 50 ps of hold on their address, data, mask and enable pins
at every corner, because their Liberty has a typical view only. Every hold check
also carries 8 ps of uncertainty. A path from a ``clk`` register into a macro
therefore needs a least delay of

  clock-to-output + wire and logic >= 50 + 8 - lead

before on-chip variation. A macro clocked at the register mean would need
58 ps of delay on every data, mask and address bit, which means rows of hold
buffers in front of each macro. The macro branch starts at the ``clk`` port
beside the first buffer of the register tree and ends in each macro pin's
clock gate, so the macros are clocked ahead of the registers at every corner.
The lead is smallest at FF (11.0 ps), where the flop's clock-to-output covers
most of the rest and hold buffers the remainder. The lead costs setup on the paths into the
macros and gives it back on the paths out of them, which start with the
macros' 218 ps clock-to-output. A negative lead would add its size to every
macro hold requirement, so its limit is 0 ps at every corner.


Routed timing at the ECO budget
===============================

The ECO may not change logic, so the routed block must already meet timing
with the mesh budget of 515 ps that the ECO brings. ``scripts/timing_check.tcl``
reads the final database, the parasitics of the views and one mode's SDC with
propagated clocks, at one corner a session. It prints the worst setup and
hold slack, their total negative slack and the number of failing endpoints,
and writes the five worst endpoints of each path group and the worst path of
each kind to a report next to its log in ``build/checks/timing_515/``.

``make timing-515`` runs it in six sessions:

.. list-table:: Runs
   :header-rows: 1
   :widths: 20 20 60

   * - Mode
     - Mesh budget
     - Role
   * - ``func``
     - 515 ps
     - decides the check at SS and FF
   * - ``func``
     - 425 ps
     - reported, the budget of the constraints and of the sign-off
   * - ``shift``
     - none
     - reported

The check fails on any negative setup or hold slack in ``func`` at 515 ps,
and on a session that does not finish. ``TIMING_MESH_BUDGET`` sets the
deciding budget and ``TIMING_CORNERS`` the corners.

``make timing-515-wrong`` runs the same check at a mesh budget of 800 ps,
which no layout can meet at a 943 ps period. The target passes only if the
check fails with negative setup slack in ``func`` at 800 ps.

On the final database of run r04 (commit 6cdd050) the check printed:

.. list-table:: Routed timing (ps)
   :header-rows: 1
   :widths: 12 10 8 12 12 10 12 12 12

   * - Mode
     - Budget
     - Corner
     - Setup
     - TNS
     - Failing
     - Hold
     - TNS
     - Failing
   * - ``func``
     - 515
     - SS
     - 11.3
     - 0.0
     - 0
     - 13.8
     - 0.0
     - 0
   * - ``func``
     - 425
     - SS
     - 35.3
     - 0.0
     - 0
     - 13.8
     - 0.0
     - 0
   * - ``shift``
     - none
     - SS
     - 5,472.3
     - 0.0
     - 0
     - 13.8
     - 0.0
     - 0
   * - ``func``
     - 515
     - FF
     - 184.2
     - 0.0
     - 0
     - 7.1
     - 0.0
     - 0
   * - ``func``
     - 425
     - FF
     - 274.2
     - 0.0
     - 0
     - 7.1
     - 0.0
     - 0
   * - ``shift``
     - none
     - FF
     - 5,714.2
     - 0.0
     - 0
     - 7.1
     - 0.0
     - 0

The check passes on that database, with 11.3 ps of setup at 515 ps at SS and
7.1 ps of hold at FF. Those figures rest on the layout tool's own extraction.
Since release 1.0 the check reads the parasitics of the views, extracted as
sign-off extracts, and on the same layout (run f14) it prints 14.1 ps of setup
at 515 ps and 12.7 ps of hold at SS, 4.8 ps of hold at FF, and 42.8 ps of
setup at 425 ps, within 1.5 ps of sign-off's figures. The input delay counts from the register nearest the
``clk`` mean, taken early, and the capturing register is taken late, so an
input path has to cover the 5% derates of the tree on both sides as well as
the uncertainty. On commit 74ff9ed one such path missed hold by 0.4 ps at FF
(``mesh_w_rx_flit[87]`` into ``u_in_w.gen_slot[0].slot_flit[87]``), which led
to the flow's 12 ps hold margin.


Running every check
===================

``make own-checks`` runs the eleven targets of the base one after the other,
continues past a failure, and ends with a line such as ``11 passed, 0
failed``. ``make eco-checks`` does the same for the four ECO targets. Each
fails if any of its targets failed. Note that ``utilization`` fails until the
flow writes a routed database, and the ECO checks until ``make eco`` has run.
``make strobe-own-checks`` runs the eleven on the 1.4 base (its database,
parasitics and netlist), and ``make strobe-eco-checks`` the four ECO targets on
the 1.4 pair with ``metal-eco-wrong``; ``make signoff`` runs both.


ECO checks
==========

The pin order is a view of each layout. ``scripts/views.py pin-order``
writes it from the routed DEF (``make views`` and ``make eco``, into
``views/joliet_xp_pins.txt``), one line a pin with its edge, index, layer and
centre. A pin belongs to the edge that its shape touches, and the pins are
ordered clockwise round the die from its south-west corner.
``scripts/eco_check.py pin-order`` reads the two views. It fails if the die or
the port list differs, if any pin outside ``dev1_*`` changed its edge, layer or
place, if a ``dev1_`` pin lies off the north edge or outside 0 to 97.308 µm
(the west half), or if the ``dev1_`` pins are not in the same clockwise
sequence as in the base.

``eco-changes`` compares the components of both DEFs, fill aside. A cell is
added or removed by its name, resized when its master differs, and moved when
only its place or orientation differs. The check fails when these together
exceed 4% of the base's cells (``ECO_CHANGE_LIMIT``).

``make eco-pin-order-wrong`` swaps the places of ``dev1_inj_flit[0]`` and
``dev1_rel_data[0]`` in a copy of the ECO's DEF with
``tests/cases/swap_def_pins.py``, writes that copy's view, and passes only if
the check reports the changed sequence. ``make eco-changes-wrong`` holds the ECO to a limit of 0.5%
and passes only if the check fails.


The same four targets run on the two layouts of release 1.4 with ``make
strobe-eco-checks``, which names the 1.4 base and the 1.4 port ECO as the pair
(``ECO_BASE_DEF``, ``ECO_DEF``, ``ECO_BASE_PINS``, ``ECO_PINS``).


Metal-only ECO checks
=====================

``make metal-eco`` writes a change list for each layout of release 1.4
against its release 1.3 layout, and checks that both took the same spares.

``scripts/metal_changes.py`` reads the two routed DEFs. It fails if any cell
was added, removed, moved or resized, fill included, or if the supply wiring
differs. It lists the spares that the ECO stage used, the nets added,
removed, with changed connections, and rerouted with the same connections,
the wire added on each layer over the nets whose wiring differs, and the
layers on which any wire, via or patch differs, each via counted on its two
metals and its cut. ``scripts/gds_layers.py`` then compares the two GDS files:
the top cell's own shapes layer by layer, and the placed cells and vias, each
counted on the layers that it draws. Both lists of layers are in the change
list, so the masks that the revision remakes can be read from either.
``scripts/metal_changes.py --same-spares`` fails unless both layouts used the
same spares by role and name.

``make metal-eco-wrong`` runs the change list on the port ECO against the base,
which moves and adds cells, and the spares check on a copy of the ECO's list
with one spare renamed. It passes only if both checks fail.


Hand-off read-back
==================

``make handoff`` writes one folder for each layout (``build/handoff/base`` and
``build/handoff/eco``) with ``scripts/handoff.sh``. It copies the views, writes
a stand-alone SDC for each mode with ``scripts/handoff_sdc.tcl``, and reads each
SDC back with ``scripts/handoff_readback.tcl``. That script runs in a fresh
OpenSTA session, one for each mode and corner, with only the folder's netlist,
SPEF and the kit's Liberty. It fails if the SDC sources a file or reads the
environment, if ``read_sdc`` prints any warning, or if it does not create both
clocks. ``scripts/handoff_manifest.py`` then writes ``manifest.txt`` and fails
if a file is missing or unknown, if sign-off left no report, or if a read-back
worst setup or hold slack differs from sign-off's figure for that mode and
corner by more than 5 ps.

The SDC of the copy names, for each clock, the register clock pin nearest the
mean arrival at every corner, where sign-off finds the nearest pin at each
corner alone. The folder's SPEF comes from ``flow/extract.tcl``, which extracts
the routed DEF with OpenROAD and the kit's rules and cut resistances as
sign-off does. The layout tool's own extraction (``final.spef``) gave 6% more
capacitance on the port net ``net222`` and read setup 9.3 ps worse and FF
hold 2.3 ps better than sign-off on the base, so the views, the own checks
on the final database and the hand-off all use the extracted copy. The
remaining difference comes from the reference pins, and 5 ps is the bound.

``make handoff-wrong`` copies the base folder twice. In one copy the ``clk``
period of the ``func`` SDC is 1000 ps, and the check passes only if setup is
found to differ from sign-off. In the other a ``set_load`` names the port
``mesh_x_tx_valid``, which the block does not have, and the check passes only if
the read-back reports it.



Mutant equivalence
==================

The sign-off's mutation run leaves four mutants of the RTL that the testbench
does not catch (29 of 30 are caught in all logic and 17 of 20 in control
logic, before and after the port tests in section "Port tests" below).
``make mutant-equivalence`` asks the equivalence checker whether any of them
can change an output of the block. Each mutant is a patch in
``tests/cases/`` named after its number in the sign-off's ``mutants.csv``, and
the patch's first line says what it changes. A mutant belongs to one instance,
so its patch gives that instance its own copy of the module with the single
change (``link_control_dev0`` for ``u_link_dev0``, ``error_counter_flush0`` for
``u_cfg.u_registers.u_flush0``, and ``dev_store_store0`` with
``arrival_bitmap_store0`` for ``u_store0``). Every other instance keeps the
frozen module.

For each case the target copies ``rtl/`` and ``constraints/`` into
``build/mutants/CASE/design/``, applies the patch there, synthesizes the copy
with the project's synthesis script and proves that netlist against the
reference written from the unchanged ``rtl/``. The check is sequential. Both
designs start from ``rst_n`` and ``axi_rst_n`` held low for 8 ticks, and every
input, the resets included, is free afterwards. Registers need not pair one to
one, and clock gates are read as the enables of their flops, so that a gate
held open is judged by what its registers load. The checker stops after 540 s
(``MUTANT_WALL_S``). Exit code 0 is reported as proved equivalent, 1 as not
equivalent with the checker's first difference, and 2 or a time-out as
undecided.

The first case is mutant 0, which the testbench catches (test
``back_to_back``). The target passes only if that case is found not equivalent
and every case could be patched, synthesized and checked. It prints one line
for each case, the number of survivors proved equivalent, and a table that is
also written to ``build/mutants/summary.tsv``. A pass of the target therefore
says that the verdicts are honest, and not that the survivors are harmless.

Note that the job does not tell the checker that ``axi_clk`` runs at half the
rate of ``clk`` with aligned edges, and its witnesses tick both clocks at the
same rate. A difference that it finds may therefore need a clock ratio that
the block never sees.

Results
-------

The target ran on the RTL of release 1.5 (commit cb1c8ff) in about 18
minutes. Each synthesis took 10 to 11 s, and the run time below is that of
the equivalence job. The four mutants lie in modules that release 1.5 left
unchanged, and they are the survivors of release 1.4 under new numbers (100
and 108 there), because the new credit logic adds mutants ahead of them in
the draw.

.. list-table:: Sign-off mutants against the frozen RTL
   :header-rows: 1
   :widths: 10 36 40 14

   * - Mutant
     - Change
     - Verdict of the equivalence checker
     - Run time
   * - 28 (all)
     - ``u_link_dev0.partner_up`` loads ``dev0_up_in`` during the reset too
     - not equivalent (exit 1), the designs differ at ``dev0_rel_data[0]`` in
       frame 24, not confirmed in simulation
     - 28 s
   * - 92 (control)
     - the clock-gate enable of ``u_cfg.u_registers.u_flush0`` is held high
     - undecided (exit 2), no relation between the registers was found within
       the budget
     - 423 s
   * - 101 (control)
     - ``u_store0.u_bitmap.changed`` is held high
     - undecided (exit 2), no relation between the registers was found within
       the budget
     - 449 s
   * - 110 (control)
     - bit 0 of the next ``u_link_dev0.low_cycles`` is held at 1, in and out
       of reset
     - not equivalent (exit 1), the designs differ at ``dev0_up_out`` in
       frame 26, only with ``axi_clk`` as fast as ``clk``
     - 35 s
   * - 0 (caught)
     - ``u_cfg.u_axi.request_address[9]`` is held at 1
     - not equivalent (exit 1), the designs differ at ``cfg_rdata[0]`` in
       frame 24
     - 46 s

The two differences were examined further by hand, outside the target, on
the RTL of release 1.4. The
job was run again with its waveform switch (``tools/README.rst``), and the checker's inputs for every
frame were replayed in the simulator on the frozen RTL and on the mutated
copy, with registers starting at 0 and the macro's model. The replay of
mutant 0 shows ``cfg_rdata`` differ as the checker found (one frame earlier in
the replay's count), which shows that the replay follows the checker's frames. Mutant 110 differs at
``dev0_up_out`` in the same way. For mutant 28 no output differs in any of the
25 frames, and the checker marks its witness as incomplete, so that difference
is not confirmed. In its witness, ``dev0_up_in`` is high as the reset ends and
flits are valid on most inputs.

The witness of mutant 110 runs ``axi_clk`` at the rate of ``clk``, and the
front end then sets ``CTRL.enable`` two cycles after the core reset ends,
before ``low_cycles`` has counted to 3. A directed simulation with the
block's clocks (``axi_clk`` at half the rate) and the fastest writes gave the
same outputs for the RTL and the mutant. ``CTRL.enable`` was set 11 ``clk``
cycles after the reset, and back-to-back writes that cleared and set it again
held ``up_out`` low for 8 cycles on every port, where the mutant needs fewer
than 4 to show.

Port tests
----------

The bench has a test for each survivor, written from the specification, with
every output judged at the pins. The sign-off allows twelve bench runs, so the
tests run inside two existing runs: ``+test=`` takes a comma-separated list
that runs in order, ``resets`` is followed by ``link_reset`` and
``reset_release``, and ``store_recovery`` by ``flush_count`` and
``pick_timing``. The first run grew from 4,563 to 6,507 cycles and takes 0.3 s,
and the second from 1,031 to 3,129 cycles and 0.2 s. All twelve runs take
6.7 s.

Each test was run on a copy of ``rtl/``, ``tb/``, ``model/`` and
``design.json`` of release 1.4 with the survivor's patch applied, with the
whole bench. Every
run passed on every patched copy, so none of the four is caught. The bench
also passes all twelve runs on the unchanged RTL.

.. list-table:: Port tests of the survivors
   :header-rows: 1
   :widths: 10 22 50 18

   * - Mutant
     - Test (run)
     - What it checks
     - Bench on the patched copy
   * - 28
     - ``reset_release`` (``resets``)
     - ``dev0_up_in`` high through a core reset, or low and rising in each of
       the six cycles after ``rst_n`` rises, with complete lines waiting at the
       reset and four lines on ``dev0_inj`` as soon as the links are up. Every
       ``dev0_rel_`` output is checked in every cycle: ``rel_valid`` low until
       a line is due, each beat against the reference, beat 0 nine cycles
       after the last chunk, and no output unknown
     - 12 of 12 runs pass, not caught
   * - 92
     - ``flush_count`` (``store_recovery``)
     - ``FLUSH_DEV0`` after flushes of partial entries, after idle cycles,
       after flushes of the empty port and of device port 1, and after its own
       clear, with ``FLUSH_DEV1`` beside it
     - 12 of 12 runs pass, not caught
   * - 101
     - ``pick_timing`` (``store_recovery``)
     - after a flush, a line of a low TxnID completes from three cycles
       before to six cycles after one of a high TxnID, never in the same
       cycle, so that no chunk waits. The earlier line leaves first, and a
       line completed four or more cycles later leaves second
     - 12 of 12 runs pass, not caught
   * - 110
     - ``link_reset`` (``resets``)
     - a ``CTRL.enable`` write held across the release of ``rst_n``, with
       ``rst_n`` rising just after an ``axi_clk`` edge and between two, taken
       at the fourth ``axi_clk`` edge, and ``up_out`` rising on every link in
       F+2; then the fastest clear and set of ``CTRL.enable``, with
       ``up_out`` low from F+2 of the clear to F+2 of the set
     - 12 of 12 runs pass, not caught

The sign-off's mutation run was repeated with these tests
(``signoff run signoff/joliet_xp.toml --only bench,mutants``, 154 s for the
mutants) on release 1.4. It caught 29 of 30 in all logic and 17 of 20 in
control logic, and left the same four survivors. On release 1.5, ``make
signoff-sources`` gave the same counts and survivors (28 in all logic, 92, 101
and 110 in control logic). A mutant of the new credit logic (number 6, a grant
of ``u_alloc_s`` held high on the pin's term) survived at first, since no test
had idle cycles under contention; ``back_to_back`` now repeats its contention
part with the receiver stalling half its cycles, and catches it.

Weaknesses
----------

None of the four survivors is proved equivalent by a checker, so each stays a
weakness of the verification. Read from the RTL, three of them change no
output under any inputs, and the fourth only with clocks or resets outside
the interface. No port test can therefore catch any of them, and the tests
above check what the specification gives around each change.

* Mutant 28 changes ``partner_up`` of ``u_link_dev0`` only in the first cycle
  after its unit reset ends, where the RTL's is 0 and the mutant's follows
  ``dev0_up_in``. Every unit registers the same synchronized reset once, so in
  that cycle the store of device port 0, its bitmap, arbiter and skid buffer
  and the eject register in front of it have all just been reset. No chunk
  can reach the store in that cycle, because an input takes its first flit in
  the same cycle and a flit needs three more to reach the store. ``up_out`` is
  still low, so ``active`` is 0 in both. The store's clear is then high in the
  RTL and low in the mutant with nothing to clear and no event, so every
  register holds the same value from the next edge on, and ``rel_valid`` is
  low in both. ``reset_release`` does not catch it. The checker's difference at
  ``dev0_rel_data[0]`` came from a witness that it marked incomplete, and no
  replay showed it.
* Mutant 92 clocks the counter of ``u_flush0`` when nothing is counted. With
  no reset, no clear and a step of 0, the next count is the count plus 0,
  below the saturation and at 0xFFFF alike, so the counter loads its own
  value. ``flush_count`` does not catch it. An assertion that the gated clock
  of ``u_flush0`` pulses only on reset, clear or a step, or a proof with more
  than 540 s, would show it.
* Mutant 101 makes the first stage of ``u_store0.u_arbiter`` load in every
  cycle and the winner register in every cycle after. The complete entries
  change only at an edge where a bitmap group's gate opens, which needs a set,
  a pick or a clear, and each of these raises the change flag. The rotation
  mask changes only on a pick or a clear. In every cycle where the RTL's stage
  does not load, its inputs are still those of its last load, so the extra
  load gives the same value, and the winner register follows one cycle later
  in the same way. Every register of the mutant then holds the RTL's value in
  every cycle. ``pick_timing`` does not catch it. An assertion that the stage
  loads only after a bitmap change, or a longer proof, would show it.
* Mutant 110 lets ``dev0_up_out`` rise after two low cycles where the RTL
  needs four, after a core reset and after each fall. It shows only if
  ``CTRL.enable`` acts in one of the first two cycles after the links leave
  reset, or fewer than four cycles after its own clear. ``CTRL.enable`` is a
  register of the ``clk`` domain that ``rst_n`` clears, so it is 0 whenever a
  core reset ends (*Joliet-XP specification*, section "Resets"). In
  ``link_reset`` the earliest write, held across the release of ``rst_n``,
  acts in F = rise+8 (rise+7 when ``rst_n`` rises between two ``axi_clk``
  edges), and ``up_out`` rises in F+2. The links leave reset in rise+3, where
  the RTL could raise ``up_out`` in rise+7 and the mutant in rise+5, so the
  write would have to act by rise+4. The back-to-back clear and set of
  ``link_reset`` held ``up_out`` low for 10 cycles. A request takes at least
  four ``axi_clk`` cycles, that is 8 ``clk`` cycles, where the mutant needs
  fewer than 4. Two inputs outside the interface do show it: the checker's
  ``axi_clk`` at the rate of ``clk``, and a ``rst_n`` pulse of one ``clk``
  cycle that the front end does not see, followed by a ``CTRL`` write taken at
  the next ``axi_clk`` edge. In a scratch copy of the bench, outside ``tb/``,
  that pulse made the mutant's ``dev0_up_out`` rise two cycles before the
  RTL's and before the other links'. The bench fails any run with such a
  pulse, and the RTL itself then breaks the rule of four low cycles. An
  assertion that ``up_out`` of every link stays low for four cycles, counted
  from ``low_cycles`` at 0, would show the mutant.

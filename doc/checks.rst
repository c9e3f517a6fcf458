=====================
Joliet-XP own checks
=====================

Joliet-XP carries 9,641 scan flops in 16 chains (chain 1 holds the 77 flops
of ``axi_clk``, the others are on ``clk``), resets every handshake output
through the reset synchronizers, and is built from ASAP7 cells in RVT and LVT.
The checks below cover what the sign-off does not measure: that each chain
shifts end to end on the placed netlist, that no control output is unknown
after reset, how many cells are SLVT, and the utilization of the placed and
routed block. Their scripts are in ``scripts/`` and their testbenches and bad
inputs in ``tests/cases/``.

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
     - ``build/flow/6_place.v``, ``build/flow/reports/scan_chains.rpt``
     - every chain shifts its pattern at the length and parity of the report
   * - ``x-check``
     - the RTL of ``design.json`` and ``model/*.v``
     - no control output is X or Z in any cycle after reset
   * - ``slvt``
     - ``build/flow/6_place.v``
     - SLVT cells are at most 32% of the standard cells
   * - ``utilization``
     - ``build/flow/6_place.odb`` and the routed database
     - both databases exist and report their utilization
   * - ``own-checks``
     - all of the above
     - every check and every ``-wrong`` target passes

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

``make x-check-wrong`` copies the RTL into ``build/checks/x_check_wrong/`` and
applies ``tests/cases/x_check_no_reset.patch``, which takes the reset off the
write response valid of the AXI front end. The target passes only if the check
fails and names ``cfg_bvalid``.


SLVT share
==========

``scripts/slvt_share.py`` counts the instances of ASAP7 cells in a Verilog
netlist by the suffix of their name (``_ASAP7_75t_R``, ``_L`` and ``_SL``). Taps,
fillers and decaps are left out of the count, because they hold no logic and
their number depends on the row length rather than on the design. Tie cells
are counted. Macros are not standard cells and are never counted. The check
fails when SLVT cells are more than 32% of the counted cells (``SLVT_LIMIT``).

It reads ``build/flow/6_place.v`` by default. Set ``SLVT_NETLIST`` to the final
netlist once the block is routed.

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


Running every check
===================

``make own-checks`` runs the seven targets one after the other, continues past
a failure, and ends with a line such as ``7 passed, 0 failed``. It fails if any
target failed. Note that ``utilization`` fails until the flow writes a routed
database.

=======================
Joliet-XP design review
=======================

The plan was reviewed before any design work, against the requirements alone,
by working concrete cases through it and recomputing its budgets. Each row
gives a failing case that the review showed, its severity, the fix now in
*Joliet-XP specification*, and the testbench run or check that covers it.
Later changes to the architecture are reviewed the same way and get rows of
their own in this table. Rows R12 to R15 come from a second reading of the
plan. Each case was then run as a directed test on the design as it stood, and
the design was changed only where the test failed. Row R16 comes from the
review of the gated SRAM clocks, before they landed. Rows S1 to S5 come from
the review of the plan for spare cells (release 1.3) and the write-strobe
change as a metal-only ECO (release 1.4), and rows W1 to W4 from the review of
that change with its RTL patch, by a reviewer who had no part in it. Rows C1
to C5 come from the review of the four-cycle credit loop (release 1.5), by a
reviewer who had no part in it and read only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``rel_ready`` high and complete lines waiting, a two-beat skid
       buffer sends beats 0 and 1, a gap, then beats 2 and 3, which is 0.67
       lines per four cycles (0.5 with a registered read enable).
     - high
     - The skid buffer holds as many beats as the read-issue-to-pop loop, four
       slots of 162 bits, with the depth derived in the specification. A new
       pick waits for the last read of the line before.
     - workload (lines per four cycles is 1.0), random (``rel_ready``
       toggling, beats in order and without gaps while ready is high)
   * - R2
     - A neighbour sends a flit a cycle and this stop clears ``CTRL.enable``.
       Flits that the neighbour granted before it saw ``up_in`` fall arrive
       afterwards and were ignored, up to four per link, each leaving a line
       that never completes.
     - high
     - A stop out of reset writes every arriving flit whatever the link state.
       An inactive link only stops new credits and clears the transmitter's
       count. ``up_out`` stays low at least four cycles, and the receiver
       forgets issued credits only after four inactive cycles.
     - link_toggle (enable and a neighbour's ``up_in`` toggled in
       mid-traffic, every flit delivered), Murphi link model
   * - R3
     - Chunks 0 and 1 of TxnID 5 arrive, ``rst_n`` clears the bitmap, chunks
       2 and 3 arrive after the reset. When the L2 reuses TxnID 5 its new
       chunks 2 and 3 are dropped as duplicates, and the line leaves with the
       old chunks and no error.
     - high
     - A write-one flush per device port in ``CTRL`` clears and counts the
       incomplete entries, and since R11 every entry of the port. The
       specification gives the recovery sequence: ``enable`` alone after a
       core reset, the mesh idle with the links up, flush, then reuse of the
       TxnID.
     - store_recovery (reset between the chunks of a line, flush, reuse
       delivers the new data), errors (drop and flush counters), Murphi store
       model
   * - R4
     - A ReadShared returns CompData with DBID 0x2A from home node H. CompAck
       must go to H with TxnID 0x2A, but neither value left the block, and
       Opcode could not tell CompData from DataSepResp, so the home node's
       tracker is never freed.
     - high
     - The flit carries HomeNID and a 7-bit DBID (QoS and TraceTag dropped).
       The meta macro keeps Opcode, HomeNID and DBID per line, and the
       release port adds ``rel_opcode``, ``rel_homenid`` and ``rel_dbid``
       (344 pins a device port).
     - random and workload (the scoreboard checks every field of every
       beat)
   * - R5
     - The west input holds A (to east) in slot 0 and B (to dev0) in slot 1.
       The grant to A advances the read pointer, the crossbar reads the new
       head and sends B east, and A is lost.
     - medium
     - The grant registers the granted slot number, and the crossbar reads
       that slot.
     - back_to_back (consecutive flits from one input to different outputs),
       random
   * - R6
     - The L2 on device port 0 resets while lines wait. After its reset it
       takes lines for reads it no longer has, or an old line in place of a
       reissued TxnID.
     - medium
     - While ``devN_up_in`` is low, ``rel_valid`` is low, the port's bitmap,
       pick and skid buffer are cleared, and ejected chunks are dropped and
       counted.
     - device_link_drop (``dev0_up_in`` dropped in mid-release, nothing
       stale delivered after it returns)
   * - R7
     - ``axi_rst_n`` falls while ``cfg_bvalid`` is high. Through two
       synchronizer flops and a unit reset register, ``cfg_bvalid`` stays
       high three to four cycles into reset. Credits and valids at the core
       ports act the same way.
     - medium
     - Reset synchronizers assert asynchronously and release on a clock edge.
       Every handshake output is ANDed with its domain's synchronizer output.
     - resets (each domain reset alone in mid-traffic, every handshake
       output low in each cycle its reset pin is low, an access in the first
       cycle after each reset)
   * - R8
     - A 188 x 125 µm die sized at 47% from the netlist before scan holds
       5,989 µm² of cells. The scan flops, the taps, and 8 to 24% of growth
       from repair and the clock tree take the routed block to 52 to 57%.
     - medium
     - The outline is computed with every flop as a scan flop, the taps and a
       stated growth allowance, about 200 x 133 µm, and is recomputed at RTL
       freeze.
     - outline derivation (specification, section "Utilization and
       outline"), floorplan check script (utilization at placement and after
       routing)
   * - R9
     - ``CTRL.enable`` reset to 1 while ``NODE`` resets to (0, 0). A stop at
       (3, 5) comes out of reset with its links up, a neighbour sends a flit
       for (3, 6) before software writes ``NODE``, and the stop routes it as
       if it were (0, 0): north is taken for east, or the flit is dropped as
       an illegal turn.
     - medium
     - ``CTRL.enable`` resets to 0. Software writes ``NODE`` and then sets
       ``enable``, so no link comes up and no credit is issued before the
       stop knows its place.
     - config (reset values, no credit and ``up_out`` low until ``enable`` is
       set)
   * - R10
     - The ECO raises the mesh budget to 515 ps and may not change logic. At
       first placement the path from ``mesh_e_tx_credit`` through the east
       allocator to the west input's credit register had +37 ps at 425 ps
       and -53 ps at 515 ps, with six gates after the pin and about 100 µm of
       wire. The same netlist must pass at both budgets.
     - high
     - Every grant, count and input update is computed from registers, and
       the ``tx_credit`` pin enters each of them last, in a final AND or
       multiplexer. A credit is spent in the cycle it is on the pin, so the
       loop is four cycles and a link moves ``min(1, DEPTH/4)`` flits a cycle,
       three per four cycles at depth 3 and one a cycle at depths 4 and 5.
     - workload at depth 5 (1.0 flit a cycle) and at depth 3
       (``make bench-depth3``, 0.75), placed timing at the 515 ps what-if,
       ``timing-515`` and the ECO's sign-off (runs/)
   * - R11
     - The L2 resets while TxnID 5 is outstanding and abandons it. Its four
       chunks are still in flight, arrive after ``devN_up_in`` rises again and
       complete the entry. The flush of the recovery sequence cleared only
       incomplete entries, so the complete stale line stays, and when the L2
       reissues TxnID 5 it receives the old data. Found by the Murphi store
       model.
     - high
     - A flush empties the whole port (every entry, the pick and the skid
       buffer) and counts the entries that held a chunk. The recovery
       sequence treats every read outstanding at the event as lost, issues
       no new read on the port until the flush, and discards lines for
       abandoned TxnIDs delivered before it.
     - Murphi store model (``make model``), store_recovery
   * - R12
     - A stop's ``rst_n`` falls between two edges while its neighbour runs.
       The synchronizer clears at once and the credit, valid and ``up_out``
       pins fall mid-cycle. A neighbour's flops that sample such a pin near
       their edge can disagree, for example a credit returned upstream
       without the read pointer advancing, and the upstream stop then
       overwrites a full slot. No timing check sees a path through an
       asynchronous clear.
     - high
     - The synchronizers have no asynchronous clear, so the synchronized
       reset and every handshake output masked by it change only at clock
       edges and are timed against the port budgets. The front end sees the
       core reset through an ``axi_clk`` register of the synchronized core
       reset. A reset pin must stay low for two ``axi_clk`` cycles.
     - resets (a reset pin falls 0.3 and 0.9 of a period after an edge in
       mid-traffic, and a monitor in every run fails an output that changes
       between edges; failed on the design before the fix)
   * - R13
     - Chunks of an abandoned TxnID arrive after ``devN_up_in`` rises again
       and complete the entry, and ``rel_ready`` is held low, so the line
       waits in the skid buffer. A flush that clears incomplete entries only
       leaves it, and the reissued TxnID receives the old line. This is the
       case of R11 with the line already read out.
     - high
     - Already handled by the fix of R11. A flush clears the pick and the
       skid buffer with every entry, at the end of F+1, before the write's
       response can arrive. The recovery sequence reuses TxnIDs only after
       that response.
     - store_recovery (old line waiting in the skid buffer, with and without
       lines queued ahead, then the TxnID reused; passed before any change)
   * - R14
     - The L2 cannot answer a credit in its own cycle, because
       ``inj_credit`` may settle 563 ps into the cycle and ``inj_valid`` is
       due at 380 ps. It registers the credit, so the inject loop is three
       cycles, and two slots carry two flits in three cycles. With four mesh
       inputs at full rate the stop moves 5.33 flits a cycle instead of six.
       A bench whose L2 answered in the same cycle reported 1.0.
     - high
     - Each inject port has a third slot, worth a third credit (reset limit
       3), so it carries one flit a cycle with a registered L2. The bench's
       L2 registers every credit.
     - workload (six inputs to six outputs, one flit a cycle on each inject
       port; 0.67 on the design before the fix), perf model
   * - R15
     - The handshake outputs are masked by the synchronized reset, while each
       unit resets from a copy registered once more. A ready that is high
       when idle would then be offered one cycle before the unit leaves
       reset, and a write taken at that edge would be lost with no response.
     - medium
     - Already handled. Every ready and valid comes from a register that the
       unit's own reset copy clears, so it stays low until the unit has left
       reset and raised it. The mask only makes it fall earlier.
     - resets (AW, W and AR held across the release of each reset, taken at
       the documented edge and answered with OKAY; passed before any change)
   * - R16
     - The macro clock gates replace the pin buffers of the macro branch. An
       ``ICGx4`` drives about 32 fF (the 25 fF pin and its wire) with 73 ps
       of output slew, and three macro clock pins reached 61 to 63 ps at TT,
       over the 60 ps limit. The sign-off's clock check counts register pins
       only, so it would not show them.
     - medium
     - The flow sizes the macros' gates to ``ICGx8DC_ASAP7_75t_L``, at most
       50 ps at TT. The macros still lead the register mean by 11 to 56 ps at
       FF. The enables come straight from flops and meet the gating checks
       with over 200 ps at SS.
     - clock report (macro clock-pin slew and lead at SS, TT and FF)
   * - S1
     - The bench drives a random ``cfg_wstrb`` on every write, so under the
       rule nearly every existing write is refused: the ``workload`` test's
       write of ``NODE`` draws 4'b0110 and gets SLVERR, and ``CTRL.enable``
       is kept one time in sixteen.
     - high
     - In the 1.4 bench copy every write drives all four strobes unless a
       test asks for others, and the patch says that this changes every
       write's stimulus.
     - the 1.4 bench on the patched RTL and on both 1.4 netlists (sign-off
       of the 1.4 layouts)
   * - S2
     - With the change in ``rtl/``, a clean ``make signoff`` would put the
       strobe logic into the 1.3 layouts as placed cells, and the metal-only
       check would start from a layout that was never released.
     - high
     - ``rtl/`` and ``tb/`` stay as 1.3 has them. The change is a patch in
       ``eco/`` applied to a copy with its own synthesis, bench and sign-off
       configurations.
     - the 1.4 sign-off: ``[frozen]`` with ``base_layers`` from each 1.3
       layout, equivalence against the patched copy
   * - S3
     - Thirty spare flops among the ungated registers make 19 leaves of 28
       where there were 18. Every leaf boundary moves while the spread has
       0.1 ps left.
     - medium
     - The spare flops sit behind spare clock gates of their own, held off,
       and each gate joins its nearest branch after the branches are formed.
     - clock report of the 1.3 base at the tree stage and routed (runs t68,
       r16)
   * - S4
     - A configuration takes one ``[frozen]`` table, so one run cannot judge
       the 1.4 port ECO both as a metal-only change of the 1.3 port ECO and
       by the port ECO's own rules against the 1.4 base.
     - medium
     - The same spares by name in both layouts, a third configuration for
       the 1.4 port ECO against the 1.4 base, and the ECO checks on the 1.4
       pair.
     - ``joliet_xp_strobe_port`` and ``make strobe-eco-checks``
   * - S5
     - The ``cfg_wstrb`` inputs are unread in 1.3, so they get no port buffer,
       and a metal-only change cannot add one. A bare pin-to-flop path in the
       front end had 0.5 ps of hold at FF before repair, and the ECO cannot
       add hold cells.
     - medium
     - 1.3 places a buffer beside each ``cfg_wstrb`` pin, counted with the
       spares, and the strobes reach ``core_lost`` through four gates and the
       register's next-state logic.
     - the 1.4 sign-off's electrical check, hold at FF (+50.6 ps on the
       strobe path in run m01)
   * - W1
     - A refused write raises ``cfg_bvalid`` at the ``axi_clk`` edge that
       takes its last half, one edge earlier than the interface gave for every
       write. The same holds in 1.3 for a write whose halves straddle a core
       reset.
     - medium
     - The design is kept, since a later response would need a flop. The
       interface gives the earlier edge for every write that the front end
       answers itself, and the bench checks it for refused writes.
     - ``strobe_words``, ``strobe_orders`` (the edge of every refused write's
       response)
   * - W2
     - The 1.3 bench fails on the patched RTL at its first write, and no test
       covers the cases of the rule.
     - high
     - The bench patch, written from the specification by another author
       than the RTL patch, with tests for each register, each order of AW and
       W, the flush byte in mid-traffic and the first cycle after each reset.
     - the 1.4 bench, 12 of 12 runs on the patched RTL; its new tests fail on
       the 1.3 RTL
   * - W3
     - Both sign-off configurations read the 1.3 sources, and the
       specification's ECO section says the ECO adds no logic and needs no
       patch.
     - medium
     - Three 1.4 configurations read the patched copy. The specification has
       a section of its own for the write-strobe ECO.
     - the 1.4 sign-off runs
   * - W4
     - In state READ with ``wready_reg`` high, a W beat with a low strobe
       makes the planned netlist load ``core_lost`` with 1 where the RTL patch
       holds 0. No input sequence reaches that state, but a comparison of
       next states register by register sees it.
     - low
     - The sign-off's equivalence and RTL checks failed on ``core_lost``
       (run q01). The RTL patch now keeps a refused beat with a lost core in
       every state, as the layouts do.
     - equiv and rtl of the 1.4 sign-off (both passed in run q02)
   * - C1
     - The ``tx_credit`` pin now reaches the farthest input's read pointer and
       credit register in its own cycle: up to 200 µm from the east pin to
       the west input, with about 330 ps of cells and wire at the 515 ps
       budget after uncertainty, setup and 5% OCV. The placed what-if has
       ideal clocks and no hold cells, and the ECO could not put a register
       back, since it may not change logic.
     - high
     - The pin enters every grant, count and input update last (row R10).
       The change was kept only after the routed base and its port ECO met
       515 ps after their routed hold repairs (runs r19 and e16).
     - ``timing-515`` on the routed base, the port ECO's sign-off
   * - C2
     - The interface said that ``tx_credit`` is registered on entry and
       usable from the next cycle, so a testbench written from it would
       predict every grant a cycle late.
     - medium
     - The interface's ``tx_credit`` row and the router's case say that a
       grant spends a credit in the cycle it arrives.
     - workload and the transmitter's credit check in every bench run
   * - C3
     - The link model and the findings still had the registered pin, and no
       run measured a link at depth 3.
     - medium
     - The link model spends the pin in its own cycle and checks the rate at
       depths 3, 4 and 5; the registered pin stays as the rejected
       alternative. The bench runs at depth 3 as well.
     - ``make model``, ``make model-hazards``, ``make bench-depth3``
   * - C4
     - The change is a change of logic in a frozen, signed-off design. The
       port ECO may change no logic, and a metal-only change cannot resize
       the cells that a register's launch had sized.
     - medium
     - Release 1.5 freezes the new RTL and rebuilds and signs off the base,
       the port ECO and the write-strobe change on each.
     - the release 1.5 sign-off runs
   * - C5
     - The plan said that depth 5 keeps one flit a cycle through a cycle of
       contention per flit. With the receiver blocked at random, depths 4
       and 5 carry the same rate.
     - low
     - The claim is dropped. ``DEPTH`` stays 5, as built.
     - none, a change of the plan's text

=====================
Joliet-XP interface
=====================

This document gives everything that you can see at the ports and registers of
``joliet_xp``, with the outcome wherever two requests can meet on one address
or resource. How the block works, and where its numbers come from, is in
*Joliet-XP specification*.

The block has one parameter, ``DEPTH``, the number of slots in each mesh input
buffer (5 in this design, legal 3 to 5). A mesh link with the reset credit
limit carries three flits per four cycles at depth 3 and one flit a cycle at
depths 4 and 5. A testbench reads ``DEPTH`` from the ``ID`` register rather
than setting it.


Ports
=====

Every port is sampled or launched on the rising edge of ``clk``, except the
``cfg_`` ports, which use ``axi_clk``, and the scan ports in shift mode. A
budget is the delay outside the block, in functional mode, for both inputs
(input delay) and outputs (output delay). It counts from the mean clock arrival
at the port's registers, and the minimum is 0 ps for hold. Ports without a
budget below get 40% of their clock, with a ``BUFx4_ASAP7_75t_R`` driving them
and a 4 fF load outside.

.. list-table:: Interfaces
   :header-rows: 1
   :widths: 16 12 16 22 22 12

   * - Interface
     - Clock
     - Budget
     - Edge
     - Edge after the ECO
     - Pins
   * - ``mesh_n_``
     - ``clk``
     - 425 ps (515 ps after the ECO)
     - north, east of centre
     - same
     - 358
   * - ``mesh_e_``
     - ``clk``
     - 425 ps (515 ps)
     - east, north half
     - same
     - 358
   * - ``mesh_s_``
     - ``clk``
     - 425 ps (515 ps)
     - south, centre
     - same
     - 358
   * - ``mesh_w_``
     - ``clk``
     - 425 ps (515 ps)
     - west, middle
     - same
     - 358
   * - ``dev0_``
     - ``clk``
     - 380 ps
     - east, south half
     - same
     - 344
   * - ``dev1_``
     - ``clk``
     - 380 ps
     - west, north third
     - north, west half, same order
     - 344
   * - ``fill_in_``
     - ``clk``
     - 425 ps
     - north, east part of the centre's top edge, beside ``mesh_n_``
     - same
     - 289
   * - ``fill_out_``
     - ``clk``
     - 425 ps
     - south
     - same
     - 289
   * - ``cfg_``
     - ``axi_clk``
     - 755 ps
     - west, south third
     - same
     - 112
   * - ``scan_``
     - shift mode
     - 40% of 10 ns
     - south, west of centre
     - same
     - 33
   * - clocks and resets
     -
     - resets asynchronous
     - south, west of centre
     - same
     - 4

The block has 2,847 signal pins. The ECO moves the 344 ``dev1_`` pins to the
north edge between x = 46 and 96 µm, over the logic between the west store and
the ``mesh_n_`` pins. Read clockwise round the die they keep their sequence, so
the southernmost ``dev1_`` pin on the west edge becomes the westernmost on the
north edge. ``make eco-checks`` writes the pin order of both layouts to
``build/flow/pin_order.txt`` and ``build/eco/pin_order.txt``.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 0.943 ns in functional mode
   * - ``axi_clk``
     - in
     - 1
     - ``clk`` divided by 2, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - core domain reset, active low, asynchronous, low for at least two
       ``axi_clk`` cycles
   * - ``axi_rst_n``
     - in
     - 1
     - AXI front end reset, active low, asynchronous, low for at least two
       ``axi_clk`` cycles
   * - ``scan_en``
     - in
     - 1
     - 1 in shift mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - one bit per chain
   * - ``scan_out``
     - out
     - 16
     - one bit per chain, 0 until the chains are stitched

Mesh link
---------

Each of the four links has these ports, with prefix ``mesh_n_``, ``mesh_e_``,
``mesh_s_`` or ``mesh_w_``. ``rx`` is what this stop receives from the
neighbour on that side, and ``tx`` what it sends.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``rx_valid``
     - in
     - 1
     - a flit is on ``rx_flit``
   * - ``rx_flit``
     - in
     - 176
     - flit, format in *Joliet-XP specification*, section "Flit"
   * - ``rx_credit``
     - out
     - 1
     - one pulse per credit returned to the neighbour, from a register
   * - ``tx_valid``
     - out
     - 1
     - a flit is on ``tx_flit``
   * - ``tx_flit``
     - out
     - 176
     - flit
   * - ``tx_credit``
     - in
     - 1
     - one pulse per credit from the neighbour, usable by a grant in the same
       cycle
   * - ``up_in``
     - in
     - 1
     - the neighbour is out of reset and enabled
   * - ``up_out``
     - out
     - 1
     - this stop is out of reset and ``CTRL.enable`` is set

Device port
-----------

Each device port has these ports, with prefix ``dev0_`` or ``dev1_``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``inj_valid``
     - in
     - 1
     - the L2 sends a flit on ``inj_flit``
   * - ``inj_flit``
     - in
     - 176
     - flit
   * - ``inj_credit``
     - out
     - 1
     - one pulse per credit to the L2, from a register
   * - ``rel_valid``
     - out
     - 1
     - a beat is offered
   * - ``rel_ready``
     - in
     - 1
     - the L2 takes the beat
   * - ``rel_data``
     - out
     - 128
     - data of chunk ``rel_beat``
   * - ``rel_txnid``
     - out
     - 7
     - TxnID of the line
   * - ``rel_beat``
     - out
     - 2
     - chunk number (DataID)
   * - ``rel_resp``
     - out
     - 3
     - Resp of this chunk
   * - ``rel_resperr``
     - out
     - 2
     - RespErr of this chunk
   * - ``rel_poison``
     - out
     - 2
     - Poison of this chunk, bit 0 covers ``rel_data[63:0]``
   * - ``rel_opcode``
     - out
     - 4
     - Opcode of the line
   * - ``rel_homenid``
     - out
     - 7
     - HomeNID of the line
   * - ``rel_dbid``
     - out
     - 7
     - DBID of the line
   * - ``up_in``
     - in
     - 1
     - the L2 is out of reset
   * - ``up_out``
     - out
     - 1
     - this stop is out of reset and ``CTRL.enable`` is set

Fill bus
--------

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``fill_in_valid``
     - in
     - 1
     - from the stop to the north
   * - ``fill_in_data``
     - in
     - 288
     - from the stop to the north
   * - ``fill_out_valid``
     - out
     - 1
     - ``fill_in_valid`` two cycles earlier
   * - ``fill_out_data``
     - out
     - 288
     - ``fill_in_data`` two cycles earlier, while ``fill_out_valid`` is high

AXI4-Lite slave
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``cfg_awvalid``, ``cfg_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``cfg_awaddr``
     - in
     - 12
     - byte address
   * - ``cfg_awprot``
     - in
     - 3
     - ignored
   * - ``cfg_wvalid``, ``cfg_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_wstrb``
     - in
     - 4
     - write strobes, all four or the write is refused (release 1.4)
   * - ``cfg_bvalid``, ``cfg_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``cfg_bresp``
     - out
     - 2
     - 0b00 OKAY, 0b10 SLVERR
   * - ``cfg_arvalid``, ``cfg_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``cfg_araddr``
     - in
     - 12
     - byte address
   * - ``cfg_arprot``
     - in
     - 3
     - ignored
   * - ``cfg_rvalid``, ``cfg_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``cfg_rdata``
     - out
     - 32
     - read data
   * - ``cfg_rresp``
     - out
     - 2
     - 0b00 OKAY, 0b10 SLVERR


Port protocols
==============

Mesh and inject links
---------------------

A sender puts one flit on the pins for one cycle with ``valid`` high, and it
may do so only while it holds a credit. A sender puts no flit on the pins later
than the third cycle after the one in which either ``up`` wire of the link
falls. Each pulse on a credit output gives the sender one credit. The stop
never has more credits outstanding on an input than that input's limit, which
is the smaller of its ``CREDIT_LIMIT`` field and its depth (``DEPTH`` for a
mesh input, 3 for an inject port). A stop out of reset takes every flit that
arrives with ``valid`` high. It checks for a free slot but not for a credit.

The L2 on a device port is the sender for ``inj_`` and follows the same link
rules as a neighbouring stop. It registers ``inj_credit`` and sends a flit one
cycle after the credit at the earliest, and three slots then carry one flit a
cycle. The link rules (``up_out`` low for at least four
cycles once it falls, no credits while inactive, issued credits forgotten after
four inactive cycles) and the credit loop are in *Joliet-XP specification*,
sections "Links" and "Credit loop".

Release port
------------

A beat is transferred at a rising edge of ``clk`` where ``rel_valid`` and
``rel_ready`` are both high. While ``rel_valid`` is high and ``rel_ready`` is
low, every ``rel_`` output holds its value. ``rel_valid`` falls without a
transfer only when ``devN_up_in`` falls, a flush of the port acts (low from F+2
of the write, and a beat offered in F+1 is still transferred), or the core
domain enters reset. The rest of that line is then lost.

The four beats of a line leave in order, ``rel_beat`` 0 to 3. While
``rel_ready`` stays high they leave on consecutive cycles, and the next line
may follow in the next cycle, one line per four cycles. Beats of different
lines never interleave. ``rel_txnid``, ``rel_opcode``, ``rel_homenid`` and
``rel_dbid`` are the same on all four beats.

The port relies on the whole-line rule in *Joliet-XP specification*, section
"Whole lines".

The store registers ``devN_up_in``, so ``rel_valid`` is low from the cycle
after the one in which ``devN_up_in`` falls. A beat offered in the cycle in
which ``devN_up_in`` falls is still transferred if ``rel_ready`` is high.

Configuration port
------------------

The front end holds one request at a time. It raises the readies of a request
at the ``axi_clk`` edge that first samples its valid (``cfg_awready`` and
``cfg_wready`` together for a write, ``cfg_arready`` for a read), so a request
is taken at the next edge at the earliest. A read and a write that wait
together are taken in turn: the front end raises the readies of the kind other
than the one it last raised them for, and of the write first after a reset of
the front end. ``cfg_bvalid`` or
``cfg_rvalid`` rises at the ``axi_clk`` edge after the one that takes the
request, which for a write is the edge that takes the last of AW and W. The
front end takes the next request two edges after the response handshake, so a
request takes at least four ``axi_clk`` cycles. A write that the front end
answers itself with SLVERR (its halves taken across a core reset, or in release
1.4 without all four strobes) has its response one edge earlier, at the edge
that takes the last of AW and W, and takes at least three cycles.

Call F the ``clk`` cycle that begins at the ``axi_clk`` edge that takes a
request. The core domain acts on every request in F.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request
     - Effect
   * - Write of ``CTRL.enable``, ``NODE`` or ``CREDIT_LIMIT``
     - The register loads at the end of F, and the core logic uses the new
       value from F+1. A flit on the ``rx`` or ``inj`` pins in F+1 is routed
       with the new ``NODE``, and credits on the pins follow the new limit
       from F+2. Section "Resets and the first cycle after" gives the cycles
       of ``up_out`` and of the first credit.
   * - Write of a flush bit
     - The store acts in F+1, as *Joliet-XP specification*, section "Flush
       and recovery" gives.
   * - Write of a counter
     - The counter is cleared at the end of F and keeps the event it counts in
       F.
   * - Read
     - Returns every register and counter as it stands in F. ``STATUS``
       gives the link state of F-1.

A counter counts an event two cycles after the cycle in which it was judged.
For a route error that is the cycle in which the flit is on the pins, so a
read taken in F includes a flit dropped in F-3 or earlier, and a counter write
taken in F keeps a flit dropped in F-2 or later.


Registers
=========

The registers are 32 bits wide at word addresses. Bits that no field names
read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 22 16 50

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - identifier, version and ``DEPTH``
   * - 0x004
     - ``CTRL``
     - RW
     - enable and flush
   * - 0x008
     - ``NODE``
     - RW
     - x and y of this stop
   * - 0x00C
     - ``CREDIT_LIMIT``
     - RW
     - credit limit per input
   * - 0x010
     - ``STATUS``
     - RO
     - link active per link
   * - 0x020, 0x024, 0x028, 0x02C, 0x030, 0x034
     - ``ROUTE_ERR_N``, ``_E``, ``_S``, ``_W``, ``_I0``, ``_I1``
     - clear on write
     - flits dropped at that input
   * - 0x040, 0x044
     - ``DROP_DEV0``, ``DROP_DEV1``
     - clear on write
     - chunks dropped at that device port
   * - 0x048, 0x04C
     - ``FLUSH_DEV0``, ``FLUSH_DEV1``
     - clear on write
     - entries cleared by flushes of that device port

ID
--

Reset value ``0x4A58_0230 | DEPTH`` (``0x4A58_0235`` at depth 5).

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [31:16]
     - ident
     - 0x4A58
     - block identifier
   * - [15:8]
     - version
     - 0x02
     - register map version
   * - [7:4]
     - inject depth
     - 3
     - inject buffer depth
   * - [3:0]
     - depth
     - ``DEPTH``
     - mesh input buffer depth

CTRL
----

Reset value ``0x0000_0000``.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [0]
     - enable
     - 0
     - RW. With 0, ``up_out`` of every mesh and device link is low. It resets
       to 0 so that you can write ``NODE`` before any link comes up.
   * - [8]
     - flush_dev0
     - 0
     - Writing 1 empties device port 0's store: every entry, the pick and the
       skid buffer. Reads 0.
   * - [9]
     - flush_dev1
     - 0
     - As ``flush_dev0``, for device port 1.

NODE
----

Reset value ``0x0000_0000``.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [2:0]
     - x
     - 0
     - RW. Column of this stop, x grows to the east.
   * - [6:4]
     - y
     - 0
     - RW. Row of this stop, y grows to the north.

CREDIT_LIMIT
------------

Reset value ``0x0033_0000 | DEPTH * 0x1111`` (``0x0033_5555`` at depth 5).
Each field is RW. A value written above the input's depth is stored, and read
back, as that depth. A field of 0 stops credits to that input.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [2:0]
     - n
     - ``DEPTH``
     - north input, at most ``DEPTH``
   * - [6:4]
     - e
     - ``DEPTH``
     - east input, at most ``DEPTH``
   * - [10:8]
     - s
     - ``DEPTH``
     - south input, at most ``DEPTH``
   * - [14:12]
     - w
     - ``DEPTH``
     - west input, at most ``DEPTH``
   * - [18:16]
     - i0
     - 3
     - inject port 0, at most 3
   * - [22:20]
     - i1
     - 3
     - inject port 1, at most 3

STATUS
------

Reset value ``0x0000_0000``. A bit is 1 while that link is active, that is,
while this stop's ``up_out`` and its registered ``up_in`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [0]
     - n_active
     - 0
     - north link
   * - [1]
     - e_active
     - 0
     - east link
   * - [2]
     - s_active
     - 0
     - south link
   * - [3]
     - w_active
     - 0
     - west link
   * - [4]
     - dev0_active
     - 0
     - device link 0
   * - [5]
     - dev1_active
     - 0
     - device link 1

Counters
--------

Every counter has one field, count in bits [15:0], reset 0. A counter adds one
for each event and stops at 0xFFFF, except that a flush adds the number of
entries it cleared. Any write clears it, whatever the data.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Counter
     - Counts
   * - ``ROUTE_ERR_N`` to ``ROUTE_ERR_I1``
     - flits of that input that were not written, because their route was
       illegal or no slot was free
   * - ``DROP_DEV0``, ``DROP_DEV1``
     - chunks for that port that were not written, because they were
       duplicates, belonged to the line being read, or arrived while the
       device link was inactive
   * - ``FLUSH_DEV0``, ``FLUSH_DEV1``
     - entries that held at least one chunk when a flush of that port
       cleared them. The line being read out is not counted.

Access rules
------------

Every write sets the whole word. The layouts of release 1.4 take a write only
with all four strobes: a write whose ``cfg_wstrb`` is not 4'b1111, 4'b0000
included, completes with SLVERR and changes no register or counter, at every
address. The front end judges the strobes of the beat that it takes on W.
Such a write never reaches the ``clk`` domain, so it has no cycle F, and
``cfg_bvalid`` rises with SLVERR at the ``axi_clk`` edge that takes the last of
AW and W, one edge earlier than for a write that is taken. A refused write
therefore takes at least three ``axi_clk`` cycles, as does a write whose halves
are taken across a core reset. The layouts without the write-strobe change
(release 1.3, and the base and port ECO of release 1.5 before it) ignore
``cfg_wstrb`` and write the whole word whatever the strobes. The ``prot``
signals are ignored by both. The write address and data may arrive in either
order or together. An address with no register returns SLVERR on a read and on a write,
and the write changes nothing. The value of ``cfg_rdata`` with SLVERR has no
meaning. A write takes effect in the ``clk`` domain a fixed number of cycles
after it is accepted, and a read returns the value of one ``clk`` cycle.

A write to ``ID`` or ``STATUS`` returns OKAY and changes nothing. Bits [1:0]
of ``cfg_awaddr`` and ``cfg_araddr`` are ignored, so an address that is not a
multiple of four reaches the register of its word (0x00B is ``NODE``) and never
returns SLVERR for that reason.


Where requests meet
===================

Router
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more inputs want one output in the same cycle
     - The output's arbiter grants one. It keeps the inputs in the order N, E,
       S, W, I0, I1 and searches from the input after the one it granted
       last. The last granted input thus has the lowest priority next. A cycle
       without a grant leaves the search start unchanged. Inputs that have no
       legal path to the output never request it.
   * - Flits from one input to one output
     - They leave in arrival order. Across inputs the order is free.
   * - A credit arrives on ``tx_credit`` in the cycle the output is requested
     - A grant spends it in that cycle, and the flit is on ``tx_flit`` two
       cycles later.
   * - A flit whose route is illegal (U-turn, or E or W input to N or S)
     - Not written. ``ROUTE_ERR`` of its input adds one. Its slot stays free,
       so its credit is issued again.
   * - A flit that arrives with no free slot
     - Not written. ``ROUTE_ERR`` of its input adds one. No credit comes back,
       because none was issued for it.
   * - A flit that arrives while its link is inactive
     - Written if its route is legal and a slot is free, as on an active
       link.
   * - ``CREDIT_LIMIT`` lowered in mid-traffic
     - Credits already issued stay valid and their flits are written. No new
       credit is issued until occupancy plus issued credits is below the new
       limit.
   * - ``CREDIT_LIMIT`` raised in mid-traffic
     - The input issues one more credit a cycle until occupancy plus issued
       credits reaches the new limit.
   * - ``CTRL.enable`` cleared in mid-traffic
     - Every ``up_out`` falls and stays low at least four cycles. Every link
       becomes inactive. Flits already granted still leave, and arriving
       flits are still written. Buffered flits for a mesh output wait. Chunks
       ejected to a device port whose ``up_in`` is high are still stored, and
       complete lines keep leaving there. The inject ports issue no credit.
   * - ``CTRL.enable`` set again
     - ``up_out`` rises once it has been low four cycles. Each link becomes
       active when the far end's ``up_out`` is also high, and buffered flits
       then leave as credits come in.
   * - ``NODE`` written in mid-traffic
     - Flits already buffered keep the route computed when they arrived.
       Flits arriving after the write takes effect are routed from the new
       value, and may be illegal.

Staging store
-------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A chunk whose bit is already set (a duplicate)
     - Not written. ``DROP_DEVn`` adds one. The stored chunk is unchanged.
   * - A chunk in the pick cycle of its TxnID
     - The entry is complete and the chunk is therefore a duplicate. It is
       not written, and ``DROP_DEVn`` adds one, once.
   * - A chunk for the line being read (picked, last read not yet issued)
     - Not written. ``DROP_DEVn`` adds one.
   * - A chunk that arrives while the device link is inactive
     - Not written. ``DROP_DEVn`` adds one.
   * - A chunk judged in the cycle a flush acts
     - Not written. ``DROP_DEVn`` adds one, and the flush counts its entry
       only if the entry already held a chunk.
   * - A flush while ``devN_up_in`` is low
     - The bitmap is already clear. The flush clears and counts nothing.
   * - Flush bits of both ports in one write
     - Both ports flush.
   * - Several complete lines wait
     - The release arbiter picks them in rotating TxnID order. After TxnID j
       it searches from j+1 (mod 128). Across lines the order is free
       otherwise, but a complete line is released before any other line is
       released twice.
   * - ``devN_up_in`` falls in mid-line
     - ``rel_valid`` falls, the beats not yet taken are lost, and the port's
       bitmap, pick and skid buffer are cleared. Beats already taken are not
       sent again.

After a reset every output arbiter searches from input N, so it grants the
requesting input with the lowest number first. A link drop leaves the search
start unchanged. The release arbiters search from TxnID 0 after a reset, while
``devN_up_in`` is low and after a flush, so the lowest complete TxnID is picked
first.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A write to a counter in the cycle it counts an event
     - The write clears the counter and the event is counted after it, so
       the counter reads 1 (or, for a flush counter, the number of entries
       cleared).
   * - A read of a counter in the cycle it counts an event
     - Returns the value before that cycle's event.
   * - A counter at 0xFFFF counts an event
     - It stays at 0xFFFF.
   * - A read and a write of one register in the same cycle
     - The order is free. The read returns the old or the new value.
   * - A write with ``cfg_wstrb`` not all ones
     - Release 1.4: SLVERR, and no register or counter changes, whether AW
       or W is taken first or both together. A write with all four strobes
       that follows is taken as usual. Release 1.3: the whole word is
       written.


Resets and the first cycle after
================================

Each reset pin is sampled by two flops of its own clock. Call c1 the first
``clk`` edge that samples ``rst_n`` low and c2 the next ``clk`` edge, and A1
and A2 the same two ``axi_clk`` edges for ``axi_rst_n``. The core domain is in
reset from c2 and the front end from A2. Every handshake output of a domain
changes only at rising edges of its clock. It still has its normal value in
the cycle that ends at c2 (or A2), so a transfer at that edge completes, and it
is low from that edge until the logic behind it has left reset. Hold a reset
pin low for at least two ``axi_clk`` cycles with both clocks running, or the
reset may be missed.

The front end sees a core reset from a\ :sub:`r`, the first ``axi_clk`` edge
after c2. Its readies are low from a\ :sub:`r` until the core domain has left
reset.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Request
     - During the reset
     - In the first cycle after the reset
   * - Flit on ``rx`` or ``inj`` during ``rst_n``
     - Lost and not counted. ``rx_credit`` and ``inj_credit`` are low, so a
       correct sender sends nothing.
     - No credit has been issued yet. A flit that arrives before the input
       leaves reset is lost and not counted.
   * - ``rel_ready`` during ``rst_n``
     - No effect, ``rel_valid`` is low.
     - No effect until a line completes.
   * - AXI request during ``rst_n``
     - Not accepted, ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` are
       low from a\ :sub:`r`. A request taken at a\ :sub:`r` completes with
       SLVERR, and one taken earlier completes with OKAY.
     - Held until the front end sees the core domain out of reset, then
       completes with OKAY.
   * - AXI request during ``axi_rst_n``
     - Not accepted, every ``cfg_`` handshake output is low. A request in
       progress gets no response. Registers, counters, links and traffic are
       untouched.
     - Held until the front end leaves reset, then completes normally.
   * - Fill bus during either reset
     - Passes unchanged.
     - Passes unchanged.

.. list-table:: After a reset pin rises
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Cycle
   * - An arriving flit is written
     - From the third ``clk`` cycle after the one in which ``rst_n`` rises
   * - First request taken after ``rst_n``
     - The fourth ``axi_clk`` edge after ``rst_n`` rises, or the third for
       the missing half of a write whose other half was taken before the
       reset
   * - First request taken after ``axi_rst_n``
     - The fifth ``axi_clk`` edge after ``axi_rst_n`` rises
   * - ``up_out`` follows ``CTRL.enable``, which resets to 0
     - F+2 of the write, and a rise only once ``up_out`` has been low four
       cycles
   * - First credit on ``rx_credit`` and ``inj_credit``
     - F+3 of the write that sets ``CTRL.enable``, on every link whose
       ``up_in`` is high

The response of a request taken at an ``axi_clk`` edge is decided at the next
``axi_clk`` edge. A request taken at a\ :sub:`r` is decided after the front end
has seen the core reset, so it completes with SLVERR. Its cycle F ends at the
edge where the registers enter reset or later, so a write there has no effect.
A request taken before a\ :sub:`r` completes with OKAY, and a write has acted
in its cycle F before the reset clears its register. A request not yet taken
at a\ :sub:`r` is held and completes with OKAY after the reset.

A write whose AW and W were both taken by A2 takes effect in its cycle F and
gets no response unless its B handshake was at A2 or earlier. The edge that
takes the last of AW and W decides it, so a write that lacks either half at A2
changes nothing. The readies are low from A2, so a valid still held by the
master at a later edge takes nothing.

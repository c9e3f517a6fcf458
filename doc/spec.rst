=========================
Joliet-XP specification
=========================

Joliet-XP is the DAT-channel crosspoint of one stop in the compute die's 8x8
data mesh. It moves 176-bit CHI DAT flits between four mesh links and two
device ports, each of which connects one core's L2. Read data that leaves at a
device port is gathered by TxnID into whole 64-byte lines in a staging store of
nine SRAM macros, and each complete line is handed to the L2 as four beats.
The block also carries two pipeline stages of the home nodes' 288-bit fill bus
and an AXI4-Lite slave for its settings and error counters.

The block is one flat level, ``joliet_xp``, in ASAP7 at 1.06 GHz. Every port,
register and reset value that you see from outside is given in the companion
document *Joliet-XP interface*. This document explains how the block works and
derives its sizes.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Unit
     - Instances
     - Contents
   * - Mesh input port
     - ``u_in_n``, ``u_in_e``, ``u_in_s``, ``u_in_w``
     - ``DEPTH``-slot FIFO, route compute on the pins, credit issue
   * - Inject port
     - ``u_inj0``, ``u_inj1``
     - 3-slot FIFO, route compute, credit issue toward the L2
   * - Allocator
     - top level
     - one rotating-priority arbiter per output, transmitter credit counters
   * - Crossbar and output registers
     - ``u_out_n`` to ``u_out_w``, ``u_eject0``, ``u_eject1``
     - output multiplexers, one 176-bit register at each output's edge
   * - Link control
     - top level
     - ``up_out`` timing, ``up_in`` register, active state per link
   * - Staging store
     - ``u_store0``, ``u_store1``
     - nine ``staging_ram`` macros, arrival bitmap, release arbiter, skid
       buffer
   * - Fill bus stages
     - ``u_fill1`` (north), ``u_fill2`` (south)
     - 289 flops each, no reset
   * - Configuration
     - ``u_cfg``
     - AXI4-Lite front end on ``axi_clk``, registers and counters on ``clk``
   * - Reset synchronizers
     - ``u_rst_core``, ``u_rst_axi``
     - two flops each, without asynchronous clear

Inputs are numbered N=0, E=1, S=2, W=3, I0=4, I1=5, and outputs N=0, E=1, S=2,
W=3, D0=4, D1=5.


Flit
====

A flit is 176 bits. The block reads TgtID for the route and, at a device port,
TxnID, DataID and the fields that it stores. Every other bit is carried
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Use in the block
   * - Data
     - [127:0]
     - one 16-byte chunk of a line
   * - TgtID
     - [134:128]
     - [134:132] y, [131:129] x, [128] device port
   * - SrcID
     - [141:135]
     - carried
   * - TxnID
     - [148:142]
     - staging store address at the requester
   * - HomeNID
     - [155:149]
     - stored per line, delivered with every beat
   * - DBID
     - [162:156]
     - stored per line, delivered with every beat
   * - DataID
     - [164:163]
     - chunk number, selects the bank
   * - Opcode
     - [168:165]
     - stored per line, delivered with every beat
   * - Resp
     - [171:169]
     - stored per chunk
   * - RespErr
     - [173:172]
     - stored per chunk
   * - Poison
     - [175:174]
     - stored per chunk, bit 174 covers data [63:0] and bit 175 data [127:64]

HomeNID and DBID are what the L2 needs to send CompAck to the home node, and
Opcode tells CompData from DataSepResp. QoS and TraceTag are not carried.


Router pipeline
===============

A flit takes three cycles from the ``rx`` pins of one side to the ``tx`` pins
of another when nothing contends for its output. The requirement allows four.
Each stage is a register stage of its own because the crossbar buses converge
on the centre from four edges, and every stage is counted in the performance
model, as *Partitioning a Coherent Mesh* argues in its section "Register slices
don't insert themselves".

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Cycle
     - Stage
     - Work
   * - 0
     - buffer write
     - The flit is on the ``rx`` pins. Its route is computed from the pins and
       written into the buffer with it at the end of the cycle.
   * - 1
     - switch allocation
     - Each output's arbiter grants one input whose head flit wants that
       output, if the output holds a credit. The grant frees the slot,
       registers the granted slot number, advances the read pointer and sets
       the credit register toward the upstream sender.
   * - 2
     - crossbar
     - The slot named by the registered slot number (not the new head) passes
       through the output multiplexer into the output register at the
       output's edge.
   * - 3
     - link
     - The flit is on the ``tx`` pins, or, for D0 and D1, on the macro write
       pins of the store.

Buffers are FIFOs with a write and a read pointer, and only the head of each
input takes part in allocation. An input therefore gets at most one grant a
cycle, and one input can send on consecutive cycles because the grant advances
the read pointer at once.

Routing is YX. The block compares TgtID with the ``NODE`` register, where y
grows to the north and x to the east.

#. If the target y is greater than this stop's y, the flit goes north, and if
   it is smaller, south.
#. Otherwise, if the target x is greater, it goes east, and if smaller, west.
#. Otherwise it ejects at device port TgtID[128].

A route that YX forbids is illegal. These are the U-turns and the turns from X
back to Y (an E or W input that wants N or S). An illegal flit is not written.
It is counted in its input's route-error counter, and its credit is returned.

.. list-table:: Legal paths (x = legal)
   :header-rows: 1
   :stub-columns: 1

   * - Input
     - N out
     - E out
     - S out
     - W out
     - D0
     - D1
   * - N
     -
     - x
     - x
     - x
     - x
     - x
   * - E
     -
     -
     -
     - x
     - x
     - x
   * - S
     - x
     - x
     -
     - x
     - x
     - x
   * - W
     -
     - x
     -
     -
     - x
     - x
   * - I0, I1
     - x
     - x
     - x
     - x
     - x
     - x

Each output has its own rotating-priority arbiter, in which the input granted
last has the lowest priority next. *Joliet-XP interface*, section "Where
requests meet", gives the exact order.


Credit loop
===========

Every mesh link and every inject port uses credits. The receiver issues one
pulse on its credit output for each slot it can take, and the sender counts the
pulses and spends one for each flit.

The receiver keeps ``S = occupancy + issued``, where ``issued`` counts credits
given whose flits have not yet arrived. It sets its credit register, for a
pulse in the next cycle, when the link is active and ``S``, less the slot that
a grant frees in this cycle and less an issued flit that is dropped in this
cycle (the cycle it is on the pins), is below the limit. The limit is the
smaller of the input's ``CREDIT_LIMIT`` field and its depth. ``issued`` falls
by one whenever a flit arrives, whether it is written or dropped.

The transmitter of each mesh output holds a 3-bit count. It may grant when the
count is not zero or when ``tx_credit`` is high in that cycle, so a credit is
spent in the cycle it arrives. The count then moves by ``+credit - grant``.
The pin settles 515 ps into the cycle at the ECO's budget, so the allocator
computes every grant, count and input update from registers first and applies
the pin last, in a final AND or multiplexer (design review, row R10). The
device outputs need no credit, because the store holds a slot for every TxnID.

The loop is four cycles long.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Sender
     - Receiver
   * - 1
     - grant spends the credit
     -
   * - 2
     - crossbar into the output register
     -
   * - 3
     - flit on ``tx_flit``
     - flit on ``rx_flit``, written at the end of the cycle
   * - 4
     -
     - grant frees the slot and sets the credit register
   * - 5
     - pulse on ``tx_credit``, spent by a grant in the same cycle
     - pulse on ``rx_credit``

A credit is spent again four cycles after it was first spent, and an output
can send at most one flit a cycle. With ``L`` credits a link therefore carries
``min(1, L/4)`` flits a cycle, where ``L`` is the receiver's limit. At the
reset limit ``L = DEPTH`` this is three flits per four cycles at depth 3 and
one flit a cycle at depths 4 and 5. The rate holds when the receiver grants
each flit in the cycle after it is written. Contention at the receiver
lengthens the loop, and the link then runs below one flit a cycle until the
contention clears.

An inject port has three slots. Count its loop ``T`` from a flit on the
``inj_flit`` pins to the next flit sent with the same credit. The stop grants
in the next cycle and its credit is on ``inj_credit`` one cycle later. The L2
must register the credit, because ``inj_credit`` may settle as late as 563 ps
into the cycle (943 ps less the 380 ps output budget) while ``inj_valid`` is
due at 380 ps. It sends the next flit one cycle later at the earliest, so
``T`` is three cycles, and one more for each further cycle the L2 takes. An
inject port carries ``min(1, 3/T)`` flits a cycle, one a cycle at ``T = 3``.
With two slots it would carry two flits in three cycles, and a stop whose six
inputs each stream to an output of their own would move 5.33 flits a cycle
instead of six (*Joliet-XP design review*, row R14). The requirements give two
slots an inject port, and the third is the one that the registered L2 needs.


Links
=====

Each mesh link and each device link has a pair of ``up`` wires. A stop drives
``up_out`` high while its core domain is out of reset and ``CTRL.enable`` is
set. Once ``up_out`` falls it stays low for at least four cycles. The stop
registers ``up_in`` on entry, and a link direction is active while ``up_out``
and the registered ``up_in`` are both high.

While a link is inactive, the transmitter holds its credit count at 0, ignores
``tx_credit`` and grants nothing to that output. Flits already granted still
leave on the pins. The receiver issues no credit but still writes every flit
that arrives while its core domain is out of reset, because the sender held a
credit for a free slot. After four consecutive inactive cycles the receiver
sets ``issued`` to 0. When the link is active again it issues a credit for each
empty slot up to its limit, one a cycle.

The four-cycle rule follows from the pipeline. When this stop's ``up_out``
falls in cycle c, the neighbour registers it at the end of c and grants nothing
from c+1. A flit that it granted in c reaches this stop's pins in c+2, the
third inactive cycle here. Forgetting the issued credits at the end of the
fourth inactive cycle is therefore safe, and holding ``up_out`` low for four
cycles makes the neighbour see the same four cycles. Once the link is active
again, in c+4 at the earliest, the input credits every empty slot, so a flit
that arrived after c+3 would take a slot credited again and a later flit would
be dropped as a route error. A sender therefore puts no flit on the pins later
than c+3 (*Joliet-XP interface*, section "Mesh and inject links").

What each end does when the other changes state:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event at the far end
     - What this stop does
   * - ``CTRL.enable`` cleared
     - Sees ``up_in`` low a cycle later. Stops granting to that output and
       clears its count. Writes the flits that the far end granted before its
       side of the link became inactive. Forgets issued credits after four
       inactive cycles.
   * - Core reset
     - As above. Flits that this stop sent in the last cycles before it saw
       ``up_in`` fall arrive at a stop in reset and are lost, as are the flits
       buffered there.
   * - ``up_out`` rises again
     - The link becomes active once this stop's ``up_out`` is also high. The
       count starts at 0 and fills from the far end's credits. This stop
       issues credits for its empty slots.

Only flits buffered at, or in flight to, a stop whose core domain is in reset
are lost. A link drop without a reset loses nothing on the mesh links.

A device link follows the same rules and also governs its store. While the
registered ``devN_up_in`` is low, ``devN_rel_valid`` is low, the port's bitmap,
pick and skid buffer are held clear, and chunks ejected to it are dropped and
counted. The inject port of that device issues no credit while its link is
inactive. The store looks at ``devN_up_in`` alone, so with this stop's
``CTRL.enable`` cleared and ``devN_up_in`` high, ejected chunks are still stored
and complete lines keep leaving. Only the inject port stops, because its link is
inactive and it issues no credit.


Staging store and release
=========================

Each device port has a store of 128 entries, one per TxnID. Chunk k of a line
(DataID k) lives in bank k. Each bank is two ``fakeregfile_128x64`` macros,
one for data bits [63:0] and one for [127:64], and a ninth macro holds the
meta word. Every macro sits behind the ``staging_ram`` wrapper.

.. list-table:: Meta word
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [7k+6:7k], k = 0 to 3
     - {poison [1:0], resperr [1:0], resp [2:0]} of chunk k, resp in the low
       bits
   * - [31:28]
     - Opcode
   * - [38:32]
     - HomeNID
   * - [45:39]
     - DBID
   * - [63:46]
     - unused, never written (mask 0)

Every chunk writes its own 7-bit field and the 18 per-line bits under the bit
mask. Every chunk of a line carries the same per-line values, and if they
differ the last chunk written wins.

Ejection
--------

An ejected flit is loaded into the device output register in cycle 2. In
cycle 3 (E) the store looks up the chunk's bit in the arrival bitmap (128 x 4
flops), decides whether to drop it, and sets the bit at the end of the cycle.
An accepted chunk is loaded into a write register at the same edge, and in
cycle 4 that register drives the write pins of bank DataID (address TxnID) and
of the meta macro directly, so the write lands at the end of cycle 4. An entry
with all four bits set is complete. The drop pulse to the counter is registered
and comes in cycle 4.

A chunk is dropped, and counted in the port's drop counter, instead of being
written in three cases:

* its bitmap bit is already set (a duplicate),
* its TxnID is the line being read out, from the pick until its last read is
  issued,
* the registered ``devN_up_in`` is low.

The busy window of the second case runs from the cycle after the pick through
the cycle that issues the fourth read, so a chunk in the same cycle as the last
read of its TxnID is dropped. Together with the bit check, every chunk for a
line is dropped from its completion until its last read.

Release
-------

A rotating-priority arbiter over the 128 complete entries picks the next line
and clears its bitmap entry at the pick. After picking TxnID j, it searches
from j+1. The arbiter may take two pipeline stages, since a pick is needed only
every fourth cycle. The pick is registered before it drives the read address
of the nine macros. Beat k reads bank k, and the meta macro at the same
address, in consecutive cycles. A new pick waits until the last read of the
line before it has been issued. For one line every four cycles the next pick
must be loaded no later than the edge that issues that last read.

The arbiter takes two stages. Counting from E, the cycle in which the last
chunk of a line is judged:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Work
   * - E
     - lookup, drop decision, bitmap bit set at the end
   * - E+1
     - macro write lands at the end; first arbiter stage (per group of 8)
       registered
   * - E+2
     - second stage registers the winner
   * - E+3
     - the pick register is loaded and the entry's bitmap row cleared
   * - E+4 to E+7
     - beat k is read from bank k and the meta macro
   * - E+5 to E+8
     - read data enters the skid buffer
   * - E+6 to E+9
     - beat k is on the ``rel_`` pins

With no contention, beat 0 is on the pins nine cycles after the last chunk was
on the ``rx`` pins. The winner register is up to date three cycles after a
bitmap change, so a line completed in the last three cycles can be passed over
by one pick, and the next pick takes it.

The read data lands in a skid buffer in front of the ``rel_`` port. Because
reads are issued only into free skid slots, ``rel_ready`` drives only
registers. Beats leave in order 0 to 3, without gaps or interleaving while
``rel_ready`` is high.

Skid buffer depth
-----------------

A skid slot is held from the read issue until its pop is seen. A read issued
in cycle t gives data in t+1 (the macro's output is registered), which is
written into the skid buffer at the end of t+1 and is on the ``rel_`` pins in
t+2. A pop at the end of t+2 is seen by the free count in t+3, so a slot is
held for three cycles when the read enable comes straight from the registered
free count, and for four when the read enable is itself registered.

With ``N`` slots and a loop of ``L`` cycles the port moves ``min(1, N/L)`` beats
a cycle. Two slots give two beats in three cycles (beats 0 and 1, a gap, beats
2 and 3), which is 0.67 lines per four cycles, or 0.5 with a registered enable.
One line per four cycles needs ``N >= L``. The skid buffer has four slots,
which covers both forms of the read enable. Each slot holds one 162-bit beat
(data 128, TxnID 7, beat 2, Resp 3, RespErr 2, Poison 2, Opcode 4, HomeNID 7,
DBID 7).

The read enable comes straight from the registered free count, so the loop
is three cycles and three slots would be enough. The fourth slot is spare and
covers a registered enable if placement ever needs one.

Whole lines
-----------

Every read whose data ejects at a device port must return a whole line as four
flits with DataID 0, 1, 2 and 3, each once. This is a rule of the port for the
senders and the L2. A line with a missing chunk never completes and stays in
the store until a flush, and a line with a repeated chunk loses the repeat.
The L2 may have at most one read outstanding per TxnID on each port.

Flush and recovery
------------------

Chunks lost to a reset or a link drop leave incomplete entries. If the L2
reused such a TxnID, chunks of the new line that find their bits already set
would be dropped as duplicates, and the line would leave with stale chunks and
no error. Chunks still in flight after the event can also complete a line for
a TxnID that the L2 has abandoned, and that line would later be delivered as
the data of a reissued read. Each device port therefore has a flush bit in
``CTRL``. A flush empties the whole port in one cycle, as a link drop does:
every bitmap entry, complete or not, the pick and the skid buffer are cleared,
a chunk judged in that cycle is dropped and counted, and the number of entries
that held any chunk is added to the port's flush counter. A line that was
leaving stops, and beats already taken are not sent again.

The store acts on a flush one cycle after the configuration write, in F+1,
where F is the cycle that *Joliet-XP interface*, section "Configuration port"
gives. The port is cleared at the end of F+1, and the number of entries that
held a chunk at the start of F+1 reaches the store's count output in F+2 and
is added to the counter at the end of F+3. A flush in a cycle in which the
registered ``devN_up_in`` is low counts nothing, because the link drop has
already emptied the port.

After a core reset of this stop, a drop of a device link, or a reset or enable
change at any stop that may have lost flits toward this port, recover as
follows.

#. Treat every read that was outstanding on the port as lost. The L2 issues no
   new read on the port until step 5, and discards any line that arrives for
   an abandoned TxnID before then.
#. After a core reset, write ``NODE`` (and ``CREDIT_LIMIT`` if you do not use
   the reset values) and then ``CTRL`` with ``enable`` alone. ``enable``
   resets to 0, so every ``up_out`` stays low and no credit is issued until
   then, and no flit can be routed with the reset value of ``NODE``. If
   ``enable`` was cleared at this stop, set it again in a write of its own.
#. Keep the mesh idle toward the port, with every link on the way to it up,
   until no chunk of an abandoned TxnID can still arrive. This is the system's
   job, for example by waiting until every home node has answered or timed
   out. A chunk that a neighbour holds for this stop leaves only after their
   link is active again, because the neighbour's credit count stays at 0
   while the link is inactive. This step therefore follows step 2.
#. Write ``CTRL`` with the port's flush bit and ``enable`` set. A write always
   sets the whole word, so a flush written without ``enable`` also takes the
   links down.
#. Wait for the write's response, then read the flush and drop counters if
   you need to know what was lost. The port was emptied before the response
   could arrive, so the L2 may now issue reads and reuse every TxnID.

The Murphi store model found the stale complete line of an abandoned TxnID
with a flush that cleared incomplete entries only (*Joliet-XP design review*,
row R11). A flush of the whole port without step 1 would instead destroy a
read issued during recovery, so the two go together.

A flush written while chunks are still arriving can clear an entry that would
have completed, and a chunk that arrives after the flush for an abandoned
TxnID starts a new partial entry. Steps 1 and 3 avoid both.


Fill bus
========

The fill bus has no function in this block. Stage 1 (``u_fill1``), near the
north edge, and stage 2 (``u_fill2``), near the south edge, each hold 289 flops
(valid and 288 data bits). ``fill_out_valid`` equals ``fill_in_valid`` two
cycles earlier, and ``fill_out_data`` equals ``fill_in_data`` two cycles
earlier whenever ``fill_out_valid`` is high. A reset of this stop never drops
a fill, because the stages have no reset. The valid flops are not gated, and
the data flops of each stage are clock-gated by the valid going into it.


Configuration
=============

The AXI4-Lite front end runs on ``axi_clk`` and is reset by ``axi_rst_n``. The
registers and counters run on ``clk`` and are reset by ``rst_n``, because route
compute and credit issue read them every cycle. Requests and responses cross
as timed paths with no synchronizer, because the two clocks are synchronous
with rising edges aligned. The core domain sees each request for two ``clk``
cycles and acts on it exactly once. The register map, reset values and the
outcome of every access are in *Joliet-XP interface*, section "Registers".


Clocks, modes, scan and clock gating
====================================

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 0.943 ns, ``axi_clk`` 1.886 ns, rising edges aligned
     - ``scan_en`` held at 0
   * - ``shift``
     - ``clk`` and ``axi_clk`` 10 ns
     - ``scan_en`` held at 1

Clock uncertainty is 28 ps for setup and 8 ps for hold in both modes.
``axi_clk`` is divided from ``clk`` outside the block and arrives on its own
pin. The macros' ``wclk`` and ``rclk`` are ``clk`` through a clock gate each,
opened by that port's write or read enable. Their 50 ps hold at every corner
is met by clocking the macros early, not by rows of hold buffers: the gates
hang on a branch of their own that starts at the ``clk`` port, and each stands
beside its macro pin.

Scan is full mux-D scan on 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``).
The ports stand in the RTL from the start with ``scan_out`` tied to 0. The
flops are swapped to ``SDFH*`` cells after the floorplan and stitched by
location after the first global placement. The ``axi_clk`` flops have chains of
their own. The reset synchronizers are not scanned, and no chain ends on a
synchronizer's first stage.

Each chain runs north up the west half of a vertical strip and back down its
east half. Along the way it is cut into bands 10 µm long, and within a band
the flops behind one clock gate follow each other, starting with the gate on
which the band before ended. A scan input fed from a flop behind another gate
meets hold by less, because the two clock paths part at the gates and take
the 5% derates from there. The bits of one flit input sit side by side in
five slots with five gates, so a chain stitched by location alone changed gate
at 6,653 of its 9,998 hops, and the bands bring that to 1,505 for about 13 mm
more scan wire (run t07).

After stitching, chain 1 holds the 78 ``axi_clk`` flops, and the other 15
chains hold the ``clk`` flops, 662 or 663 each (9,936 in all). The four
synchronizer flops are the only flops outside the chains (run r03). The chains are
numbered from west to east after placement, so the number of the ``axi_clk``
chain can move with the layout.

Hold is repaired with the ``HB1xp67`` to ``HB4xp67`` delay cells, after the
clock tree, after global routing and once more on the routed block:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Repair
     - Margin
     - Reason
   * - every path but the scan inputs, after the tree and after global routing
     - 12 ps
     - the estimates read an input port's hold at FF up to 12 ps better than
       extraction (run t04), and one such path missed hold by 0.4 ps before
       the margin was raised (*Joliet-XP own checks*, timing-515)
   * - scan inputs, after the tree and after global routing
     - 5 ps
     - a scan input is fed from its neighbour over a few microns, and the
       estimate was within 5 ps of extraction for 99% of them (run t04)
   * - every path on the routed block
     - 6 ps
     - the parasitics are those that sign-off extracts, and the repair read
       hold at FF within 0.1 ps of sign-off on the 1.1 base (6.1 against
       6.08 ps, run f24), so the margin is a reserve for the die; at 3 ps the
       1.1 candidate kept 2.8 ps in sign-off (run f18), under 1.0's 4.8 ps,
       and 6 ps cost 45 cells (run t10)

Only the ends that miss the margin are repaired. The routed repair reads the
parasitics from the same extractor as sign-off, because the layout tool's own
extraction reads hold at FF about 2 ps better. On the routed block, setup is
repaired at the ECO's 515 ps mesh budget between two passes of hold repair,
since the ECO may not change logic (run t18).

The repairs before routing pad each path for the estimates' error, and a cell
on a path shared by several slots is padded for the latest of them, so the
routed block takes out the cells it no longer needs (runs t28 to t39):

#. Ahead of its repairs, the routed stage (``flow/route_hold.tcl``) takes out
   each repair cell that drives one pin where its output keeps more hold
   slack, at SS and FF and on both edges, than its own delay plus the routed
   margin of 6 ps. All figures are read before any change, since a rewired
   net's extracted parasitics no longer hold, and each cell taken out is
   charged to the repair cells up and down its paths. A cell after a delay
   cell stays where its load lies more than 12 µm away, to keep the slew.
#. The next stage (``flow/route_mend.tcl``) extracts the block again, repairs
   hold to the routed margin on those parasitics, and steps each delay cell
   down the list of delay cells, and each port buffer that the repair had made
   a delay cell back to ``BUFx2``, while the driver of its input keeps the
   margin plus 1 ps, and 0.05 ps for each µm of the cell's longer net, which
   is routed again.
#. The last stage (``flow/route_fix.tcl``) extracts the block once more and
   repairs hold to the routed margin, for the paths whose new wires took more
   than that allowance (release 1.2.2, run t50).

On the release 1.2.1 base this took out 1,014 cells and sized 510 down,
leaving 1,778 delay cells where release 1.2 had 2,354 (run f32). On the
release 1.2.2 base, whose clock tree and top row of macros changed, 1,885
delay cells remain (run f40), and on the release 1.2.3 base, whose SRAM
clocks lead further at FF, 1,792 (run f46). The repairs read the constraints
again once the extracted parasitics are in, so that the port budgets count
from the register that sign-off takes for the mean clock arrival (run t54).

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``clock_gate`` wrapper,
with ``test_enable`` on ``scan_en`` so that every gated clock runs in shift.
Every buffer slot, output register, store stage, fill stage and register group
is gated, and so is each port of every staging macro. The flow sizes the
macros' gates to ``ICGx8DC_ASAP7_75t_SL``, which drives a 25 fF clock pin
within the 60 ps slew limit.

The clock trees are built by ``flow/clock_tree.tcl``, not by the layout tool's
tree builder (release 1.2). Each gate's registers are split into leaves of at
most 28 registers with a leaf buffer at each centre; the gate is moved to
their centre, sized for them from ``ICGx1`` through the plain ``ICGx2`` to
``ICGx5`` to ``ICGx8DC``, and drives them directly. The 484 ungated ``clk``
registers get level buffers in the gates' place. Five gates or level buffers share a branch buffer, and seven
``BUFx12`` roots stand in a row at the ``clk`` pin, each taking a group of
branches that lie near each other, far branches weighing more. The tree is
routed globally, priced as extraction prices it, and balanced level by level,
from the roots to the leaves, by stepping cells to slower sizes until the
latest leaf below each reaches the target: 2 ps past the latest gate's mean
at the fastest sizes, or 220 ps at SS on the global routes if that is later,
so that the latest gates' port registers do not end after the mean (release
1.2.4, run t65). Each slower size also draws less, so the balance costs no
power (release 1.2.2, runs t42 to t48). The macros' gates hang under one
row buffer per row of macros. The row buffer stands at the row's gates
nearest the pin, in the column beside the core, whose macros take their data
over the shortest wires (release 1.2.3, run t52). The near store has one
root at the pin; the far store, whose trunk runs 170 um from the pin, has a
root at the pin for each row, so that no row's trunk carries the others'
wire, and its trunks are kept on M6 and M7 (release 1.2.4, runs t57 to t65).
The roots are ``BUFx12_SL``, which loads the port's weak driver half as much
as ``BUFx24``. The roots, row buffers and gates of this branch are SLVT,
since its long wires to the far store speed up less from SS to FF than the
register tree's cells, and the macros must stay ahead of the registers at FF
for their 50 ps hold. These 46 cells and the fillers beside them are the
block's only SLVT cells. ``axi_clk``
gets a tree of the same levels and a chain of delay buffers that brings its
mean to that of ``clk``. *Joliet-XP runs*, t11 to t27, gives the trials behind
this form.


Resets
======

``rst_n`` and ``axi_rst_n`` are asynchronous at the pins. Each is synchronized
in its own domain by two flops without an asynchronous clear, so that both its
assertion and its release land on clock edges. The front end learns of a core
reset from one ``axi_clk`` register that samples the synchronized core reset, a
timed path because the clocks are synchronous. Each unit registers its domain's
synchronized reset once more and resets synchronously from that copy, so that
no reset net fans out to thousands of flops.

Every handshake output (``rx_credit``, ``tx_valid``, ``up_out``,
``inj_credit``, ``rel_valid``, ``cfg_awready``, ``cfg_wready``,
``cfg_arready``, ``cfg_bvalid``, ``cfg_rvalid``) comes from a register that its
unit's reset copy clears, and is also ANDed with its domain's synchronized
reset. It is therefore low from the second clock edge that samples its reset
pin low, stays low until its unit has left reset and set it, and changes only
at rising edges of its clock. No port offers or accepts a transfer while the
logic behind it is in reset. The fill bus has no reset and is exempt.

Synchronizing the assertion matters at the links. A neighbour runs on the same
clock and samples these outputs at its edges. If a credit or valid fell
between two edges, the flops behind that pin in the neighbour could take
different values, for example a credit returned upstream without the read
pointer advancing (*Joliet-XP design review*, row R12).

A reset pin must be held low for at least two ``axi_clk`` cycles (four ``clk``
cycles) while both clocks run. A shorter pulse may be missed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Resets the router, the links, both stores' bitmaps, picks and skid
       buffers, and every register and counter. Buffered flits and flits in
       flight to this stop are lost. The macros keep their contents, but no
       entry is valid. Every neighbour and both L2s see ``up_in`` fall. The
       front end accepts no new request. A request taken at a\ :sub:`r`, the
       first ``axi_clk`` edge at which the front end samples the core reset,
       completes with SLVERR, and one taken earlier with OKAY. The fill bus
       runs on.
   * - ``axi_rst_n`` alone
     - Resets only the front end. Registers, counters, links and traffic are
       untouched. A request in progress is abandoned with no response.
   * - both
     - Both of the above.

After ``rst_n`` rises the units leave reset a fixed number of cycles later,
``up_out`` rises when it has been low for at least four cycles, and the front
end accepts requests once it sees the core domain out of reset. The cycle
counts are in *Joliet-XP interface*, section "Resets and the first cycle
after". ``CTRL.enable`` resets to 0, so the links stay down until you have
written ``NODE`` and set ``enable``, as the recovery sequence above gives.


Floorplan
=========

The die is a rectangle of about 200 x 133 µm, 3:2, with the long sides north
and south. Each store is a 3 x 3 array of macros against its device port's
edge, at full height. The D0 store is on the east edge with its macros in R0,
so their pins face west toward the centre. The D1 store is on the west edge
mirrored (MY), with its pins facing east. The top row of each store is
mirrored top to bottom as well (MX in D0, R180 in D1), its pins still facing
the centre: a macro's clock pins lie at the upper end of its pin edge, so the
top row's come to its lower edge, beside their clock gates in the gap below
it, rather than 32 µm above them. The top row stands 24 nm lower than the row
grid, which keeps its mirrored pins on the M4 tracks (release 1.2.2, run
t49). The centre between the stores holds the router.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Region
     - Contents
   * - centre
     - crossbar output multiplexers and the allocator
   * - top centre, east of middle
     - north input buffer and output register, under the ``mesh_n_`` pins
   * - bottom centre
     - south input buffer and output register
   * - east side of centre, north half
     - east input buffer and output register, with the pins over the D0 store
   * - west side of centre, middle
     - west input buffer and output register, with the pins over the D1 store
   * - inner edge of the D0 store, south
     - dev0 inject buffer, eject register and skid buffer
   * - inner edge of the D1 store, north-west corner
     - dev1 inject buffer, eject register and skid buffer, placed to serve
       both the base pins and the pins after the ECO
   * - vertical lane east of centre
     - fill stage 1 at the top and stage 2 at the bottom, with their wires on
       M5 and M7 across the east-west crossbar buses
   * - south-west of centre
     - configuration front end and registers

The north edge keeps its west half free for device port 1 after the ECO, so
``mesh_n_`` and ``fill_in_`` share the east part of the centre's top edge.
The pin sides of every port are listed in *Joliet-XP interface*.

Macro array
-----------

A ``fakeregfile_128x64`` is 8.36 x 33.6 µm with all 212 signal pins on M4
along one long side. Its M1 to M4 are blocked, and wires cross it on M5
and above.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - macro area, 18 x 8.36 x 33.6 µm
     - 5,056 µm²
   * - store height, three macro rows
     - 100.8 µm of 133 µm
   * - left for two row gaps and the top and bottom margins
     - about 32 µm
   * - store width, three columns and two pin channels of about 5 µm
     - about 35 µm
   * - centre width between the stores
     - about 126 µm

The channels between macro columns carry the macros' own pins. The east and
west ports' wires cross the stores on M6, the only horizontal signal layer over
a macro. A macro row offers 525 M6 tracks (64 nm pitch), and the back two
columns' pins with the port's wires fill 80 to 125% of them, so the gaps
between macro rows carry the rest on M2, M4 and M6.

Utilization and outline
-----------------------

Utilization is the placed area of cells and macros over the core area, and the
target is 47%. The outline is sized with every flop counted as a scan flop,
with the taps, and with an allowance for the growth from repair and the clock
tree.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - standard cells as synthesized at depth 5 (29,219 cells, 9,647 flops)
     - 4,707 µm²
   * - scan swap, SDFHx over DFFHQNx for every flop but the six synchronizer
       stages
     - 703 µm²
   * - tap cells
     - 59 µm²
   * - growth from repair and the clock tree, 12% of cells and scan
     - 649 µm²
   * - macros, 18 x 8.36 x 33.6 µm
     - 5,056 µm²
   * - total
     - 11,174 µm²
   * - core area at 47%
     - 23,773 µm²

The figures are those of the floorplan stage on the synthesized netlist of
run p04 (*Joliet-XP runs*). The die is 194.616 x 131.220 µm, a 3:2 outline on
the site and row grid with a 2.16 µm margin to the core (190.296 x 126.900 µm,
24,149 µm²). On the routed block of run r04 it reads 45.0% as placed and
47.8% after the clock tree, hold repair and routing: the cells grew by 12.0%
(from 5,743 to 6,430 µm²), at the 12% allowed. The plan's 200 x 133 µm came
from a hand estimate of 47,000 cells, and the smaller netlist moves the die in
by about 3%.

The RTL is frozen at commit ``f7bbb69`` (release 1.5; releases 1.0 to 1.4
at ``ec502b7``), and the outline with it. The limits
hold the die to at most 25,538 µm² (194.616 x 131.220 µm is 25,537.5 µm²,
goal ``die_area_um2``), and both sign-off configurations, base and ECO, are
judged against it. A later RTL change needs a reason from a report, a review
or a failing test, and its run record names that reason.

Power
-----

Under the testbench's sustained workload the block draws 183 mW at the
typical corner (0.7 V), so each rail carries 261 mA. The macros take 160 mW of
it: each has 5.9 mW from its Liberty view and the 3 mW allowance of the limits,
which is 12.7 mA from an outline of 8.36 x 33.6 µm (32 W/mm²). The standard
cells take the other 23 mW (33 mA, under 2 W/mm²). Static drop must stay within
3% of the supply on each rail, 21 mV. Sign-off feeds each rail over its block
pins, the M9 straps, and takes a macro's current at the middle of its M4
stripes, so the grid is built around the macro path.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Layer
     - Core, each rail
     - Over each macro, each rail
   * - M1, M2
     - 0.018 µm rails on the cell rows
     - none, the macro blocks M1 to M4
   * - M4
     - none
     - the macro's own stripes, 0.096 µm every 0.768 µm
   * - M5
     - 0.12 µm every 5.4 µm
     - four straps of 0.408 µm, 2.16 µm apart, at least 0.6 µm from the pins
   * - M6
     - 0.288 µm every 10.8 µm
     - three straps of 0.288 µm, 10.8 µm apart, the outer ones 5.4 µm from
       the macro's ends
   * - M7
     - 0.544 µm every 10.8 µm
     - two straps of 0.544 µm, 4.18 µm apart
   * - M8
     - 1.6 µm every 5.4 µm
     - the core's straps run on over the macro
   * - M9, the pins
     - 1.6 µm every 10.8 µm, 18 pins
     - the core's straps run on over the macro

The core straps stop 1 µm short of a macro, and its own straps take over. M8
and M9 carry no signals, so they are dense, and every point lies within 2.7 µm
of an M8 strap of each rail. M6 keeps the core's pitch over the macros
because it is the only horizontal signal layer there, and M5 carries the
current along the macro instead.

Currents and drop
~~~~~~~~~~~~~~~~~

A macro's 12.7 mA comes down each of its two M7 straps (6.4 mA each) from the
M8 straps that cross them, then spreads over three M6 straps (4.2 mA each, at
most 2.1 µm sideways) into four M5 straps (3.2 mA each along the macro). A
0.408 µm M5 strap has 1.13 Ω/µm. Between two M6 straps 10.8 µm apart it carries
1.03 mA and drops I·R/8 = 1.6 mV, and the 6.6 µm end beyond the last M6 strap
carries 0.63 mA and drops I·R/2 = 2.4 mV. The first grid's 0.12 µm straps
(3.9 Ω/µm) would drop 5.4 mV and 8.0 mV in the same places.

For the standard cells, each core M5 strap crosses a rail every 0.54 µm, and
the V1 to V4 stack there (46 Ω) feeds 5.4 µm of rail. The busiest stack carries
84 µA (3.9 mV), against 6.3 µA on average. It feeds the port buffers along the
east edge, where the rails also carry the most current.

The budget below divides the 21 mV between the parts of the path. The found
columns come from the router's own power grid analysis of the routed database,
with sign-off's cell powers, run once with each part made ideal. They give the
drop that each part adds at the worst macro and at the worst standard cell.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part of the path
     - Budget
     - Found, macro
     - Found, cell
   * - M8 with the V7 and V8 arrays
     - 2 mV
     - 1.0 mV
     - 0.1 mV
   * - M7 and V6
     - 3 mV
     - 2.5 mV
     - 0.4 mV
   * - M6 and V5
     - 3 mV
     - 1.3 mV
     - 1.1 mV
   * - M5
     - 4 mV
     - 2.3 mV
     - 3.7 mV
   * - M4 and V4
     - 1 mV
     - 0.3 mV
     - 0.3 mV
   * - V1 to V3 stacks
     - 1 mV
     - none
     - 0.6 mV
   * - M1 and M2 rails
     - 7 mV
     - none
     - 6.1 mV
   * - whole path
     - 21 mV
     - 7.3 mV
     - 9.4 mV

The parts of the cell path add up to more than the whole, because the mesh
shares current between paths and the worst cell moves.

Sign-off result
~~~~~~~~~~~~~~~

Sign-off's power and ir checks (``--only power,ir``) measured the layouts
below. The last row is the layout that the flow builds now, with 36,222 cells
after routing, at 183 mW, and its worst macro drops 6.9 mV. The rows above it
ran at 179 mW with an earlier testbench, under which the input ports did not
toggle. The first grid had M7 and M9 straps 21.6 µm apart, the last VDD strap on M7 at
x = 177.6 µm, and 0.12 µm M5 straps over the macros. The east column's current
therefore ran 7 to 14 µm along 0.288 µm M6 straps, and the worst macro saw
91 mV.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - VDD
     - VSS
     - Worst place
   * - first grid
     - 13.06% (91.4 mV)
     - 13.21%
     - macro u_store0.u_ram_b3_lo
   * - this grid with M6 straps 1 µm from the macro's end, 179 mW
     - 1.01% (7.1 mV)
     - 0.89%
     - macro u_store1.u_ram_b1_hi
   * - this grid, 179 mW
     - 0.98% (6.9 mV)
     - 0.94% (6.6 mV)
     - macro u_store1.u_ram_b1_hi
   * - this grid, 183 mW
     - 1.18% (8.2 mV)
     - 1.24% (8.7 mV)
     - port buffers near (189, 83) µm at the east edge

Timing budget
=============

The port budgets are in *Joliet-XP interface*. Inside the block these paths
set the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Path
     - Cycle
     - Note
   * - ``rx`` pins to route compute to buffer slot
     - 943 ps
     - buffer placed close to its pins
   * - ``tx_credit`` pin to grant, read pointer and credit register
     - 943 ps
     - from an output's edge across the centre to the farthest input, up to
       200 µm; at the 515 ps budget about 330 ps of cells and wire after
       uncertainty, setup and 5% OCV, with the pin in the last gates (R10)
   * - head routes to allocator to grant and read pointer
     - 943 ps
     - across the centre
   * - buffer slot to output multiplexer to output register
     - 943 ps
     - up to 190 µm, west input to east output
   * - release pick to the read address of nine macros
     - 943 ps
     - 50 ps setup, 10% derate
   * - macro read data to skid buffer
     - 943 ps
     - 218 ps clock to data, 10% derate
   * - eject register to macro write pins
     - 943 ps
     - each data bit to four macros

The macro figures come from a typical-only timing view and are estimates. The
``tx_credit`` path at the ECO's 515 ps mesh budget reaches the farthest input's
read pointer only with fast cells or with the allocator placed between the
inputs. Check it at placement with a 515 ps what-if.


Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Flops
     - Cells, hand estimate
   * - four mesh input ports
     - 2,930
     - 5,600
   * - two inject ports
     - 750
     - 1,200
   * - allocator and credit logic
     - 300
     - 600
   * - crossbar and six output registers
     - 1,060
     - 4,900
   * - two staging stores and release
     - 2,480
     - 9,200
   * - fill bus
     - 580
     - 600
   * - configuration
     - 250
     - 1,000
   * - buffers, clock gates, resets
     -
     - 5,500

The hand count is about 29,000 cells. Buffer depth moves the size most, and
each extra slot adds 704 flops over the four mesh inputs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synthesis
     - Cells
     - Flops
     - Cell area
   * - depth 4, run s01
     - 29,157
     - 8,587
     - 4,563 µm²
   * - depth 5, run s01
     - 30,186
     - 9,323
     - 4,793 µm²
   * - depth 5, run p04
     - 29,219
     - 9,647
     - 4,604 µm²
   * - depth 5, run r02
     - 25,950
     - 9,647
     - 4,353 µm²
   * - depth 5, run r04 (releases 1.0 to 1.4)
     - 26,643
     - 10,018
     - 4,590 µm²
   * - depth 5, run r19 (release 1.5, the design as built)
     - 26,962
     - 10,014
     - 4,605 µm²

With the four-cycle credit loop depth 4 would also carry one flit a cycle.
``DEPTH`` stays 5, the depth of the layouts since release 1.0, which is
nearer 47,000 cells. Neither depth
comes near the planned 47,000 cells, which rested on a guess that ASAP7's
small cells give more than the hand count. The planned size is corrected to
the size as built, about 27,000 synthesized cells, and the design is neither
padded nor cut. Run f48, the record run of release 1.2.4, counted 26,625
synthesized cells (``synth_cells`` in the sign-off record), and the routed
base that run f50 signed off has 34,354 cells (*Joliet-XP runs*). The routed
ECO of run f51 has 34,362 cells. Release 1.3 adds 441 spare cells: its routed
base has 34,662 cells and its ECO 34,742 (runs f52 and f53). Release 1.5
spends the credit pin in its own cycle, with 319 more synthesized cells and
the four pin registers fewer: its routed base has 34,872 cells and its ECO
35,060 (runs r19 and e16). The sizing run s01 was made before the
store's write stage and the registered credit pins, and run p04 before the
whole-port flush and the last two changes to the AXI front end. The netlist of
run r02 is 3,269 cells smaller than p04's with the same synthesis script. Run
r04 adds the third inject slots (364 flops) and the 36 macro clock gates.


Spare cells
===========

From release 1.3 the block holds spare cells, so that a late change to the
logic can be made in metal alone. They stand where a change is likeliest:
the AXI front end and configuration registers south-west of the centre,
whose behaviour an integrator is most likely to ask to change, the allocators
in the centre, where route compute meets the output arbiters, and each
store's write and release control, which hold the most state per cell. A
coarse grid covers the rest of the core, so that no cell is far from a spare.
The stage ``flow/spares.tcl`` places them after detailed placement and before
the clock tree, and finds every place by query.

.. list-table:: Spare clusters
   :header-rows: 1
   :widths: 30 35 15 20

   * - Cluster
     - Placed at the centre of
     - Logic kits
     - Flops
   * - ``axi0``, ``axi1``
     - the front end's cells (``u_cfg.u_axi``)
     - 2
     - 8 on ``axi_clk``
   * - ``config0``
     - the configuration registers (``u_cfg.u_registers``)
     - 1
     - 4 on ``clk``
   * - ``alloc0``, ``alloc1``
     - the allocators (``u_alloc_*``)
     - 2
     - 8 on ``clk``
   * - ``store0_write0``, ``store1_write0``
     - each store's write stage (``u_storeN.write_*``)
     - 1 each
     - 4 each on ``clk``
   * - ``store0_release0``, ``store1_release0``
     - each store's release arbiter (``u_storeN.u_arbiter``)
     - 1 each
     - 4 each on ``clk``
   * - ``gridC_R``
     - the cells of each tile of a 6 x 4 grid over the core that holds at
       least 150 cells (19 tiles, the four corners are macros)
     - 1 each
     - none

The place of a cluster is the cell nearest the mean of the cells that it
serves, so that it lies among them and not on a macro. The spares are then
legalized among the placed cells, which may step aside, because with every
other cell held in place a cluster in the dense centre landed up to 46 µm from
its place (run t66). They are fixed there, and no later stage or ECO moves
them.

A logic kit holds what small changes need: two inverters, a buffer, two NAND2,
two NOR2, a NAND3, an AOI21, an OAI21, an AOI22, an AO22 (a multiplexer with
an inverted select) and an XOR2, all of the sizes that the layout allows (x1,
``BUFx2``). One ``TIELOx1`` per kit holds every input of the kit low, and the
outputs have no net. A cluster at a unit also has four ``DFFHQNx1`` flops behind
a spare clock gate (``ICGx1``) whose enable and test enable are held low. The
cluster's clock gate hangs on the tree from the start, so that a flop put to
use leaves the tree as it is: the tree gives it a leaf buffer like any other
gate and joins it to the branch nearest to it once the branches are formed, so
that the nine spare gates move no other register's leaf or branch (runs t67
and t68). Timing finds no clock below a gate held off, so the tree's balance
and the clock reports leave the spare flops out. A change that uses a spare
flop ties its gate's enable high.

The spare flops are not on the scan chains. An unused spare has a tied input
and an open output, so a chain through it tests only the flop itself, and a
metal-only change that uses it would then have to keep its scan connections.
The chains and their lengths stay as release 1.2 has them.

Each ``cfg_wstrb`` pin has a ``BUFx2`` beside it (``spare_wstrb_buffer_N``,
with its output on net ``spare_wstrb_N``), which release 1.3 leaves unloaded,
because every port that switches must have a buffer and a metal-only change
cannot add one. The macros hold the west edge's corner, so these buffers stand
in the channel nearest their pins, about 38 µm from them, as do the other
configuration inputs' buffers.

.. list-table:: Spare cells of release 1.3 (run r16)
   :header-rows: 1
   :widths: 40 20 20

   * - Kind
     - Cells
     - Area (µm²)
   * - ``INVx1``
     - 56
     - 2.45
   * - ``BUFx2`` (28 in kits, 4 on the strobes)
     - 32
     - 2.33
   * - ``NAND2x1``
     - 56
     - 4.90
   * - ``NOR2x1``
     - 56
     - 4.90
   * - ``NAND3x1``
     - 28
     - 4.49
   * - ``AOI21x1``
     - 28
     - 3.27
   * - ``OAI21x1``
     - 28
     - 3.27
   * - ``AOI22x1``
     - 28
     - 4.08
   * - ``AO22x1``
     - 28
     - 3.67
   * - ``XOR2x1``
     - 28
     - 4.90
   * - ``TIELOx1``
     - 28
     - 1.22
   * - ``ICGx1`` (spare clock gates)
     - 9
     - 2.36
   * - ``DFFHQNx1``
     - 36
     - 10.50
   * - Total
     - 441
     - 52.34

The 52.3 µm² are 0.90% of the standard-cell area at placement. Every spare is
named ``spare_CLUSTER_KIND_N`` (``spare_axi0_nand2_1``), so that a query, the
ECO stage and the sign-off's ``[frozen]`` table find them. The sign-off's
structure check lists no constant output among them, because a spare's output
has no net: an ``[[allow]]`` entry for ``spare_*`` failed as matching no
finding (run t68), so none stands in the configuration.


ECO
===

After netlist freeze the ``dev1_`` pins move, in the same order, to the west
half of the north edge, and the mesh budgets rise to 515 ps. The ECO is
``flow/eco.tcl``, which ``make eco`` runs on the routed base
(``build/flow/10_final.odb``) into ``build/eco/``. It adds no flop and no logic,
leaves the clock tree as built, changes at most 4% of the cells, and is proved
equivalent to the frozen RTL. Because the ECO may not change logic, every mesh
port path is repaired at 515 ps in the base flow already. The ECO changes no
RTL and no test, so it needs no patch, and the base's RTL and scripts build
both layouts. The write-strobe change of release 1.4 is a change of function,
made with a patch on both layouts (section "Write-strobe ECO").

The script works in these steps:

#. Read the base at SS and FF with the mesh budgets at 515 ps, and mark every
   clock net and every cell that drives one as untouchable.
#. Remove the fill, and move the 344 ``dev1_`` pins to the north edge, evenly
   from x = 46 to 96 µm and on M5 and M7 in turn. That stretch lies over the
   logic between the west store and the ``mesh_n_`` pins, which start at the
   middle of the edge, and it is the nearest part of the edge to the inject
   buffer of port 1. Read clockwise round the die the pins keep their sequence:
   the southernmost on the west edge becomes the westernmost on the north
   edge.
#. Move the one cell on each port net (the port buffer, or the first hold
   buffer of an input) next to its new pin, and legalize these cells with
   every other cell locked. The long wire then runs inside the block, where
   repair can buffer it.
#. Route the moved nets globally, so that their hold is timed on their new
   wires. Then repair slew and capacitance, and setup at 515 ps with the
   base's 10 ps margin on the failing paths alone (no pin swaps, no cloning);
   that repair also mends the ends that miss hold on the global-route
   estimates. Hold is otherwise left to the routed stages, since the base's
   paths sit near the routed margin and the estimates read them up to 20 ps
   worse (runs t36 to t39). Legalize what changed, with every other cell
   locked.
#. Destroy the wires of every net that has a moved pin or a changed cell,
   route them again (incremental global routing, then detailed routing), fill,
   and save the routed database. The routed hold repair and trim, the repair
   after it, the final stage, the GDS and the views follow as for the base.

The sign-off of the ECO is ``signoff/joliet_xp_eco.toml``. It includes
``signoff/joliet_xp_eco.limits.toml``, whose mesh budgets of 515 ps bind ahead
of the block's limits, and its ``[frozen]`` table keeps the ports, the logic,
the clock tree, the outline and every pin but those of device port 1 as in the
base. It lets ``mesh_n_rx_credit`` change its neighbour in the pin order too,
because the westernmost north mesh pin now follows those of device port 1. ``make eco-checks`` checks the pin order and counts the changed cells
(*Joliet-XP own checks*, section "ECO checks").


Write-strobe ECO
================

Release 1.4 refuses a configuration write without all four strobes, as
*Joliet-XP interface*, section "Access rules", gives. It is a change of
function after RTL freeze, so it is made in metal alone on both routed
layouts without it, the base and the port ECO, from the spare cells: on the
layouts of release 1.3 in release 1.4, and on those of release 1.5 since.
``rtl/`` and ``tb/`` do not carry it, so that make rebuilds those layouts.
The change to the RTL, the reference model and the testbench is a
pair of patches in ``eco/``, which ``make strobe-source`` applies to a copy in
``build/strobe/``. The copy has its own synthesis (the reference for
equivalence), its own bench runs and its own sign-off configurations.

The front end already answers a write with SLVERR, without a request to the
core, when its ``core_lost`` register shows a core reset during the write. The
change sets that register for a refused write as well:

* ``strobe_refused`` is ``w_accept`` with a strobe low, judged on the beat
  that the front end takes on W, and ``lost_seen`` is ``core_lost`` or
  ``strobe_refused``.
* In state WRITE the register loads ``lost_seen`` or a core that is down, and
  a write whose halves are both taken goes to REQUEST only if neither holds.
  Otherwise it goes to RESPONSE with SLVERR at the edge that takes its last
  half.
* In every state but IDLE and WRITE the register loads ``lost_seen`` where it
  held ``core_lost``. ``w_accept`` is low in those states, so this changes
  nothing that an input sequence can show, and it makes the RTL equal to the
  layouts' change register by register.

No new register is needed, and a refused W beat that comes first is kept in
``core_lost`` until the address arrives.

In the layouts, ``flow/metal_eco.tcl`` builds this from six spares of the
cluster nearest the ``core_lost`` flop (``grid1_0``, about 3 µm from it):

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Role
     - Spare
     - Function
   * - ``strobe_pair0``, ``strobe_pair1``
     - two NAND2
     - NAND of the buffered strobes 0 and 1, 2 and 3
   * - ``strobe_all``
     - NOR2
     - all four strobes high
   * - ``write_taken_n``
     - INV
     - the inverse of the write-data clock gate's enable (``w_accept``)
   * - ``core_lost_seen``
     - OAI21
     - ``core_lost | (w_accept & !strobe_all)``, from the flop's QN
   * - ``core_lost_seen_n``
     - INV
     - its inverse, which takes over every load of the flop's QN but the
       next scan input

The scan chain still runs from QN. The front end's next-state logic and the
write's decision therefore both read a refused write as a lost core, in
every state. With the RTL patch first written to load ``lost_seen`` in WRITE
alone, the sign-off's equivalence and RTL checks found ``core_lost`` to differ
(run q01), in states where ``w_accept`` would be high outside WRITE. No input
sequence reaches them, because ``wready`` is raised only on the step into
WRITE and dropped on every way out of it, but the checks compare each
register's next state in every state, so the patch was written to match.

The stage reads a routed 1.3 database, finds the register, the gate and the
buffered strobe nets by name, picks the free spares of each kind nearest the
register, takes their inputs off the tie, connects them, and moves the QN
loads. It then destroys the wiring of the changed nets alone (the new nets,
the QN net, the gate's enable, the four strobe nets and the cluster's tie
net), routes them incrementally with the fill in place, and fails on any
routing violation or on any cell added, removed, moved or resized. ``make
metal-eco`` runs it on both layouts and writes each change list
(``scripts/metal_changes.py``): the spares used, the nets added, changed or
rerouted, the wire added by layer and the layers whose shapes differ, which
are the masks that the revision remakes. Both layouts must use the same
spares by name.

The layouts with the change have three sign-off configurations.
``joliet_xp_strobe`` and ``joliet_xp_strobe_eco`` sign off the base and the
port ECO with the change, each with a ``[frozen]`` table that starts from its
own layout without it and keeps
``base_layers`` (the same cells in the same places, fill too), the clock tree,
the ports, the pins, the pin order and the outline. Their equivalence check
compares the layout with the synthesis of the patched copy, and their RTL
check with the patched RTL. ``joliet_xp_strobe_port`` judges the port ECO
with the change against the base with it by the port ECO's own rules (no
logic change, the clock tree, the pins and pin order), and ``make
strobe-eco-checks`` on that pair counts its changed cells.


Protocol models
===============

The link protocol and the store's arrival and release pipeline are
model-checked in Murphi at the smallest size at which requests collide. The
link model treats any message that a state does not expect as an error. The
store model follows the pipeline cycle by cycle, with its tables and only the
stalls and bypasses stated above. Both check ownership, data, order and
deadlock, and ``make model`` runs them.

Findings
--------

The link model has one sender and one receiver at depths 2 to 5, with the
``tx_credit`` pin spent in its own cycle, both ``up`` levels, enable changes
and a reset at either end, and flits in flight. It checks the rate of the
four-cycle loop with the next hop ready in every cycle, one flit a cycle at
depths 4 and 5 and three flits in every four cycles at depth 3. A setting
puts back the register on ``tx_credit`` as the alternative that was rejected.
The store model has two TxnIDs and four chunks a line in any order, the write
stage, both arbiter stages, a skid buffer of four, ``rel_ready`` stalls, the
device link drop and the flush. Their runs, state counts and times are in the
models' own README. They found:

* ``up_out`` must stay low at least as many cycles as the receiver waits before
  it forgets its issued credits. With a hold of three, credits that reach an
  inactive sender are lost for good and the link deadlocks. Four and four
  have one cycle of margin over the last flit in flight.
* ``tx_valid`` must not be gated by the link state, or a flit granted in the
  cycle that ``enable`` falls is lost (design review, row R2).
* With the credit pin spent in its own cycle a link grants in every cycle once
  warm at depths 4 and 5, and in three of every four cycles at depth 3. With
  the registered pin of the rejected alternative the loop is five cycles long,
  and the link has no credit one cycle in five at depth 4 and two cycles in
  five at depth 3 (row R10).
* A skid buffer of two leaves a gap inside a line, and three is the least that
  does not (row R1).
* A flush of incomplete entries alone leaves a complete line of an abandoned
  TxnID, which is later delivered as the data of the reissued read. The flush
  now empties the whole port (row R11).
* The release arbiter's winner register still names the line just picked for
  two cycles after the pick. Lines of four chunks cannot be taken twice, but the
  margin is one cycle, so the arbiter must not lose a stage.

The link model leaves out the other direction of the link, the competition
between inputs for an output, writes to ``CREDIT_LIMIT`` while traffic flows,
the inject ports, the route-error counter and the arrival time of
``tx_credit`` within the cycle. It checks the grant rule as a whole and not the
allocator's split into grants on the count and grants on the pin. The store
model leaves out the drop and flush counters, the layout of the meta word,
TxnIDs beyond two, and chunks of a use older than the one before.

Each counterexample is written out step by step beside the models, and the
testbench replays them in the runs link_toggle (hold and forget, ungated
``tx_valid``), workload (rate at depths 5 and 3, ``make bench`` and
``make bench-depth3``), release_ready (skid depth) and
store_recovery (flush). ``make model-break`` shows each model's main check
firing on a broken rule, and ``make model-hazards`` shows each rejected
alternative failing, the registered credit pin among them.

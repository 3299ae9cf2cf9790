Hagfish-RQC Specification
=========================

The ray-queue write combiner takes hit records from two traversal units,
appends them to 32 material queues and writes each queue to memory as
structure-of-arrays lines through one AXI4 write master. It serves one
graphics cluster, and the GPU has eight of them. The block is built on ASAP7
for 1.06 GHz at the slow corner (SS, 0.63 V, 100 C) as a top level ``rqc``
that holds four hardened copies of one slice, ``rqc_slice``. The combiner
sustains four records per cycle in and one 64-byte line per cycle out, and it
absorbs bursts of eight records per cycle. The rate holds for tags spread over
the slices, the workload of section Verification, and for a single tag.
Records of different queues of one slice in one row meet on the banks, so one
slice alone then takes about two records per cycle.

What is seen at the ports and registers, with the memory layout and the
ordering rules, is given in *Hagfish-RQC Interface*. This document describes
how the block produces it and derives the sizes and margins that the
implementation is held to.

Records and queues
------------------

A hit record has four 32-bit fields and a 6-bit material-queue tag. Field 0
is the ray index, field 1 the FP32 hit distance, field 2 the primitive index
and field 3 the packed barycentrics. A record's queue ``q`` follows from its
tag as given in *Hagfish-RQC Interface*, section Ingress. Queue ``q`` belongs
to slice ``q % 4`` and is local queue ``q / 4`` of that slice. A tag
therefore selects slice ``tag % 4`` and local queue ``(tag / 4) % 8``. The
slices are identical, take no parameter and do not need to know their index.

Each queue fills line sets of 16 records. A full line set leaves as four
lines, one per field, each holding that field of the 16 records in slot
order.

The number of queues per slice is ``QUEUES_PER_SLICE`` in the package
``rqc_pkg``. The requirements allow 8 to 16, and the architecture had 16.
It is set to 8, which gives 32 queues in all (``QUEUES``). The first
synthesis gave the slice 34,420 cells at 16 queues and 30,536 at 8, against
a planned 26,000, and 8 comes nearer to the estimate. Throughput does not
depend on the count, because each queue still has two line sets and the
banks and drain are unchanged.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Requirements
     - Estimate
     - Macros
   * - Top
     - ``rqc``
     - 1
     - 16,000 instances
     - about 45,000 cells
     - 9 ``fakeregfile_64x64``
   * - Slice
     - ``rqc_slice``
     - 4 (``u_slice0`` to ``u_slice3``)
     - 26,000 instances each
     - about 31,000 cells each
     - 8 ``fakeregfile_128x64``

The estimates are taken from the first synthesis, as section Sizes and
margins explains. The B0 revision is an ECO on each level's routed A0
database and is signed off as ``rqc_b0`` and ``rqc_slice_b0``.

The top contains the following units:

* Ingress registers (E0) and a skid buffer for each port.
* The distributor, which compacts up to eight records per cycle onto the four
  slices by prefix count.
* Credit return for both ingress ports.
* The egress arbiter, which grants lines to the slices and holds a boundary
  register for each slice's line bus.
* The descriptor table (one ``fakeregfile_64x64``), which holds each queue's
  base line address, ring size, write index and counted records in one
  word.
* Per-queue record counts and status flags in flops.
* The write-data buffer of 64 lines (eight ``fakeregfile_64x64``) and the
  AXI4 write master.
* The register port front end on ``reg_clk``, the command unit (flush and
  commit) and the two reset synchronizers.

Each slice contains the following units:

* The input buffer of four rows, whose tail is the boundary register (E2).
* Per-queue fill counters (E3), which give each of up to four same-cycle
  records its slot.
* The append crossbar and bank write registers (E4).
* Four slot-residue banks of two ``fakeregfile_128x64`` each (E5).
* Drain logic with a drain queue, a 2,048-bit transpose buffer, an output
  queue of four lines and the registered 512-bit line bus.

Pipeline
--------

Each edge below is one flop stage. Edge numbers count from the capture of a
record in the ingress registers.

====  ====================  ==============================================================
Edge  Where                 What happens
====  ====================  ==============================================================
E0    top, west strip       Ingress registers capture up to four records per port.
E1    top, west strip       Distributor output registers hold up to four records per slice.
E2    slice, west edge      The record row is registered at the slice boundary.
E3    slice                 Fill counters give each lane its slot (0 to 15) and line set.
E4    slice, bank channels  The crossbar routes each lane to bank ``slot % 4``.
E5    slice, SRAM           Staging write.
====  ====================  ==============================================================

Ingress and skid buffer
~~~~~~~~~~~~~~~~~~~~~~~

E0 captures each lane whose valid bit is high while the port's ready is
high. Each port has a skid buffer of 24 records that is written with up to
four records and read with up to four records per cycle, in order. It is
organized as four banks of six entries, with the port's record ``n`` in bank
``n % 4``. Both ends then need only a four-way rotation. While a port's
skid buffer is empty, the distributor takes that port's records directly from
E0, and the records that it does not take enter the skid buffer. While the
skid buffer holds records, all valid E0 records enter it and the
distributor takes its candidates from the head.

Candidate ``k`` of a port is bank ``k``'s head entry, or E0 lane ``k`` while
the skid buffer is empty, so the record select is a one-hot word held in
flops. The valid bit, the one-hot slice (zero for an invalid candidate) and
the position of the oldest candidate are also registered, computed in the
cycle before from the read pointers, the entries and the ingress pins. The
distributor therefore starts its decisions from flops and never waits for
the record multiplexer.

The distributor returns the number of records that it takes from the port
(0 to 4) as a one-hot code. The skid buffer computes its next state for each
of the five counts from its own flops and the ingress pins, and the count
only selects one of them in front of the flops.

Distributor
~~~~~~~~~~~

Each cycle the distributor sees up to four candidates per port in order. The
port that goes first alternates each cycle. Each valid candidate gets a lane
in its slice from the valid bits, the slices and the port order alone. A
candidate of the first port gets the number of its port's older valid
candidates of the same slice. A candidate of the second port gets that number
for its own port plus the number of the first port's valid candidates of the
same slice, and a lane of four or more is no lane.

A candidate of the first port is taken when all earlier candidates of its port
have been taken and its slice has a row credit. The second port takes records
only in a cycle in which every valid candidate of the first port is taken. A
candidate of the second port is then taken when all earlier candidates of its
port have been taken, its slice has a row credit and it has a lane. A port
that cannot take a record stops there, and its later candidates wait for the
next cycle. The taken records of each slice are therefore compacted into lanes
0 upward of that slice's E1 register, the first port's records ahead of the
other's. A row with any valid lane costs one row credit. Eight records for one
slice take two cycles, four in each, and because the first port alternates,
neither port waits more than one cycle for its turn.

Row credits and the take decision reach only the lane valid bits, the row
credit counters and the ingress read pointers. The 131-bit record select of
each lane depends on the candidates' valid bits and slices and on the port
order, all of them flops, so the record path to E1 is a one-hot AND-OR of
eight candidates behind a short lane computation.

The lane computation has no adder. For each candidate and slice, the count
of same-slice valid candidates ahead of it in its port is a thermometer code
(at least 1, 2 or 3), each bit a two-level AND-OR of the valid bits, slices
and oldest position. The first port's count of valid candidates in each
slice (at least 1 to 4) is formed the same way, and the second port's lane
is the small table that combines the two codes. A candidate is in lane ``j``
when its count is at least ``j`` and not at least ``j + 1``.

The record bus to a slice is 532 bits wide. It carries four lanes of 128
data bits, each with a 3-bit local queue and its ingress port, and four valid
bits.

Fill counters
~~~~~~~~~~~~~

Each local queue has two line sets. Its fill counter is a 5-bit write
position, with bit 4 selecting the line set and bits 3 to 0 the slot, and a
count of free slots from 0 to 32. Drain adds four to the count for each row
that it releases. Lane ``i`` gets the position of its queue plus the number
of lower valid lanes of the same queue. A row is accepted into E3 only if the
free count of each lane's queue exceeds that number, that is, no lane lands
on a line set row that drain has not yet released. Otherwise the row waits in
the input buffer. The free count is kept instead of a release pointer because
it leaves only a multiplexer and a small compare in the accept path. The
counters are updated in the cycle that the row is accepted, and the next row
sees the new positions. This one-cycle loop is one of the known critical
paths. The release arrives late in the cycle from the drain's read decision,
so it only selects between counts formed from the counter flops, and the
accept decision remains the last select in front of them.

Banks and crossbar
~~~~~~~~~~~~~~~~~~

Bank ``b`` holds the slots with ``slot % 4 == b``, at address
``{local queue, line set, slot / 4}``. With 8 local queues the address has 6
bits and the macro's top address bit is 0, so half of each staging macro is
unused. Fields 0 and 1 are in the bank's first 128x64 macro and fields 2 and
3 in its second. Records of one queue in one row have consecutive slots and
cannot meet on a bank. Records of different queues can, and then the lowest
lane wins. The losing lanes stay in E3 and retry in the next cycle, and E3
takes no new row until all of its lanes have gone. E4 registers the address,
data and enable of each macro beside its pins, together with the count of
records of each ingress port loaded in this cycle (``written_port0``,
``written_port1``).

A line set is full when the row that fills its slot 15 has left E3
completely. It is then queued for drain.

Six-cycle bound
~~~~~~~~~~~~~~~

A record captured in E0 at edge ``e`` is written to its bank at edge
``e+5``. The second half of an eight-record burst to one slice enters the
skid buffer at ``e+1``, is taken by the distributor at ``e+2`` and is written
at ``e+6``. No stage may be added between E0 and E5, because the traversal
units size their credit pool to a bound of six cycles. The bound holds when the
slice has row credits, the queues have free positions and no lanes meet on a
bank.

Drain and transpose
~~~~~~~~~~~~~~~~~~~

The drain queue holds up to 16 entries (local queue, line set, record count
and a copy flag), which covers both line sets of all 8 local queues. Drain
reads one bank address in all four banks per cycle (512 bits) and takes four
reads for a line set. The reads fill a 2,048-bit transpose buffer that alternates
between row and column order on successive line sets, and the buffer emits
the four field lines in order, field 0 first. The reads of the next set run
ahead of the output. One slice can then emit one line per cycle, which a
single-tag stream needs for four records per cycle.

Drain releases the four slots of row ``r`` to the fill counter in the cycle
in which it issues the row's read, unless the drain is a copy drain. The read
request is registered at the next edge, and the macro reads the row one edge
later. A row that the release admits enters E3 no earlier than that read edge
and is written two edges after it. A slot is therefore read before it is
written again. A drain read of a row is made on an edge after the write edge
of all records in that row, because a read and a write of one address at the
same edge return the old data.

Two line sets per queue carry a single-tag stream of four records per cycle
at any write position. The table counts edges from the row that fills slot 15
of a set.

=====  ====================================================================
Edge   Event
=====  ====================================================================
0      The row that fills slot 15 enters E3.
1      The row leaves E3, and the set enters the drain queue.
2      Drain takes the set.
3      The read request of the set's row 0 is registered, and the fill
       counter holds the row's four slots.
4      The macro reads row 0, and the fourth row after the full one enters
       E3.
6      That row's records are written.
=====  ====================================================================

The stream's next rows enter E3 at edges 1 to 4. When the write position is
not a multiple of four, the row at edge 0 already starts the other set, and
the row at edge 4 fills that set's slot 15 and reaches row 0 of the drained
set. Its accept decision, in the cycle before edge 4, finds those slots
released. With an aligned write position that row enters at edge 5. The
later rows of the set are released one per cycle, as fast as the stream
reaches them.

Egress
~~~~~~

The transpose buffer writes each finished line into the slice's output
queue of four lines (``LINE_QUEUE_DEPTH``), and only when the queue has room,
so emission waits on a local condition and not on the top. The slice raises
``line_available`` for one cycle for each line that it writes into the queue.
The top counts the announced lines of each slice that it has not yet granted,
and the arbiter grants one line per cycle in all, round robin over the slices
with a count above zero. A pulse that arrives in a cycle already counts in that
cycle. A grant is made only while the write-data buffer has an entry free for
the line and fewer than 64 writes await their B response, because the grant
reserves both. A ``line_grant`` pulse in cycle ``t`` puts the head line of the
queue on the line bus, with its local queue, field and record count, in cycle
``t+2``, and the top's boundary register for that slice captures it at the
next edge. From there the line moves on without a stall, and a line of a
disabled queue gives its reservation back. The four lines of a set leave one
slice in field order with no other line of that slice between them, and lines
of other slices can come between them at the top.

The field 0 line of a set reads the queue's descriptor table entry, which
holds the base, the ring size, the write index and the records of the open
set already counted. The set's four lines use that base, size and index.
Because lines of different slices can interleave, the top holds them for each
slice until the set's field 3 line has passed. The address rule is given in
*Hagfish-RQC Interface*, section Memory layout.

A queue's 64-bit word holds the ring size in bits 4 to 0, the base line
address in bits 38 to 5, the write index in bits 58 to 39 and the counted
records in bits 63 to 59. Only words 0 to 31 are used. The architecture kept
the index and counted records in flops. They are placed in the word's spare
bits instead to bring down the top's cell count, which saves 800 flops (25
bits for each of 32 queues).

The field 3 line of a written set writes the entry back with the new write
index and counted records. The index increments for a full set. When it wraps
from ``N-1`` to 0, the queue's overflow flag is set. A field 0 line of the same
queue that reads the entry at the edge of that write gets the old word. The
arbiter therefore registers each field 3 update for one cycle, and a field 0
line of the same queue in the next cycle takes the registered index and count
in place of the word that it read. Set ``k+1`` then never uses the index of
set ``k``. The macro is not reset, so a
flag per queue, cleared by the core reset, makes the index and counted
records read as 0 until the entry is written by a commit or a set. Register
reads of ``INDEX`` use the table's read port in cycles that the arbiter leaves
free. The queue's enable is sampled when the set's field 0 line arrives, and
all four lines follow that decision. A set of a disabled queue is discarded
without an AXI write or an index change, and the queue's dropped flag is set.
The line bus does not wait for a disabled queue.

A discarded full set takes no line set, and the queue's next set is written
at the same index from slot 0 (*Hagfish-RQC Interface*, section Memory
layout). The counted records of the entry must then be cleared, or the next
set would subtract records that belong to the discarded one. The field 0 line
of a discarded set therefore reads the entry as any field 0 line does, and a
full set writes it back in the next cycle with the same base, size and index
and with counted records of 0. A flush's copy of a disabled queue's partial set
leaves the entry unchanged, because the set stays open in the slice and its
counted records still apply when later records complete it.

Each arriving line is written into its reserved write-data buffer entry,
through a register stage beside the macros' write pins, and issued as one AW
in arbitration order. The entry's address is issued two cycles after the line
arrives, so its W read always comes after the write. The AW addresses wait in a queue of
eight (``ADDRESS_QUEUE_DEPTH``), and each grant reserves an entry, so a
stalled AW channel stops the grants before a granted line can find the queue
full. The depth is derived in section Line grants. W data is read from the
buffer in AW order as single beats. A table of 64 entries, one per write-data
buffer line, holds the record count for the strobes and a field 3 mark of each
outstanding write. A FIFO of 19 entries holds the queue and new records of
each outstanding field 3 line, because 64 writes hold at most 16 whole sets
and the field 3 lines of three sets whose earlier lines left before them, one
for each other slice. The B response of a set's field 3 line adds the set's
new records to the queue's count. The new records are the set's count less
those of the same set that an earlier flush has already counted. Records that
a flush counted of a set that was later discarded stay in the count. The egress
must issue one line in each cycle in which lines wait and the slave is ready,
because four records per cycle is exactly one line per cycle, and any lost
cycle shows in the workload figure.

Flow control
------------

Two credit loops and one grant loop give each record or line a place to
wait: ingress credits from the traversal units to the top, row credits from
the distributor to each slice's input buffer, and line grants from the top to
each slice's output queue. Each loop is counted below from one launch to the
next launch that it allows.

Ingress credit loop
~~~~~~~~~~~~~~~~~~~

A port's pool is 24 credits (``INGRESS_CREDITS``). A credit is returned when
its record is loaded into the bank write registers (E4), because from there
the write is certain.

=====  ==================================================================
Edge   Event
=====  ==================================================================
0      The traversal unit launches a record.
1      E0 captures it.
2      E1, with the skid buffer empty.
3      E2, the slice input buffer.
4      E3 assigns the slot.
5      E4 loads the bank write register and the slice's report register.
6      The top registers the slice's report.
7      The ``ingress*_credit`` register is loaded.
8      The unit's credit counter captures the credit.
9      The unit launches a record on that credit.
=====  ==================================================================

The loop is nine cycles, so 24 credits carry 2.67 records per cycle per port
and 5.33 for both ports, against the four required. If a unit registers the
credit once more before using it, the loop is ten cycles and the ports still
carry 4.8 records per cycle together. The margin above four covers bank
conflicts and the head-of-line waits in the distributor.

Skid depth
~~~~~~~~~~

The skid buffer must hold all credited records that cannot move on. In the
worst case a slice's input buffer and E3 hold rows of the other port only,
and all records of this port are for that slice. All 24 of the port's
credited records then wait in the top, four of them in E0 for one cycle
before they enter the skid buffer. The skid buffer therefore holds 24 records
per port, the size of the pool.

Row credits
~~~~~~~~~~~

The distributor holds four row credits per slice (``ROW_CREDITS``), one for
each row of the slice's input buffer. The slice returns one on
``rec_credit`` as each row leaves the buffer for E3.

=====  ====================================================================
Edge   Event
=====  ====================================================================
0      E1 launches a row.
1      The slice boundary register (E2) captures it.
2      The row enters E3, and the slice registers ``rec_credit``.
3      The top's row credit counter counts it.
4      E1 launches a row on that credit.
=====  ====================================================================

With a loop of four cycles, four row credits keep one row per cycle flowing
into a slice that does not stall. When a slice stalls (a bank conflict, or a
queue without a free position), at most four rows wait in its input buffer
and the distributor keeps feeding the other slices.

Line grants
~~~~~~~~~~~

The output queue takes a line only while it holds at most three lines after
the pops already known, because emission is decided one edge before the line
is written and the grant that frees an entry at that edge is not yet known.

=====  ====================================================================
Edge   Event
=====  ====================================================================
0      The emission register and ``line_available`` are set, and the line
       is written into the output queue at the next edge.
1      The top's input register captures ``line_available``.
2      The arbiter's ``line_grant`` register is set.
3      The slice's grant register captures it.
4      The line register takes the head line, its entry is free, and the
       emission register is set for the line that reuses it.
=====  ====================================================================

With a loop of four cycles, four entries keep one line per cycle flowing from
one slice, which a single-tag stream needs. The line reaches the top's
boundary register at edge 5, the descriptor read at edge 6 and the AW queue at
edge 8, and its AW register is loaded at edge 9. Each grant holds one of the
eight address queue entries from edge 2 to edge 9, so seven grants are in
flight at one line per cycle. The arbiter decides from a count registered
before that cycle's AW is loaded, so it needs the eighth entry to keep
granting.

Commands
--------

The register port starts two commands, flush and commit, and the command unit
runs one at a time. The outcomes seen at the ports are given in
*Hagfish-RQC Interface*, section Commands. A flush runs these steps:

#. Credit returns on both ingress ports are withheld.
#. The command unit waits until E0, the skid buffers and E1 are empty and
   all row credits are home. The wait ends because the traversal units run
   out of credits. The command unit sees that state one cycle late, through
   a register beside the distributor, so a row that leaves E1 in that cycle
   reaches its slice a cycle after ``flush_req`` rises, while the slice still
   waits for its pipeline to empty, and is part of the flush.
#. The distributor stops sending rows, and records that arrive now wait in E0
   and the skid buffers. ``flush_req`` rises to all slices. Each slice waits
   until its E2 to E4 are empty, queues a copy drain of each open line set
   that holds 1 to 15 records, and raises ``flush_done`` when its drain
   queue, drain, output queue and line register are empty.
#. The command unit waits for ``flush_done`` from all slices, for the
   boundary registers and the write-data buffer to be empty and for all B
   responses.
#. ``flush_req`` falls, rows flow again, the withheld credits are returned
   and the busy status clears.

A copy drain writes the partial set at the queue's current index, with
strobes on its records only, and leaves the set open. Later records complete
the set in place and the full set is written again.

A commit of queue ``q`` runs the same steps. At step 4, with the block
quiescent, the staging base and size are written to the descriptor table
entry of ``q`` with a write index and counted records of 0. The queue's
record count, overflow and dropped flags are cleared, and the slice restarts the queue's fill counter at slot 0
of line set 0 (``restart_valid``, ``restart_queue``), discarding the open set
that the flush has just written to the old ring.

Memories
--------

==================  ======================  ======================  ==========================================
Instance            Macro                   Count                   Contents
==================  ======================  ======================  ==========================================
Slice banks         ``fakeregfile_128x64``  8 per slice, 32 in all  Staging, four banks of two, 64 words used
Descriptor table    ``fakeregfile_64x64``   1                       One word per queue, 32 words used
Write-data buffer   ``fakeregfile_64x64``   8                       64 lines of 512 bits
==================  ======================  ======================  ==========================================

Each macro is used through a wrapper (``rqc_sram_128x64``,
``rqc_sram_64x64``) with separate write and read ports. Read data is valid
after the edge that samples the read enable and holds until the next read.
The macro's write mask is tied to all ones. The wrappers have behavioural
models with the macros' LEF pins, because the models shipped with the
platform do not match them. The macros' Liberty is typical only, with a
clock-to-output of 218 ps and a setup of 50 ps, and it is derated by 10%.
Timing at the macros is an estimate for that reason.

Clocks
------

==============  ===========  ==========  ==========================================
Clock           Func period  Shift       Use
==============  ===========  ==========  ==========================================
``core_clk``    0.943 ns     10 ns       All datapath logic at both levels.
``reg_clk``     5.0 ns       10 ns       Register port front end, top only.
==============  ===========  ==========  ==========================================

``reg_clk`` is asynchronous to ``core_clk``. The modes are ``func`` and
``shift``, and the SDC of each mode creates the clocks under these names.
Uncertainty is 30 ps for setup and 5 ps for hold in A0, and 10 ps for hold in
B0, on all clocks in both modes. Derates are 5% early and late on cells and
nets, and 10% on the macros.

Clock gates use the wrapper ``rqc_clock_gate`` over ``ICGx1_ASAP7_75t_L``,
with ``SE`` on ``scan_en``. They cover the transpose buffer, the skid
buffers, each bank's write stage, the slice's output queue and line register,
and the top's boundary registers and per-write tables.
Synchronizers use the two-flop wrapper ``rqc_synchronizer``. The only
crossings are the two reset synchronizers, the register port's request and
acknowledge (``request`` and ``done``), and its probe and the probe's echo
(``probe`` and ``probe_echo``). The register port's address and
data cross as buses that the handshake holds stable, across a reset of either
domain as well (section Resets). The holding registers are stable from the
rise of ``request`` until the front end has seen ``done``, and the core's read
data from the rise of ``done`` until ``request`` falls. Each is sampled only
after the synchronized ``request`` or ``done``.

``core_clk`` enters on the south edge below the west strip. The top's tree
drives the top's flops and the four slices' clock pins, which sit at the middle
of each slice's west edge, and it is balanced against the insertion delay
that each slice's Liberty view reports. A trunk of clock buffers, at most 60 um
apart, climbs the east edge of the west strip from the clock port to a split
buffer at the middle channel. From the split, one root feeds the west strip's
registers and clock gates, and one wire through the middle channel feeds a
root for the east strip's. The tree builder works only below those two roots
and the clock gates, because a tree over the whole die would cross the slice
column, where no clock wire can run east and west, and its paths to registers
on both sides would share only the clock port. The trunk is common to every
register and slice pin, so its derates cancel on every path between them.
Delay buffers then balance the gated and free-running registers. Each slice
pin gets a branch of its own from the split: clock buffers up or down the east
edge of the west strip, and delay buffers at the branch's root until the pin
is clocked the slice's insertion delay before the mean clock arrival at the
top's registers, at the slow corner. The insertion delay is the
``max_clock_tree_path`` of the slice's clock pin in the routed slice's slow
Liberty view, which ``write_timing_model`` takes from the slice's tree. The
finished tree is marked dont_touch, so that later repairs keep its balance.
The staging and write-data macros are clocked from the
free-running net ahead of the clock gate of the flops that write them, so that
they see their clock before those flops. Each macro has a buffer of its own
beside its clock pins. Where one gate's macro buffers lie more than 100 um
apart, as the write-data buffer's eight do along its macro column, a
``BUFx16f`` at their middle drives them from the input of the leaf buffer
above that net, so that the extra stage does not cost the lead. At the clock
stage (trial T3) the write-data macros are then clocked 112.6 to 138.1 ps
before their writing flops at SS and 48.7 to 67.7 ps before them at FF. The
routed top of run R32 was built with a ``BUFx12`` on the leaf net, which
clocked them 37 ps before the flops at SS and 34 ps after them at FF.

The top's registers are balanced to the slices' flops, so their insertion
delay is at least the clock arrival at the farthest slice pin plus the
slice's own insertion delay. The trunk reaches the split through five
``BUFx12`` in about 205 ps at SS, a slice branch adds one to three stages
(about 35 to 110 ps), and the slice's view gives 347.6 ps. The target for the
top's registers is therefore 700 ps at SS, with skew of at most 90 ps at both
corners. Each slice's clock pin is reached last by a ``BUFx12`` placed beside
it.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous active-low pins. Each is
synchronized by a two-flop synchronizer into its own domain and then used as
a synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
The synchronized core reset is registered twice before it reaches any
control flop. The top's first copy goes to each slice and to each large top
unit (the ingress ports, the distributor, the egress arbiter, the queue state
and the AXI master), which registers it again beside its own flops. The
top's small units take a second copy from the reset block. All core logic
therefore leaves reset on the same edge, and no reset net has to cross the
die and fan out in one cycle.

The first record after a reset reaches a slice boundary no earlier than the
fourth edge after the top logic leaves reset (ready, E0, E1, E2), when the
slices are out of reset as well.

A reset must last long enough to reach the last registered copy, and the
minimum lengths given in *Hagfish-RQC Interface*, section Resets, allow for
the synchronizer and both copies. What a reset of each domain alone does at
the ports is given in the same section.

The register port's front end raises ``request`` with its holding registers
loaded, and the core performs the access and raises ``done``. The front end
then copies the read data and raises ``reg_ack``, lowers ``request`` when
``reg_req`` falls, and lowers ``reg_ack`` when ``done`` falls. The handshake
keeps these rules across a reset of either domain:

* The front end takes a new request only while it sees ``done`` low. Its
  request flag, acknowledge and probe are reset by the ``reg_clk`` reset. The
  holding registers are not reset and change only when a request is taken.
* A request that falls before ``done`` rises has been dropped by a
  ``reg_clk`` reset. The core then raises ``done`` at the edge at which it
  sees the fall, finishes the access and lowers ``done`` when it is over.
* After its reset the front end takes no request until the probe has made a
  round trip through the core. It waits for ``probe_echo`` to read low,
  raises ``probe``, and waits for the echo to read high. From the next cycle
  on it takes a request while ``done`` reads low. The core returns the probe
  through its own synchronizer and one more flop, and none of these is reset.
* The core writes its read data only at the edge at which it performs a read
  and raises ``done``. A served flag records that the current request has been
  performed. The core reset does not clear it, and it clears while ``request``
  is low. A request still high after a core reset is therefore answered by
  ``done`` without a second access, and the read data that the front end
  copies has been stable for at least two ``reg_clk`` cycles.

A reset of ``reg_clk`` alone then leaves the core to perform an access in
flight in full or not at all, and a request in flight at a core reset is
performed once, before the reset or after it. These rules hold at any ratio
of the two clocks.

The probe is needed because a request cut short by a reset can still be
sampled by the core at a later ``core_clk`` edge, and until then nothing
that the core returns shows it. The round trip proves that the core has
since sampled ``request`` low and acted on it. The probe is low only from the
start of a reset until the front end raises it after that reset, and
``request`` is low over the same time. Samples pass through the
synchronizers in order, and any request taken since that reset would have
needed a high echo from a later sample. The low echo therefore comes from a
sample taken after a reset from which ``request`` has stayed low. The high
echo comes from a later sample, at an edge at which the request synchronizer
also sampled ``request`` after at least one ``core_clk`` period low. The
synchronized request is then low from the next edge until a new request is
taken. The echo leaves the core one edge later still, at the edge at which
the state machine acts on that low request and raises ``done`` for an open
access. ``done`` and the echo change at one ``core_clk`` edge, and their two
synchronizers disagree by at most one ``reg_clk`` cycle, so the ``done``
read from the cycle after the high echo is no older than that edge. A low
``done`` then means that the core is idle with its synchronized request low,
and the next request starts a fresh access with stable holding registers.

Scan
----

Every flop is a scan flop (``SDFHx1_ASAP7_75t_L`` or larger), swapped in
after synthesis. A chain holds one clock domain and at most 700 flops, and it
never ends on the first stage of a synchronizer. The chain count of each
level is the synthesized flop count with about 10% margin divided by 700,
rounded up. At 16 queues per slice the slice's 8,523 flops gave 14 chains
(``SLICE_SCAN_CHAINS``) and the top's 17,110 flops gave 27
(``TOP_SCAN_CHAINS``), so the scan ports are 83 chains wide. The counts are
kept at 8 queues, where both levels have fewer flops, and stay fixed at RTL
freeze (section RTL freeze). Each slice brings its chains to
its ``scan_in`` and ``scan_out`` pins, and the top passes them to top ports
next to the top's chains. Shift runs at 100 MHz.

Chains are stitched after placement. A level's flops are cut into vertical
bands of equal count, one band per chain, and within a band each clock-gate
branch is stitched as one run that climbs the west half of its flops and
comes back down the east half. A shift then crosses between branches, whose
clock arrivals differ, only where one run ends. At the top the run whose
lowest flop stands lowest goes last and the next lowest first, so that each
chain of the top's own starts and ends near the south edge, where its pins
stand. An output port that stands
more than 40 um from its driver gets a buffer beside its pin, so that the
slew repair sees the long wire at a cell pin.

Floorplan
---------

The data flows from west to east, and so does the floorplan at both levels.

Slice
~~~~~

The slice is a 2:1 rectangle. The eight macros stand in one row along the
north edge, flush with it, unrotated so that their M4 pins stay on horizontal
tracks. They form four facing pairs, one per bank. In each pair the macro for
fields 0 and 1 is mirrored so that its pins face east, the macro for fields 2
and 3 has its pins facing west, and the bank's write and read flops are
placed in the channel between them. The band below the macros carries the
data from west to east on M2, M4 and M6 without crossing a macro. The record
pins and the E2 and E3 logic are placed at the west end, the crossbar in the
middle, and the transpose buffer and line pins at the east end. A column of
two macros per bank was rejected because all east-west wires would have to
cross it on M6.

The west edge carries the record bus, ``rec_credit``, the write reports, the
clock, the reset and the scan pins, about 570 pins in all. The east edge
carries the line bus, ``line_available``, ``line_grant`` and the command
signals, about 530 pins. The record and line pins stand below the macro row,
on M4 and M6 at a pitch of two tracks (0.096 um and 0.128 um), so that each
pin has a free track beside it for the top router. The band of about 40 um
gives about 740 places an edge. The clock pin stands at the middle of the
west edge. The scan pins stand at the south end of the west edge, in chain
order, facing the top's scan ports below its west strip, so that a scan net
runs from the slice to its port through the strip and can be buffered there.

Top
~~~

The top holds three columns: a west strip with the ingress registers, skid
buffers and distributor, the four slices stacked from north to south with
channels of 10 um, and an east strip with the arbiter, the boundary registers, the
write-data buffer, the descriptor table and the AXI registers. The
write-data buffer is a column of eight macros with their pins facing west.
The register port front end is at the south end of the east strip. Each
slice's record pins face the distributor registers that feed it, at the same
height, and its line pins face the arbiter. Ingress pins are placed on the
west edge, AXI pins on the east edge, and the register port, scan and clock
pins on the south edge (clock, reset and the slices' scan chains below the
west strip, the register port below the east strip, and the top's own scan
chains below their ends). The top's pins stand at least
four tracks apart, so the 1,088 ingress pins spread over about 130 um of
their 200 um region in the middle of the west edge.

Power grid
~~~~~~~~~~

The slice routes on M1 to M6 and the top on M1 to M7. The slice grid has M1
and M2 rails, M5 straps over the macros and cells, and M6 straps that are the
slice's supply pins. The top has M7 straps that are its supply pins and land
on the slices' M6. Static IR drop is limited to 2.5% per rail in all, and
because the drops of the two levels add, the limit is split as 1.0% in the
slice (6.3 mV) and 1.5% at the top (9.5 mV). The top's share is the larger
because the top's grid carries the whole block's current from its M7 pins to
every slice, about 480 mA at the 337.5 mW of the first sign-off (run S9),
while each slice grid carries only its own, about 93 mA. That run measured
0.57% in the slice.

The slice's drop is judged with its M6 pins as ideal supplies, and the top's
from its M7 pins to the slices' M6 pins. A slice takes its current off every
M6 stripe at each of its M5 straps, one every 4.32 um, so the top's share is
computed with each slice's current drawn along its stripes at that pitch.
Sign-off's own analysis joins a hardened block's whole current to the middle
of each stripe instead, which adds about 11 mV that neither level carries,
and so the project's analysis stands in for it at the top.

Sizes and margins
-----------------

The architecture estimated 26,000 instances per slice and 16,000 at the top.
The first synthesis at 8 queues per slice (section Records and queues)
exceeds both, and the planned estimates are corrected from its counts to
about 31,000 cells for the slice and about 45,000 for the top, neither padded
nor cut. Synthesized counts are estimates until placement and repair, and
the outlines are set from the first placed cell area.

Slice registers
~~~~~~~~~~~~~~~

=================================  ==========
Registers                          Flops
=================================  ==========
Input buffer, 4 rows of 532 bits   2,128
E3 row with positions              552
Fill counters                      88
Bank write registers and reports   574
Drain queue and read control       190
Transpose buffer                   2,048
Output queue, 4 lines of 522 bits  2,088
Line register and queue control    536
Total                              about 8,200
=================================  ==========

Slice outline
~~~~~~~~~~~~~

The architecture estimates 26,000 instances at an average of 0.15 um2,
which is about 3,900 um2 of cells. Of this, about 5,800 scan flops at
0.36 um2 give 2,100 um2. The eight macros are 8.36 by 33.6 um, 2,250 um2 in
all. Cells and macros come to 6,150 um2, and at 56% utilization the core is
about 11,000 um2, which at 2:1 is about 148 by 74 um. The macro row is
67 um wide and 33.6 um tall, which leaves a band of about 40 um below it.
The registers above exceed the architecture's 5,800 flops by about 2,400,
most of them in the output queue. At the same average areas the corrected
estimate of about 31,000 cells takes about 5,000 um2, which would raise
utilization to about 66% in this outline. At 56% the core needs about
12,900 um2, which at 2:1 is about 160 by 80 um, and the outline grows to
that at the first placement.

Top outline
~~~~~~~~~~~

=========================================  ============
Registers                                  Flops
=========================================  ============
E0 and skid buffers, both ports            7,696
E1, four slices, and row credits           2,162
Boundary registers and arbiter             2,528
AW queue, W registers and per-write FIFOs  2,011
Per-queue counts and flags, 32 queues      1,120
Credits, commands and register port        473
Total                                      about 16,000
=========================================  ============

The counts are those of the first synthesis at 16 queues per slice (17,110
flops in all), with the per-queue row halved for 32 queues. The corrected
estimate of about 45,000 cells is well above the requirements' 16,000
instances. The ingress skid buffers and the distributor with their
multiplexers make up about 30,000 of them.

The top's height is set by the slices. Four slices of 80 um with three
channels of 10 um make a column of 350 um, and a 10 um channel at the north
and south ends gives about 370 um. The strips' width comes from the top's
area, planned at the slices' 56% because the requirements set no figure for
the top. The registers above take about 5,760 um2, about 29,000 other cells
at 0.09 um2 take about 2,610 um2, and the nine macros take 2,110 um2. At 56%
this needs about 18,700 um2, or 51 um of strip width over 370 um, about 25 um
in the west strip and 26 um in the east strip with its macro column. With the
160 um slices and two 10 um channels the top is about 231 by 370 um.

Placement and repair raised the top's cell area well above this plan, and the
west strip is wider than its area alone would need. It is 60 um wide, because
the take counts close a one-cycle loop through both ports' skid buffers and
the distributor. In a strip of 48 um the cells of that loop spread over about
200 um of its height and missed setup by 69 ps after placement. At 60 um they
missed it by 7.9 ps, within the 47 ps allowed at placement.

The east strip is 60 um wide. Each slice's 512-bit line bus leaves the slice's
east edge, and the arbiter brings all four to the write-data macros, so about
1,500 wires run north and south in the strip wherever its multiplexers sit.
Over the slices only M7 runs north and south. At 34 um, of which 12.6 um lay
between the slices and the macro column, global routing did not converge, and
its congestion map showed an overflow of up to 4,373 a 20 um tile there (run
R8). At 60 um the placed top routes globally without overflow (run R9). The
die is then about 289 by 381 um.

Each write-data macro holds 64 bits of every line, so the W data and strobe
pins of those bits stand on the east edge level with their macro, and the read
data crosses the strip to them without running along it. The AW and B channel
pins stand below the macro column. The scan pins of the slices' chains stand
on the south edge below the west strip, beside the clock and reset pins,
facing the slices' own scan pins at the south end of their west edges. The
top's own chains
run in bands across both strips, so each of their pins moves along the south
edge to below its chain's first or last flop once the chain is stitched, and
each chain starts and ends near the south edge (section Scan). A chain end in
the east strip then no longer drives a wire across the die to a pin below
the west strip, which missed its functional budget by 321.1 ps on global
routing wires (run R24).

The channels between and below the slices keep their rows, for repeaters
only. A blockage keeps the global placer out of them and is made soft before
the first repair, so that buffers on the wires that cross the slice column
can stand in the channels. The detailed placer ignores soft blockages, so
each legalization runs twice: once over all cells, and then with the
repeaters in the channels locked and the channels hard, which moves any other
cell out (29 cells in run P18). The rows level with each slice's pins stop 4.5 um
short of its halo on both sides. That band is free of cells, so that the
wires into about 570 pins an edge can turn onto M3, M5 and M7 clear of cell
pins: those layers give about 64 vertical tracks a micron, and about half the
wires turn, since each slice's registers in the strips stand level with its
pins.

Port budgets
~~~~~~~~~~~~

====================  ===========  ============  ===========================
Ports                 External     Inside        Clock
====================  ===========  ============  ===========================
``ingress*`` inputs   470 ps       473 ps        ``core_clk``
``ingress*`` outputs  425 ps       518 ps        ``core_clk``
``axi_*``             380 ps       563 ps        ``core_clk``
``reg_*``             2.0 ns       3.0 ns        ``reg_clk``
``scan_*``, func      94.3 ps      848.7 ps      ``core_clk``
All ports, shift      4.0 ns       6.0 ns        10 ns shift clocks
====================  ===========  ============  ===========================

The inside figure is the period less the external delay, before the 30 ps
uncertainty and the derates. All ports are driven by ``BUFx4_ASAP7_75t_L``
and loaded with 10 fF. In the functional mode ``scan_en`` holds every flop on
its D input, so the scan ports carry no data. They take a tenth of the period
outside, which still times their wires across the top, and chain 0's pins
take the register port's 2.0 ns on ``reg_clk``.

At both levels each port that switches meets only a buffer or a flop: an
input whose net reaches any other cell gets a ``BUFx4_ASAP7_75t_L`` beside its
pin, and so does an output driven by any other cell. The buffers are inserted
before global placement, so that the placer spreads them, and the clock tree
and global routing stages put back any that timing repair took away. The
clock ports and tied outputs have none.

Each slice port is registered on both sides, and each side takes at most 40%
of the period (377 ps), including clock-to-output or setup. The slice's SDC
therefore sets input and output delays of 566 ps on its data ports. The 189 ps
left over cover the channel wire, the 30 ps uncertainty and the difference
between the top's clock latency and the slice's.

For hold, every slice input that a top register drives (the record bus, the
line grant, the reset and the commands) is budgeted at 20 ps after the mean
clock arrival, the clock-to-output of the fastest scan flop (23.4 ps for the
SLVT ``SDFH`` at the fast corner, smallest slew and load) rounded down. A
budget of zero had asked the slice for hold buffers on every such input. The
scan inputs, which come from top ports, keep a budget of zero. The top's
sign-off and the flat timing still time every path across the boundary in
full. The top drives the slice's clock pin at no more than the 60 ps
clock-slew limit, and the slice is timed at that input slew.

Hold buffers are the cells that hold repair inserts, named ``hold*``. At the
top, hold repair takes the kit's hold buffers (``HB1xp67`` to ``HB4xp67``,
RVT), which no other repair may use, and the slice takes ``BUFx2``. Their
share is their area over the level's standard-cell area (every instance but
macros, slices and fillers), counted by ``scripts/hold_buffer_share.py``. For
B0 it counts every hold buffer in the B0 netlist, A0's included, and the
ECO's own additions are reported beside it. B0 must stay under 8%.

Timing and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing closes at 0.943 ns with the 30 ps uncertainty and the 5% derates,
which leaves about 25 levels of simple gates per stage. The known hard paths
are the distributor's compaction across the west strip, the E3 fill-counter
loop, the crossbar's slot address into the bank registers, and the fan-out of
``axi_wready`` into the W data hold. Synthesis maps to LVT first. SLVT cells
are at most 35% of the instances at each level, and LVT is unrestricted.

Verification
------------

A Python reference model takes the same records and register accesses as the
design and produces the AXI writes and register reads. The self-checking
testbench drives the top, checks each AXI write and register read against
the model, and checks the AXI protocol. Its runs are listed below.

==================  ===========================================================================
Run                 Stimulus and checks
==================  ===========================================================================
workload            Both ports send records with uniform tags whenever they hold a credit, and
                    the AXI slave is always ready. Prints ``FIGURE records_per_cycle`` and
                    ``FIGURE lines_per_cycle`` over a steady-state window of whole line sets.
single_port         One port sends whenever it holds a credit. Measures records per cycle and traces one
                    credit around its loop.
single_tag          All records have one tag at four records per cycle, then a phase alternates
                    two tags of different slices. Checks every AW address and measures records
                    per cycle. Three tags then get one to three records each, so that later rows
                    cross line sets, followed by random lane patterns on both ports, and the
                    lines per cycle over whole line sets are held to 1.0.
burst               Eight records to one slice in one cycle. Asserts that each record is written
                    within six cycles of E0.
conflicts           Rows whose lanes all meet on one bank, and ``axi_wready`` held low while a
                    slice is fed. Asserts that no input buffer overflows and scores records and
                    credits.
core_reset          ``core_rst_n`` pulsed with 64 writes outstanding. The traversal unit model is
                    kept out of reset and released one and four cycles late, then sends all its
                    credits against a stalled AXI port. Checks the first address and the first
                    record accepted after reset.
reg_reset           ``reg_rst_n`` pulsed during register accesses in mid-traffic. Checks that no
                    access is partial and that an access in the first cycle after reset is served,
                    also when the reset abandoned a ``COMMAND`` write held behind a running flush
                    (a read of ``INFO`` and writes of ``DESC_SIZE`` and a queue's ``CONTROL``).
flush               Flushes timed onto a lane held by a bank conflict, onto records waiting in the
                    skid buffers behind a stalled slice, and with AXI stalled and B responses
                    delayed, then six flushes at random times among paced rows whose lanes all
                    meet on one bank. Checks memory, counts and idle against the model.
commit              A queue is committed to a new ring of a different size, once after a flush and
                    once under traffic, and a queue is disabled while it receives records. Queue 0
                    is then committed twice with nine records open while a neighbouring queue
                    keeps an open set behind a stalled AXI port, and 40 more records follow.
                    Register writes cover the status clear bits, ring sizes above 20, reserved
                    words and read-only registers. Full sets and flushed partial sets are
                    discarded while their queues are disabled, and ``COUNT``, ``INDEX`` and the
                    sets that follow are checked. Checks each address against both rings, the
                    dropped flag and every register read.
random              Uniform tags over all 64 values, random lane patterns, AXI stalls and B
                    delays, and a flush at a random time in mid-traffic, with seeds 1 and 7.
==================  ===========================================================================

The register front end and core are also simulated alone (``make reg-port-check``), with a core
reset swept over the cycles after the core's done and a ``reg_clk`` reset over every step of the
handshake, at four clock pairs (``core_clk`` and ``reg_clk`` periods of 0.943 and 5, 5 and 5, 20 and 5,
and 0.943 and 20 ns). The bench holds the core's read data unchanged for two ``reg_clk`` periods before each
load of ``reg_rdata``, and each access to one answer with its own data.

RTL freeze
----------

The RTL was frozen at commit 6ada1f2. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, and its commit
states that reason. The scan chain counts (section Scan), the
synthesized cell counts (section Sizes and margins) and the pipeline
(section Pipeline) are those of the frozen RTL. Coverage of lines and
branches, at least 90% at each level, runs in CI from this point on.

At the freeze the specification's limits were revised. The top's cell
target is 90,000, twice the corrected estimate of about 45,000, so that the
size check's ceiling is 135,000. Each outline became a goal on its die area:
at most 14,200 um2 for the slice (166.5 by 84.8 um, 14,119 um2, at 56%
utilization) and at most 110,200 um2 for the top (289 by 381 um as built).
Closure works inside these outlines. The IR drop limit was split anew
(section Power grid).

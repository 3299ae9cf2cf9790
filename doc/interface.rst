Hagfish-RQC Interface
=====================

The combiner accepts hit records on two credit-based ingress ports, writes
them to memory as single-beat AXI4 writes of one 64-byte line each, and is
configured and observed through a four-phase register port. Ingress, AXI and
all datapath state run on ``core_clk``. Only the register port front end runs
on ``reg_clk``. This document gives everything seen at the ports of ``rqc``
and of ``rqc_slice``, fully enough to verify the block from. The design
behind it is described in *Hagfish-RQC Specification*.

All ports are scalars or packed vectors. Lane ``i`` of a bus of ``W`` bits
per lane is at bits ``[W*i +: W]``. Each input is captured by a flop before
logic wider than a handshake, and each output leaves from a flop.

Top ports
---------

``P`` is the ingress port number, 0 or 1.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Datapath clock, 0.943 ns.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronized inside.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 5.0 ns, asynchronous to ``core_clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low, synchronized inside.
   * - ``ingressP_valid``
     - in
     - 4
     - core
     - Lane valid bits. Any pattern of lanes may be valid.
   * - ``ingressP_tag``
     - in
     - 24
     - core
     - Material-queue tag, lane ``i`` at ``[6i +: 6]``.
   * - ``ingressP_ray_index``
     - in
     - 128
     - core
     - Field 0, lane ``i`` at ``[32i +: 32]``.
   * - ``ingressP_hit_distance``
     - in
     - 128
     - core
     - Field 1, lane ``i`` at ``[32i +: 32]``.
   * - ``ingressP_primitive_index``
     - in
     - 128
     - core
     - Field 2, lane ``i`` at ``[32i +: 32]``.
   * - ``ingressP_barycentrics``
     - in
     - 128
     - core
     - Field 3, lane ``i`` at ``[32i +: 32]``.
   * - ``ingressP_credit``
     - out
     - 3
     - core
     - Credits returned in this cycle, 0 to 4.
   * - ``ingressP_ready``
     - out
     - 1
     - core
     - High while the port accepts records.
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     - core
     - Write address handshake.
   * - ``axi_awaddr``
     - out
     - 40
     - core
     - Byte address of the line, 64-byte aligned.
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - out
     - 8, 3, 2
     - core
     - Constant 0, ``3'b110`` (64 bytes) and ``2'b01`` (INCR).
   * - ``axi_awid``, ``axi_awcache``, ``axi_awprot``
     - out
     - 4, 4, 3
     - core
     - Constant 0, ``4'b0011`` and 0.
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     - core
     - Write data handshake.
   * - ``axi_wdata``
     - out
     - 512
     - core
     - Line data, slot ``j`` at ``[32j +: 32]``.
   * - ``axi_wstrb``
     - out
     - 64
     - core
     - Byte strobes, see Memory layout.
   * - ``axi_wlast``
     - out
     - 1
     - core
     - High with each beat.
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     - core
     - Write response handshake. ``axi_bready`` is high whenever the core is
       out of reset.
   * - ``axi_bid``
     - in
     - 4
     - core
     - Ignored, because all writes use ID 0.
   * - ``axi_bresp``
     - in
     - 2
     - core
     - A response other than OKAY is counted in ``WRITE_ERRORS``.
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - reg
     - Request and direction (1 for a write).
   * - ``reg_addr``
     - in
     - 10
     - reg
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - reg
     - Acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     -
     - Scan chains. Top chains come first, then the chains of slice ``s``
       from ``TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS * s``.

External delays on these ports are given in *Hagfish-RQC Specification*,
section Port budgets.

Ingress
-------

A lane is accepted at a rising edge of ``core_clk`` when its
``ingressP_valid`` bit and ``ingressP_ready`` are both high. While ready is
low, the valid bits are ignored and no record is accepted.

``ingressP_ready`` rises at the sixth rising edge of ``core_clk`` after
``core_rst_n`` rises and then stays high until the next core reset. When it rises, the traversal unit holds
a pool of 24 credits. Each accepted lane costs one credit, and the unit never
presents more valid lanes than it holds credits. ``ingressP_credit`` returns
0 to 4 credits per cycle, one for each record of that port whose staging
write is certain. Returns above four in one cycle are kept and returned in
later cycles. While a flush or commit runs, no credits are returned, and the
kept credits are returned after it.

An accepted record reaches memory once its line set is full or a flush
writes it. A record's queue is ``q = tag % 32``, with ``QUEUES`` at 32, so
tags ``t`` and ``t + 32`` share a queue and their records are numbered in one
sequence.

Memory layout
-------------

Queue ``q`` owns a ring of ``N = 2^S`` line sets, where ``S`` is the size set
by its last commit (0 to 20). Its base is a 40-bit byte address aligned to 64
bytes. The ring is four field arrays placed back to back from the base, each
of ``N`` lines of 64 bytes. Records of a queue are numbered from 0 since its
last commit or core reset, and record ``n`` of field ``f`` is written at:

.. code-block:: text

   line set  k    = (n / 16) mod N
   slot      j    = n mod 16
   line address   = base + ((f << S) | k) * 64        (modulo 2^40)
   bytes          = 4j to 4j+3 of that line, wdata[32j +: 32], wstrb[4j +: 4]

A full line set is written as four lines with all strobes high. A partial
set written by a flush has strobes high for slots below its record count and
low for the others. Bytes with their strobe low carry no meaning.

A discarded set takes no line set. The next set of the queue is written at
``INDEX`` from slot 0, also over any part of the discarded set that a flush
wrote, and ``COUNT`` keeps the records of that part.

Records that one ingress port sends to one queue take record numbers in the
order in which they were accepted, cycle by cycle and lane 0 first within a
cycle. Between the two ports the order within a queue is free, so the
records of a queue in memory are an interleaving of the two ports' sequences.

AXI4 write master
-----------------

Each line is one write, made of one AW and one W beat with ``axi_wlast``
high. W beats follow the order of the AWs. A write is outstanding from its AW
handshake until its B handshake, and at most 64 writes are outstanding.
All writes use ID 0, and B responses therefore return in AW order. For each queue the
lines appear in the order of its line sets, and within a set in field order.
A set that a flush wrote in part is written again in full when it fills, and
the full write follows the partial one. Lines of queues of different slices
may interleave in any order.

The block does not drive ``AWLOCK``, ``AWQOS``, ``AWREGION`` or user
signals. The fabric ties them to their defaults.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable
and holds them until ``reg_ack`` rises. The block raises ``reg_ack``, with
``reg_rdata`` valid for a read. The requester then lowers ``reg_req``, and
the block lowers ``reg_ack``. A new request waits until ``reg_ack`` is low.

The core performs each access once, in one ``core_clk`` cycle between the
rise of ``reg_req`` and the rise of ``reg_ack``. A read returns the value
held in that cycle, and a write takes effect at the end of it. Addresses
without a register read 0, and writes to them are ignored. At the rated
clocks, and unless a valid ``COMMAND`` write waits for a running command or
the core is in reset, ``reg_ack`` rises within 8 ``reg_clk`` cycles of
``reg_req``, and within 10 for a request raised in the first ``reg_clk``
cycle after a ``reg_clk`` reset.

Registers
---------

Each queue has eight words at ``reg_addr = {1'b0, q[5:0], r[2:0]}``, that is
at ``8q + r``. The registers exist for ``q`` below 32. Addresses with ``q``
from 32 to 63 read 0 and ignore writes. Bits that the tables do not list
read 0, and writes to them are ignored.

.. list-table:: Queue registers
   :header-rows: 1
   :widths: 6 14 8 8 64

   * - r
     - Name
     - Access
     - Reset
     - Bits
   * - 0
     - ``COUNT``
     - RO
     - 0
     - [31:0] Records of the queue, counted from its last commit or core
       reset, whose four field lines have all received their B responses.
       A record that a flush wrote and a later full set wrote again counts
       once. Wraps at 2^32.
   * - 1
     - ``INDEX``
     - RO
     - 0
     - [19:0] Write index, the line set ``k`` that the queue's next set is
       written to. [31:20] read 0.
   * - 2
     - ``STATUS``
     - RW1C
     - 0
     - [0] Overflow, set when the write index wraps from ``N-1`` to 0.
       [1] Dropped, set when a set of the queue, or a flush's copy of its
       partial set, is discarded because the queue is disabled. Writing 1 to a bit clears it. Both are sticky.
   * - 3
     - ``CONTROL``
     - RW
     - 0
     - [0] Enable. A disabled queue's sets are discarded without a write.
   * - 4 to 7
     - reserved
     - RO
     - 0
     - Read 0.

The block registers are at ``reg_addr = 10'h200 + r``.

.. list-table:: Block registers
   :header-rows: 1
   :widths: 8 16 8 8 60

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - ``10'h200``
     - ``DESC_BASE_LO``
     - RW
     - 0
     - [31:6] Bits 31 to 6 of the staged base byte address. [5:0] read 0.
   * - ``10'h201``
     - ``DESC_BASE_HI``
     - RW
     - 0
     - [7:0] Bits 39 to 32 of the staged base byte address.
   * - ``10'h202``
     - ``DESC_SIZE``
     - RW
     - 0
     - [4:0] Staged ring size ``S`` in line sets, as a log2. Values above
       20 are stored as 20.
   * - ``10'h203``
     - ``COMMAND``
     - WO
     - 0
     - [9:8] Operation, ``2'b01`` for a flush and ``2'b10`` for a commit.
       [5:0] Queue for a commit. A commit of queue 32 or more and other
       operation values have no effect. Reads 0.
   * - ``10'h204``
     - ``STATUS``
     - RO
     - 1
     - [0] Idle. [1] Command busy.
   * - ``10'h205``
     - ``UNEXPECTED_B``
     - RO
     - 0
     - [31:0] B responses received with no write outstanding. Wraps.
   * - ``10'h206``
     - ``WRITE_ERRORS``
     - RO
     - 0
     - [31:0] B responses for outstanding writes with ``axi_bresp`` other
       than OKAY. Wraps.
   * - ``10'h207``
     - ``INFO``
     - RO
     - 32
     - [7:0] Number of queues (``QUEUES``).

``COUNT`` includes a set's records from the third rising edge of
``core_clk`` after the B handshake of its field 3 line, and ``UNEXPECTED_B``
and ``WRITE_ERRORS`` count a response from the first.

All registers are in the core domain and are reset by the core reset only. The
staging registers (``DESC_BASE_LO``, ``DESC_BASE_HI``, ``DESC_SIZE``) are
shared by all queues, are used only by a commit, and keep their values after
it. The descriptor table is not reset, and a queue must be committed after
each core reset before it is enabled.

The block ``STATUS.idle`` is high when no record is in E0, the skid buffers,
E1, a slice's input buffer, E3 or E4, no set is queued or draining, no line is
in a slice's output queue or line register, on its way to the top, in a
boundary register or in the write-data buffer, no AW or W is pending and no
write is outstanding. Records resting in open line sets do not hold idle low.

Commands
--------

A ``COMMAND`` write with a valid operation (a flush, or a commit of a queue
below 32) starts a command, and ``STATUS.busy`` is high until it completes.
The write is acknowledged once the command unit is free. A valid command
written while another runs is therefore acknowledged only when that one
completes, and the register port serves no other access meanwhile. A
``COMMAND`` write with no valid operation has no effect and is acknowledged
at once, even while a command runs.

A flush writes all records accepted before the cycle in which the
``COMMAND`` write is performed. When ``STATUS.busy`` clears, those records
are in memory, their B responses have been received, and ``COUNT`` includes
them. Partial sets are written at their queue's current index and remain
open, and ``INDEX`` does not change. Records accepted after the write is
performed may be included or left for a later flush. Credit returns on both
ports stop while the command runs.

A commit of queue ``q`` first runs a flush, which writes all accepted
records of ``q`` to its old ring. It then loads the staged base and size as
``q``'s descriptor, clears ``q``'s ``COUNT``, ``INDEX`` and ``STATUS`` bits,
and restarts ``q`` at record number 0 in slot 0 of the new ring. ``CONTROL``
is unchanged. Records of ``q`` accepted before the ``COMMAND`` write is
performed go to the old ring, and records accepted after ``STATUS.busy``
clears go to the new ring. Each record accepted in between goes to one of
the two, and for each port the records that go to the old ring precede
those that go to the new ring.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Both ports send records of one queue in one cycle.
     - Both are accepted. Which port's records take the lower record
       numbers is free.
   * - Lanes of different queues in one slice row map to one bank.
     - The lowest lane is written first and the others in later cycles.
       Each record is written once, and its credit is returned when it is
       loaded for its write. Only the timing is visible.
   * - A record's queue has no free position because both of its line sets
       are still draining.
     - The record waits in the slice and the distributor feeds the other
       slices. No record is lost.
   * - Two slices finish line sets in the same cycle.
     - Both sets are written. The interleaving of their lines at the AXI
       port is free. Each set's lines keep field order.
   * - A ``CONTROL`` write changes a queue's enable while a set of that
       queue is leaving the slice.
     - The enable value in the cycle that the set's field 0 line is taken
       decides for all four lines. A set is not written in part because
       of an enable change.
   * - The write index wraps, or a set is discarded, in the cycle that a
       ``STATUS`` write clears the same bit.
     - The set wins, and the bit reads 1.
   * - A read of ``COUNT``, ``INDEX`` or ``STATUS`` meets an update of the
       same register.
     - The read returns the value before or after the update, as the access
       cycle falls.
   * - A staging register write while sets of any queue are written.
     - No effect until a commit.
   * - A flush or commit while records arrive and sets drain.
     - As given in Commands. Appends resume and withheld credits are
       returned when ``STATUS.busy`` clears.
   * - A ``COMMAND`` write while a command runs.
     - A valid command is acknowledged and started when the running command
       completes. A write with no valid operation is acknowledged at once
       and has no effect.
   * - A B response with no write outstanding.
     - It is accepted, dropped and counted in ``UNEXPECTED_B``. Its
       ``axi_bresp`` is not counted in ``WRITE_ERRORS``. Nothing else
       changes. A B response at the edge of an AW handshake with no write
       outstanding before it may instead be taken as that write's
       response, which AXI4 does not allow a slave to send.
   * - A B response with ``axi_bresp`` other than OKAY.
     - It completes its write as an OKAY response would, including the
       ``COUNT`` update, and is counted in ``WRITE_ERRORS``.
   * - Records for a disabled queue.
     - They are accepted and credited as usual. Their sets are discarded
       without an AXI write or an ``INDEX`` or ``COUNT`` change, and the
       queue's dropped bit is set. Other queues are not delayed.

Resets
------

A core reset acts at the fifth rising edge of ``core_clk`` after
``core_rst_n`` falls, and a register access performed before that edge is in
flight. A reset of the core domain alone has these effects while it lasts:

* ``ingressP_ready`` is low, ``ingressP_credit`` is 0, and ingress valid
  bits are ignored.
* ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low. The fabric's
  AXI port must be reset with the block, because ``core_rst_n`` is also the
  reset of the AXI interface.
* The register port does not acknowledge. A request that is waiting is
  performed once the core is out of reset. A request in flight when the
  reset starts still completes its handshake normally, and its access takes
  effect before the reset or after it.
* All core registers return to their reset values, and records that have
  not completed their B responses are lost, with all open line sets. The
  descriptor table keeps its contents but is not used until each queue is
  committed again.

A reset of the ``reg_clk`` domain alone holds ``reg_ack`` low and ignores
``reg_req``. An access in flight when the reset starts is performed in full
or not at all, never in part. The core, the ingress ports and the AXI port
are not affected.

A reset of both domains has the effects of both.

After a core reset, ``ingressP_ready`` rises at the sixth rising edge of
``core_clk`` after ``core_rst_n`` rises, and a record presented in that first
cycle with ready high is accepted. The traversal unit then holds 24 credits, whatever it held before
the reset. The first register access is performed against reset values. The
first AXI write after the reset goes to index 0 of its queue's ring.

After a ``reg_clk`` reset, a request raised in the first ``reg_clk`` cycle
after the reset ends is served normally. It waits while the core finishes an
access abandoned by the reset, which for a ``COMMAND`` write waiting behind a
running command lasts until that command completes.

``core_rst_n`` must stay low for at least 8 ``core_clk`` cycles and
``reg_rst_n`` for at least 4 ``reg_clk`` cycles, with the clock running.

Both resets are synchronous inside the block and pass a two-flop
synchronizer first, so the outputs take their reset values only some edges
after a reset pin falls. ``ingressP_ready``, ``ingressP_credit``,
``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are at their reset values
from the fifth rising edge of ``core_clk`` after ``core_rst_n`` is low, and
``reg_ack`` from the third rising edge of ``reg_clk`` after ``reg_rst_n`` is
low. Before that, for instance at power-up, they are undefined and must be
ignored. The other outputs (``reg_rdata``, ``axi_awaddr``, ``axi_wdata`` and
``axi_wstrb``) have no reset value and are meaningful only with their valid
or acknowledge.

At power-up the register domain must be reset before the core leaves reset:
``core_rst_n`` rises only after ``reg_rst_n`` has been low for at least 4
``reg_clk`` cycles with ``reg_clk`` running. The core samples the register
domain's request through its synchronizer as soon as it leaves reset, and an
uninitialized request would start a spurious access. After power-up either
reset may come alone and in any order.

Scan
----

In ``shift`` mode ``scan_en`` is high, the flops of each chain shift from
``scan_in`` to ``scan_out`` on the chain's clock at 100 MHz, and clock gates are
open. Each chain holds flops of one clock domain.

Slice ports
-----------

``rqc_slice`` has no parameters. Its ports run on ``core_clk``. Each output
leaves from a flop, and each input is used only through a flop or simple
control, because each side of a slice port takes at most 40% of the period.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Clock, at the middle of the west edge.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered in the slice.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SLICE_SCAN_CHAINS``
     - Scan chains. ``scan_out`` is tied to 0 in the RTL and connected by
       scan insertion.
   * - ``rec_valid``
     - in
     - 4
     - Lane valid bits, compacted from lane 0.
   * - ``rec_port``
     - in
     - 4
     - Ingress port of each lane.
   * - ``rec_queue``
     - in
     - 12
     - Local queue of lane ``i`` at ``[3i +: 3]``.
   * - ``rec_data``
     - in
     - 512
     - Field ``f`` of lane ``i`` at ``[128i + 32f +: 32]``.
   * - ``rec_credit``
     - out
     - 1
     - One row credit returned.
   * - ``written_port0``, ``written_port1``
     - out
     - 3 each
     - Records of each ingress port loaded for their staging write in this
       cycle, 0 to 4.
   * - ``line_available``
     - out
     - 1
     - One line written into the output queue in this cycle.
   * - ``line_grant``
     - in
     - 1
     - One line granted. The head line of the output queue goes out two
       cycles later.
   * - ``line_valid``
     - out
     - 1
     - A line is on the bus in this cycle.
   * - ``line_data``
     - out
     - 512
     - Slot ``j`` at ``[32j +: 32]``.
   * - ``line_queue``
     - out
     - 3
     - Local queue.
   * - ``line_field``
     - out
     - 2
     - Field of the line.
   * - ``line_count``
     - out
     - 5
     - Records in the set, 1 to 16. 16 marks a full set.
   * - ``flush_req``
     - in
     - 1
     - Level. Starts a flush in the slice.
   * - ``flush_done``
     - out
     - 1
     - Level. High when the slice has drained all open sets for the flush.
   * - ``restart_valid``
     - in
     - 1
     - One-cycle pulse, only while ``flush_req`` and ``flush_done`` are high.
   * - ``restart_queue``
     - in
     - 3
     - Local queue to restart.
   * - ``busy``
     - out
     - 1
     - A record or line is in motion in the slice.

The top sends a row only against a row credit and holds four after reset. A
row is any set of valid lanes, compacted from lane 0. The slice sends each
line from its output queue of four lines when the top grants it, and
announces each line that enters the queue with one ``line_available`` pulse.
The top grants only announced lines, at most one per cycle in all, and never
more than it has been announced. A ``line_grant`` pulse in cycle ``t`` puts
the oldest line of the queue on the bus with ``line_valid`` high in cycle
``t+2`` exactly, for that one cycle, and the top takes it without a stall.
The four lines of a set leave in field order, field 0 first, with no other
line between them, and gaps are allowed.

While ``flush_req`` is high the top sends no rows. The slice waits until E2 to
E4 are empty, queues a copy drain of each open set that holds 1 to 15 records,
and raises ``flush_done`` once its drain queue, drain, output queue and line
register are empty. A copy drain sends the set's four lines with its record
count and leaves the set open. A ``restart_valid`` pulse sets the queue's fill
counter to slot 0 of line set 0 and discards its open set. ``flush_done``
falls in the cycle after ``flush_req`` falls.

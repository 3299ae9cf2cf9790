Hagfish-RQC Integration Notes
=============================

One combiner is placed in each graphics cluster, between the cluster's two
traversal units and its port on the memory fabric, with a register port on
the cluster's control bus. The ingress pins are on the west edge of ``rqc``,
the AXI4 pins on the east edge, and the register port, scan and clock pins on
the south edge. The top routes on M1 to M7 and brings its supplies out on M7
straps. Ports and registers are given in *Hagfish-RQC Interface*.

Clocks
------

``core_clk`` runs at 1.06 GHz (0.943 ns) and ``reg_clk`` at 200 MHz
(5.0 ns). The two are asynchronous and are crossed inside the block,
and no phase relation between them is needed. In scan shift both run at
100 MHz. Each clock's insertion delay inside the block is reported in the
top's Liberty view, and the cluster's tree balances against it. Either clock may run slower than its rated
period, in any ratio to the other.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous active-low inputs, asserted
and released with their clocks running. At power-up the register domain must
be reset first, so ``core_rst_n`` rises only after ``reg_rst_n`` has been low
for 4 ``reg_clk`` cycles. After that a reset of either domain alone is
allowed, in any order and at any time. The minimum lengths and
the effects of each reset are given in *Hagfish-RQC Interface*, section
Resets.

``core_rst_n`` is also the reset of the AXI4 interface, as AXI4 defines one
reset for both ends of a link. The fabric's port for this block must be reset
by the same signal, synchronized in the fabric's clock domain. If the
fabric's port were left running through a core reset, it could hold AWs
without their W beats, and its later B responses would reach a block that
expects none. Such responses are dropped and counted in ``UNEXPECTED_B``, but
the fabric's state would still be wrong.

Credit pool
-----------

Each traversal unit keeps a credit counter for its ingress port, as given
in *Hagfish-RQC Interface*, section Ingress. The counter is held at 0 while
``ingressP_ready`` is low and loaded with the pool when ready rises, whatever
it held before the reset. Each cycle it loses the lanes sent and gains
``ingressP_credit``.

The pool sustains the full rate when the unit uses a returned credit on the
edge after it captures it, and still does so with one more register in the
unit's credit path (*Hagfish-RQC Specification*, section Ingress credit
loop). The external delays that the block assumes at these ports are given
in the same document, section Port budgets.

Software sequences
------------------

The block has 32 queues (``INFO`` reads 32), and a record of tag ``t`` goes
to queue ``t % 32``. Tags ``t`` and ``t + 32`` therefore share one ring, and
the pass that reads the ring must handle the records of both tags. Where the
material must be known from the queue alone, the traversal units should use
only tags 0 to 31.

All queues are disabled after a core reset, and the records of a disabled
queue are accepted and discarded. Queues must therefore be configured before
the traversal units send records. For each queue ``q`` in use, from 0 to 31:

#. Write the ring's base byte address to ``DESC_BASE_LO`` and
   ``DESC_BASE_HI`` and its size as a log2 of line sets to ``DESC_SIZE``.
#. Write ``COMMAND`` with the commit operation and queue ``q``.
#. Read the block ``STATUS`` until bit 1 (busy) is 0.
#. Write 1 to the queue's ``CONTROL``.

The ring needs ``4 * 2^S`` lines of 64 bytes. The staging registers keep
their values, so queues with equal sizes need only a new base between
commits.

To make all records sent so far visible in memory, write ``COMMAND`` with
the flush operation and read ``STATUS`` until busy is 0. Each queue's
``COUNT`` then gives the number of its records in memory, and the layout in
*Hagfish-RQC Interface*, section Memory layout, gives their addresses. A
partial set is written with only its records' bytes enabled, and it is
written again in full when later records complete it. Credit returns pause
while the flush runs, so the traversal units slow down for its duration.

To start a queue on a new ring, stop its records if the boundary between
the rings matters, stage the new base and size, and commit the queue as
above. The commit flushes the old ring first. ``CONTROL`` keeps its value.

A ``COMMAND`` write with a valid operation is acknowledged only when no
other command runs, and the register port serves nothing else until then.
Software should therefore read ``STATUS`` until busy is 0 before it writes
the next command. A commit of queue 32 or more, or any other operation
value, is acknowledged at once and does nothing.

After each pass, software reads each queue's ``STATUS``. The overflow bit
means that the write index has wrapped and later sets overwrite the ring's
earlier ones. The dropped bit means that sets or flushed partial sets of the
queue were discarded while it was disabled. Writing a 1 clears either bit. ``UNEXPECTED_B`` and
``WRITE_ERRORS`` report faults on the AXI side.

Port budgets
------------

The block is timed with these external delays on both sides of every port.
They are measured from the clock at the block's own port registers, that is
from ``core_clk`` or ``reg_clk`` at its pin plus the mean insertion delay of
the block's tree, which the top's Liberty view reports as the clock pin's
``max_clock_tree_path``. The cluster's tree must therefore reach the block's
clock pin that much earlier than the registers it pairs with outside.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Ports
     - Input
     - Output
     - Clock
   * - ``ingress*``
     - 470 ps
     - 425 ps
     - ``core_clk``
   * - ``axi_*``
     - 380 ps
     - 380 ps
     - ``core_clk``
   * - ``reg_*``
     - 2.0 ns
     - 2.0 ns
     - ``reg_clk``
   * - ``scan_*``, functional mode
     - 94.3 ps
     - 94.3 ps
     - ``core_clk``, chain 0 on ``reg_clk`` at 2.0 ns
   * - All ports, shift mode
     - 4.0 ns
     - 4.0 ns
     - the 10 ns shift clocks

Hold is budgeted at zero outside on every port, so an external register
clocked with the block's port registers must not change its output before
their hold time. Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a
10 fF load. The scan ports carry no data in the functional mode, and their
tenth of the period only times the wires that cross the top.

Scan
----

In the shift mode ``scan_en`` is high and both clocks run at 100 MHz. The
block has 83 chains, ``scan_in[i]`` to ``scan_out[i]``, all on the south edge.
The pins of the slices' chains stand below the west strip. The pins of the
top's own chains stand below their chains' first and last flops, so those of
the east strip's chains stand among the register port's pins, and their
positions can change with every placement of the top. The pin order of each
build (``pin_order.csv`` of the hand-off) gives them. Chain 0 shifts on
``reg_clk`` and every other chain on ``core_clk``. Each stage inverts, because ``SDFHx1_ASAP7_75t_L`` has only a
``QN`` output, so the tester must expect the data of a chain of odd length
inverted at ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Flops each
     - Where
   * - 0
     - 129
     - top, register front end, on ``reg_clk``
   * - 1 to 26
     - 631
     - top, in vertical bands from west to east
   * - 27 to 82
     - 587 or 588
     - 14 in each slice, slice ``s`` from chain ``27 + 14 * s``

The lengths are those of the slice of run R23 and the top of run P17. Chains
are stitched after placement, so a rebuild can move flops between chains of
one level, and ``build/rqc/scan_chains.txt`` and
``build/rqc_slice/scan_chains.txt`` give each build's order and lengths. The
B0 revision adds hold buffers inside the chains but changes no chain.

Power grid
----------

The block's supply pins are the top's M7 straps of ``VDD`` and ``VSS``,
0.544 um wide and repeated every 8.64 um over the whole outline. The grid
below them joins the slices' M6 straps through V6 arrays and the top's own
rails through M6 and M5 straps. The block's static IR-drop limit of 2.5% per
rail (15.8 mV at 0.63 V) is counted from those pins, with 1.5% at the top and
1.0% in each slice (*Hagfish-RQC Specification*, section Power grid). The
cluster's grid and package above the M7 pins are outside that limit and need
a budget of their own. At the 337.5 mW of run S9 the block draws about
0.54 A at 0.63 V.

On the routed top of run R34, at the workload power of its sign-off run S19,
the top's worst static drop from its M7 pins is 1.05% on VDD and 0.94% on VSS,
at the write-data macros, with each slice's current drawn along its supply
stripes (``scripts/ir_block_pins.tcl``). Sign-off's own figure at the slices
joins a slice's whole current to the middle of each stripe and is higher by
about 11 mV (*Hagfish-RQC Specification*, section Power grid).

Hand-off views
--------------

``make handoff`` gathers the views of each level and revision in
``build/handoff/NAME``, where NAME is ``rqc``, ``rqc_slice``, ``rqc_b0`` or
``rqc_slice_b0``. Each is built from the repository by make, and the
parasitics, SDC and timing reports come from the configuration's sign-off run
in ``build/signoff/NAME``. Where ``make signoff`` has not left one, the
sign-off command's timing group alone is run for them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - ``gds/NAME.gds``
     - Layout, with the standard cells streamed from the kit's GDS. The top
       merges the four slices. Every pin is drawn on its metal layer (such as
       40/0 for M4) and again on the pin layer (40/251), so a wire that reaches
       any part of a pin joins it. The SRAM macros have no layout in the kit
       and stay empty.
   * - ``lef/LEVEL.lef``
     - Abstract with pins, obstructions and the supply straps.
   * - ``lib/LEVEL_slow.lib``, ``_typical``, ``_fast``
     - Timing models at SS, TT and FF, each written in a session of its own,
       with the clock insertion delay in every arc.
   * - ``netlist/NAME.v``
     - Final gate netlist with scan and the clock tree.
   * - ``spef/SS.spef``, ``TT``, ``FF``
     - Parasitics extracted by the sign-off command at each corner.
   * - ``sdc/func.sdc``, ``shift.sdc``
     - The constraints of each mode as the sign-off command read them, with
       every budget resolved to a value.
   * - ``timing/MODE_CORNER``
     - Sign-off reports: setup, hold, slew, capacitance, fanout, skew, period
       and pulse width.
   * - ``pin_order.csv``
     - Every pin with its edge, position along the edge, direction, layer and
       centre, from the level's database (``scripts/pin_order.py``).
   * - ``signoff_report.json``
     - The sign-off verdict and figures of the run the views came from.

The write-data buffer, descriptor table and staging macros have a typical
Liberty view only, with 10% derates at the slow and fast corners, so every
timing and power figure through a macro is an estimate. B0 is the same design
as A0, with hold buffers and resized data-path cells, and its pins, outline
and clock tree are A0's. In the top's B0 the east strip's 76 M6 VSS stripes
beside the slices' east edges start 0.25 um outside the slices, where A0's
start 0.104 um out, without their vias to the M7 strap that straddles that
edge, and every wire of the top is routed again; its supply pins are A0's.

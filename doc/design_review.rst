Hagfish-RQC Design Review
=========================

The plan was reviewed once, before design work, against the requirements
alone, from three sides: ordinary operation, limits and mode changes, and
the budgets. Findings DR1 to DR11 come from that review. A second reading of the plan against the requirements
found five more cases, entered as DR12 to DR16. DR17 and DR18 were entered
for two later changes to the architecture, the write index in the descriptor
table and 8 queues per slice, and DR19 and DR20 for faults that the
four-state check and the top's placement found, DR21 to DR26 for the
changes of runs R21 to C11, DR27 to DR30 for those of runs P18 to R26, and DR31 and DR32 for the clock change of run C14. Each finding was fixed in the plan or in
*Hagfish-RQC Specification* except where the table says otherwise. The
testbench runs named in the last column are described in *Hagfish-RQC
Specification*, section Verification; each of them passed in the bench check
of sign-off run S6 and again in both levels' sign-off of run S9 (``make
signoff``). The flow runs (R6, S6, P12, R20, S9) are recorded in the project's
runs table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Each bank as a column of two 128x64 macros is 67.2 um tall in a 73 um
       slice and blocks M1 to M4. About 1,080 signals must then cross a
       column on M6, which has about 900 usable tracks there.
     - high
     - The eight macros stand in one row along the north edge as four
       facing pairs, and a full-width band below them carries the data
       west to east.
     - slice global and detailed route of run R6 (no overflow, 0 router
       violations) and its sign-off runs S6 and S9; floorplan check
   * - DR2
     - With 16 credits and a credit loop of nine to ten cycles, a port
       carries 1.6 to 1.8 records per cycle and both ports 3.2 to 3.56,
       below the four required.
     - high
     - The pool is 24 credits per port, the slice reports writes from E4,
       and the loop is counted edge by edge at nine cycles (5.33 records per
       cycle for both ports).
     - workload, single_port
   * - DR3
     - With a ready signal registered through two flops, the distributor
       sends for two cycles after a stall starts. Four lanes of different
       queues on bank 0 stall E3 for three cycles, four rows arrive for
       three places, and one row is lost with its credits.
     - high
     - The distributor sends rows against four row credits per slice, one
       for each place in the slice's input buffer.
     - conflicts
   * - DR4
     - With the write index in the 1R1W descriptor table, the field 0 line
       of a queue's set 8 reads the entry on the edge after set 7's field 3
       line, before the new index is written, and set 8 overwrites set 7.
     - high
     - Write indices and overflow flags are flops. The table holds only
       base and ring size and is read once per set. DR17 later moves the
       index back into the table with a bypass.
     - single_tag, workload
   * - DR5
     - A core reset alone, with ``axi_wready`` low and 64 AWs accepted,
       drops WVALID without a handshake. The fabric then pairs new W beats
       with old addresses and returns B responses that the block does not
       expect.
     - high
     - ``core_rst_n`` is also the AXI interface reset and the fabric's port
       is reset with the block. Every AXI valid is low in reset, and an
       unexpected B is dropped and counted.
     - core_reset
   * - DR6
     - A single tag at four records per cycle fills set 0 in four cycles
       and drains it over four more. With release of whole sets the queue
       needs set 0 again while two of its reads are pending, and the rate
       falls to 3.2 records per cycle. A row released one cycle after its
       read still costs one cycle per set when the write position is not a
       multiple of four, because the row that fills slot 15 then starts the
       other set and row 0 is needed a cycle sooner.
     - medium
     - Drain releases a set row by row, each row in the cycle in which its
       read is issued. The macro reads the row two edges before the first
       record that the release admits is written.
     - single_tag
   * - DR7
     - The plan's reserve retiming stage would write the second half of an
       eight-record burst seven cycles after E0, beyond the six-cycle bound.
     - medium
     - The reserve stage is removed and timing closes with five stages.
     - burst
   * - DR8
     - With credits returned by pulses after reset, a unit that holds its
       credits through a core reset alone gets the pool twice, and a unit
       released a cycle later loses credits for good.
     - medium
     - ``ingress*_ready`` grants the pool by level, and the unit sets its
       count to the pool when ready rises.
     - core_reset
   * - DR9
     - A flush taken while a lane of the flushed queue is held on a bank
       conflict, or between E3 and E5, strobes on a slot whose record is
       not yet written, and stale data reaches memory.
     - medium
     - Each slice waits until E2 to E4 are empty before it takes the counts
       for its copy drains.
     - flush
   * - DR10
     - At 146 by 73 um the plan's cell and macro area gives 58% with no
       margin, and 63 to 69% after scan and repair. Four correctly sized
       slices and three channels do not fit the planned top height of
       335 um.
     - medium
     - The slice outline is set from the first placed area at 56%, and the
       top is sized from the slices and channels.
     - floorplan check on run R6 (routed utilization 64.1%); top
       floorplan of runs P13 and P14, floorplan check on the routed top of
       run R20 (66.8%)
   * - DR11
     - The top's compaction (about 7,500 cells), arbiter, skid buffers, line
       bus registers (about 2,100 flops) and AXI registers exceed the
       estimate of 16,000 instances before any hold buffers.
     - medium
     - No design change. The count is taken at the first synthesis and the
       planned size corrected from it. The first synthesis at 8 queues per
       slice gives about 45,000 cells, with the write index in the
       descriptor table (DR17), within the synthesized ceiling of 48,000
       (one and a half times the planned 32,000).
     - first synthesis cell count; size check of sign-off run S6 (slice)
   * - DR12
     - AXI stalls near the end of a pass while slice 0 has no free line set,
       and 30 accepted records wait in the skid buffers and the slice's
       input buffer. A flush that waits only for E3 to E5 drains the partial
       sets first, and those records later enter sets that were already
       flushed. With no further traffic they never reach memory.
     - high
     - A flush withholds credit returns and waits until E0, the skid
       buffers and E1 are empty and all row credits are home before the
       slices drain. Withheld credits are returned when it completes.
     - flush
   * - DR13
     - A queue's open set holds five records when a flush writes them to
       ring A and leaves the set open. Software then gives the queue ring
       B, and eleven new records complete the set, so ring B starts with
       the five old records. If the set kept its old base instead, the
       eleven would be missing from ring B.
     - high
     - A commit restarts the queue's fill counter at slot 0 and discards
       its flushed open set before new records are admitted.
     - commit
   * - DR14
     - A queue at write index 700 of a 1,024-set ring is given a 256-set
       buffer. Only the descriptor changes, so the next set is written 700
       sets past the new base, outside the buffer. Base and size written
       separately can also apply to different sets.
     - high
     - Base and size are staged, and one commit applies both with the block
       quiescent and clears the write index, count and flags.
     - commit
   * - DR15
     - The record count advances when a set's lines are taken by the
       arbiter. With AXI stalled and 60 lines buffered, the count of a queue
       rises by 16 and a consumer reads stale memory. Idle that ignores
       outstanding writes has the same fault after a flush.
     - high
     - ``COUNT`` advances on the B response of a set's field 3 line, taken
       from a FIFO of outstanding writes under one ID, and idle requires no
       outstanding write.
     - flush
   * - DR16
     - The plan does not say what a disabled queue does with its records.
       If its sets were held until the queue is enabled, slice 0's line bus
       would block, its other queues would take all 48 credits and the
       block would stop. If they were discarded silently, data would be
       lost unseen.
     - medium
     - A disabled queue's sets are taken at the arbiter and discarded
       without a write or index change, and a sticky dropped flag is set.
       The line bus does not wait for them.
     - commit
   * - DR17
     - With each queue's write index and counted records in the descriptor
       table's spare bits, DR4's case returns. On back-to-back line sets of
       one queue, the field 0 line of set 8 reads the entry at the edge that
       writes set 7's field 3 update, gets the old word from the 1R1W
       macro, and set 8 overwrites set 7.
     - medium
     - A one-cycle bypass from the field 3 write to the next field 0 read.
       The arbiter registers each update for one cycle, and a field 0 line
       of the same queue in the next cycle takes the registered index and
       count in place of the word read.
     - single_tag (every AW address checked), its two-slice alternating
       phase
   * - DR18
     - Eight queues per slice, 32 in all. Each case of DR1 to DR17 gives
       the same result at 8 queues, and no earlier finding changes. Only
       sizes move: the bank address uses 6 of the macro's 7 bits, the drain
       queue holds 16 entries, and the cell counts of both levels fall
       (DR11).
     - none
     - No fix needed. Tags ``t`` and ``t + 32`` share a queue, as
       *Hagfish-RQC Interface*, section Ingress, states, and ``INFO``
       reads 32.
     - workload, random (uniform tags over all 64 values)
   * - DR19
     - At power-up with both resets at their minimum lengths, the core
       leaves reset about 5 ns before the register domain's reset takes
       effect. The core samples the register front end's request through
       its synchronizer while that flop is still uninitialized, and can
       start a spurious access or command with address and data that are
       never reset.
     - medium
     - At power-up the register domain is reset first: ``core_rst_n``
       rises only after ``reg_rst_n`` has been low for 4 ``reg_clk``
       cycles (*Hagfish-RQC Interface*, section Resets). After power-up
       either reset may come alone. Qualifying the request with a
       synchronized copy of ``reg_rst_n`` in the core would remove the
       rule and is not done yet.
     - four-state check (fails with the core released first)
   * - DR20
     - The distributor's take and rank logic across both ports missed
       0.943 ns by 1.0 ns after global placement (run P2) and by 437 ps
       after detailed placement (run P4). A split of lanes by port (run
       X1) removed the cross-port paths but put two queues of one slice
       in one row, whose slots meet on a bank, so the second half of a
       burst was written at E0+8.
     - high
     - The rules stay. Lane ranks come from valid and slice bits alone,
       the take decision acts only on valid bits, row credits and the
       skid buffers' next state, which is computed for every take count
       and selected last. The port that goes second takes records only
       when every valid candidate of the first is taken. Top timing is
       still open.
     - burst, workload, single_tag; top placement, run P12 (-20.4 ps);
       sign-off run S9 of the routed top, where the worst path between
       registers is ``u_distributor/rec_valid[14]`` to ``flush_req``
       (-149.7 ps), so the finding's timing stays open
   * - DR21
     - Input ports are timed from a reference register at the mean clock
       arrival, and the report shows no reconvergence credit for the
       shared trunk, so the full 10% early and late gap applies to the
       whole tree. At a mean of about 785 ps an ingress input needs about
       106 ps of delay before repair, about 79 ps beyond its port buffer,
       some 3,200 cells at the west edge for 1,080 inputs. About 32 ps of
       it is the derate on the delay buffers that pad the west strip to
       the write-data buffer's gated subtree, which alone sets the 99th
       percentile target.
     - high
     - Open. The tree's floor is the split (about 205 ps) plus a slice
       branch and the slice's 347 ps of insertion, about 650 ps. Next
       changes: a branch of its own for the write-data buffer's gate
       from the split, and the ingress and AXI input registers clocked
       up to 40 ps early, inside the port-register window.
     - clock tree run C11 (unit arrivals before balancing), hold at the
       clock tree and global routing stages (C11, R24). On R24's wires no
       ingress input misses hold; the 1,235 misses are the slices' outputs
       into the arbiter's boundary registers (1,082) and the AXI write
       tables, at the fast corner, where the slices' trees are shorter
       against the top's than at the slow corner at which the slice pins
       are balanced
   * - DR22
     - The top's IR limit of 1.5% was already missed on the grid kept
       from run S9: 1.93% on VSS. The worst point is inside ``u_slice3``,
       and the M7 straps are themselves the supply pins, so the drop
       arises in the V6 landings and the slice's M6 stripes, not along the
       top's straps. With the slice's 0.57% the two levels use the whole
       2.5%.
     - high
     - Analysed, no grid change (trial T5). Sign-off joins each slice's
       whole current to the middle of each M6 supply stripe, and 11.0 of
       its 12.0 mV fall in the 2.39 um of stripe between there and the
       nearest M7 strap, which the slice's grid never carries. The item is
       a ``tool:`` row, and the project's own analysis, with the stripes
       cut at the slice's 4.32 um strap pitch, gives 1.05% at the
       write-data macros and 0.04% at the slices.
     - ``scripts/ir_block_pins.tcl`` in ``make signoff`` (``ir_rqc``);
       with the stripes whole it gives sign-off's 1.71% and fails
   * - DR23
     - The tree is balanced on placement estimates in 28 ps steps and then
       frozen, and nothing balances it again on routed wires. The same
       method measured 103.0 ps of skew after routing in run S9 against
       90 ps, and 47 port registers beyond the window.
     - medium
     - Open. A balancing pass on global routing parasitics before the tree
       is frozen, and a finer last delay step.
     - the project's clock report of the routed top at both corners
   * - DR24
     - The channel blockages turn soft at the resize stage, and the
       detailed placer ignores soft blockages, so later legalization can
       put logic into the channel rows. The placed top of run P17 holds 23
       logic cells there (flops of the slice status reports among them).
     - medium
     - Fixed: each legalization runs a second time with the repeaters in
       the channels locked and the channels hard, which moved 29 logic
       cells out in run P18.
     - the floorplan check of the top on the placed and routed databases
   * - DR25
     - The slice's hold budget of 20 ps on register-fed inputs assumes
       the top's launching register is clocked at the mean and the slice
       pin on its target. A distributor register 16 ps early and a slice
       pin up to 11 ps late leave about 7 ps at the fast corner, so hold
       delay for about 2,100 inputs moves into the top's west strip beside
       the record pins.
     - medium
     - Kept, since the top's sign-off and flat timing time these paths in
       full and the slice's hold buffers fell from 7,275 to 1,870. The
       cost at the top is measured by the flat timing at the fast corner.
     - flat timing hold at the fast corner on the record, grant, reset
       and command inputs
   * - DR26
     - The 4.5 um keep-out band counts every M3, M5 and M7 track. The top's
       M5 and M7 straps and the routing adjustments leave about 53 usable
       tracks a micron, so 285 turning wires need about 5.4 um.
     - low
     - Open. The band is widened to about 5.5 um, or the straps placed to
       clear it, if the routing violations still stand at the slice edges.
     - router violations within 6 um of each slice edge in the top's
       detailed routing

   * - DR27
     - At the top, a chain's lowest run is moved to the end of its order
       by joining its name into a list as plain text, so the escaped index
       of a clock-gate net (``u_queue_state/g_queue\[24\].u_count_gate``,
       177 of the top's 178 gates) loses its backslashes and the branch is
       not found. The top's global placement stopped there in a trial.
     - high
     - Fixed before any top build used it: the name is joined as a list
       element.
     - the top's global placement stage and its floorplan check (next
       top rebuild)
   * - DR28
     - The B0 ECO legalized once, with the channel blockages of the A0
       database still soft, so an upsized cell beside a channel could move
       into a repeater row.
     - medium
     - Fixed: the ECO legalizes as the flow does, a second time with the
       channels hard. At the top it also bounds wire length at 100 um, since
       the channels now hold repeater rows.
     - the floorplan check of the B0 top in ``make signoff``
   * - DR29
     - The top's own scan pins now follow their chains' ends, which move
       with every placement, and the east strip's pins stand among the
       register port's. A cluster floorplan made from one build's pin order
       is wrong for the next build.
     - medium
     - Kept, because the pins beside the chain ends are what remove the
       functional path across the die. The integration notes say so, and
       every build's hand-off gives its pin order.
     - ``pin_order.csv`` of each hand-off
   * - DR30
     - The specification gave no functional-mode budget for the scan ports,
       and named a placement run that the runs table did not hold.
     - low
     - Fixed: the port budget table has the row, and the run is recorded.
     - reading the table against the constraints
   * - DR31
     - The driver that the clock stage now puts at the middle of the
       write-data buffer's eight macro clock buffers reaches the farthest two
       at 91.5 ps at SS (R32's database, placement estimates). That passes
       A0's 120 ps, but B0's 90 ps applies to every pin and the B0 ECO
       freezes the tree, so B0 cannot mend it.
     - medium
     - Fixed: the group driver is a ``BUFx16f``, 83.5 ps at most at the
       clock stage (trial T3). Built in C15 and routed in R34, where every
       write-data macro clock pin stands under 90 ps at SS on the
       extracted wires.
     - trial T3 at the clock stage, R34's extracted wires; the top's B0
       sign-off has not run
   * - DR32
     - With the group driver the write-data macros are clocked 37 ps ahead
       of their writing flops at SS, not about 100 ps, and 34 ps after them
       at FF. Hold at the write pins is met by the flops' clock-to-output
       and wire alone, 9.8 ps at least with A0's uncertainty and 4.8 ps with
       B0's, and the read address of macro 7 keeps 18.0 ps.
     - low
     - Fixed: the group driver takes the input of the leaf buffer above
       it, and the macros lead their flops by 112.6 to 138.1 ps at SS and
       48.7 to 67.7 ps at FF at the clock stage (trial T3), within the write
       paths' setup slack of at least 244 ps. Built in C15 and routed in R34.
     - trial T3 at the clock stage; sign-off run S19 and flat timing on R34,
       whose worst setup and hold paths do not reach the write-data macros

Findings DR21 to DR26 come from a review of the changed plan (slice pins at
the south end of the west edge, the slice's hold budgets, channel rows for
repeaters, the keep-out bands beside the slice pins, the clock trunk and the
split IR limit) against the requirements alone. Findings DR27 to DR30 come
from a review of the next changes (scan pins that follow the top's chains,
repeater-only channels and the ECO's legalization). Findings DR31 and DR32
come from a review of the driver for a group of macro clock buffers, timed
on the database of run R32.

The review also counted about 5,800 flops in a slice, which needs about nine
scan chains of at most 700. Each level's chain count is taken from its
synthesized flop count.

Top floorplan, clock trunk and routing
======================================

Run R8: congestion of the C6 database
-------------------------------------

Run R7 had stopped without a congestion report, so run R8 routed the C6 database again with two extra
iterations and ``-allow_congestion``, only to write the map (4 threads, 3 minutes)::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        997792   293565     29.42%       6 /  1 / 18171
    M3       1464451   661472     45.17%       1 / 13 / 18492
    M5       1208790   481610     39.84%       1 /  8 / 7701
    Total    6699282  2209587     32.98%      21 / 28 / 66910

Summed over 20 um tiles, two kinds of overflow stand out. North-south overflow of up to 4,373 a tile lies in
the east strip and over the slices' east edge (x = 200 to 260 um, y = 140 to 240 um), carried by 7,426 nets:
the arbiter's multiplexers and boundary registers, and the ``axi_wdata`` ports, which were spread over the
whole east edge while their registers sat level with the macro column. Over the slices only M7 runs north
and south, and the strip between the slices and the macro column was 12.6 um wide. East-west overflow over
the slices comes from 83 two-pin nets whose wire buffers stand on both sides of the slice column; the router
has to take them through a channel, which the first iterations do not.

The fix is in the floorplan: the east strip goes from 34 to 60 um (``EAST_STRIP``, ``EAST_EDGE_GAP`` 12 to
14 um), each write-data macro's 64 ``axi_wdata`` pins and eight ``axi_wstrb`` pins stand level with it and
the AW and B pins below the column, and the scan pins move from below the slice column to below the west
strip (the channels hold no rows, so a scan net can only be buffered in a strip).

Run P13: the new floorplan, placed
----------------------------------

The die is 288.8 by 381.2 um. The placed top has 69,727 instances at 65.0% utilization, and setup after
placement is -37.6 ps (P12: -20.4 ps at 71.5%). Global routing of this placement (run R9, 4 threads,
``-allow_congestion`` and 30 extra iterations) converged after six iterations with no overflow on any layer.

Runs C7 and C8: the tree frozen, then built below a trunk
---------------------------------------------------------

Reading C6's database back showed why its hold was so poor: a register of ``u_b_tracking`` that the balancing
had left at 641.5 ps was clocked at 532.8 ps in the written database, and scan paths from such registers into
gated ones missed hold by 62 ps. The repairs after the balancing (slew repair inserting ``load_slew`` buffers
and resizing on clock nets) had rebuilt parts of the tree. The clock stage now marks every net and buffer of
the finished tree dont_touch (``clock_balance_freeze`` in ``flow/clock_balance.tcl``). Marking the clock gates
too stopped slew repair on their enable nets (RSZ-3006 on ``buffer_write``), so they stay free.

Run C7 built the stock tree on P13. The builder's tree over both strips was longer than C6's (registers at
656.4 to 840.3 ps before balancing, mean 820.4 ps after), because a tree rooted at the die's centre has to
cross the slice column, and with the 5% derates every port and slice-boundary path then loses about 82 ps.
Before repair setup was -165.8 ps and hold -135.2 ps. The run was stopped during setup repair.

Run C8 builds its own trunk first (``flow/clock_trunk.tcl``): four BUFx12 from the port up the west strip's
east edge to a split buffer at the middle channel (58.1, 195.7 um), one root for the west strip's 3,566 sinks,
and one wire through the middle channel to a root for the east strip's 1,054 sinks. The tree builder then
works only on the two strip roots and the clock gates' nets (``-clk_nets``), the balancing follows, and the
slices' branches start at the split. The trunk, about 165 ps, is common to every register and slice pin, so
its derates cancel.

==============================  ===================  ===================
Figure, slow corner             C7 (stock tree)      C8 (trunk)
==============================  ===================  ===================
Registers before balancing      656.4 to 840.3 ps    456.8 to 732.8 ps
Register mean after balancing   820.4 ps             724.5 ps
Slice pins against target       -11.5 to +11.2 ps    -10.4 to +8.8 ps
Setup / hold before repair      -165.8 / -135.2 ps   -154.8 / -103.7 ps
Setup / hold after the stage    stopped              -63.3 / -85.2 ps
Hold buffers                                         10,632
Utilization                                          66.7%
==============================  ===================  ===================

C8 ran on 6 threads, beside C7. After C8's hold repair only input ports missed hold: 955 endpoints at the
slow corner, all from ``ingress*`` inputs and two from ``axi_bresp``, because each input counts from a
register at the mean arrival and the 5% derates put a register near the mean about 72 ps later.
``repair_timing`` stopped there (RSZ-0064). The tree is still long: the balancing target is the 99th
percentile of the arrivals, set by the gated registers below the west strip's six-level tree.

Runs R10 to R13: global routing of C8
-------------------------------------

Run R10 (8 threads) routed C8 in nine minutes and ended with 44 tracks of overflow after 50 extra iterations,
all of it in the gcells along the west edge at y = 185 to 204 um, where the ingress pins stand on every track
(``[WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%``), so the stage stopped (GRT-0116).

Run R11 put delay cells (HB4xp67, one for each 38 ps short) behind the buffers of the 1,003 input ports that
missed hold, before global routing, and held back less capacity (20% on M2, 15% on M3, 5% above). The 1,539
cells went in front of every load of the port's buffer. With placement estimates, setup fell from -63.3 to
-164.4 ps, because some of those loads lead on into logic: ``axi_wready`` reaches the enable of the W skid
buffer's clock gate, which is clocked about 270 ps ahead of the registers, and the delay cell made that path
-128.5 ps even when the cells went only in front of the first pin of each failing path. The cells also sit
where the ingress registers are densest, and global routing ended with 987 tracks of overflow there, all
within 20 um of the west edge at y = 160 to 220 um, and setup of -478.1 ps on routed wires. The run was
stopped, and the delay cells are not in the flow. The input ports' hold stays for the routed database's ECO.

Run R12 routed C8 with the lower adjustments alone and converged after 11 extra iterations with no overflow
on any layer (M2 21.7%, M3 35.3%, M5 27.9% used). On routed wires setup was -192.6 ps and hold -65.2 ps. The
repair that follows on routed wires (``repair_design`` inside ``global_route -start_incremental``) then ran
single-threaded for 40 minutes without finishing its first pass, and the run was stopped. The top now skips
that repair (``GLOBAL_ROUTE_REPAIR = 0``) and goes to detailed routing as the clock stage left it (run R13).

Run R13: detailed routing of C8
-------------------------------

Run R13 (14 threads) repeated R12's global routing, without overflow, and went on to detailed routing::

    setup_wns_slow_ps -192.6      setup_tns_slow_ps -7464.6
    hold_wns_slow_ps -65.2        hold_wns_fast_ps -56.0
    clock_latency_slow_ps 414.1 848.1
    slew_violations 475           slew_worst_over_limit 5.361

On global-route wires the worst slew is on ``scan_out[69]`` (643 ps) and ``scan_out[0]`` (624 ps), then on
the far buffers of two-pin nets that cross the slice column (``wire50882/A``, 583 ps): those nets were buffered
at both sides of the column when it was taken straight, and the router takes them through a channel. The
clock stage's slew repair saw them as straight wires.

The first iteration of detailed routing took 23 minutes and left 68,526 violations, spread over M2 to M5
(16,491 end-of-line keep-out on M2, 6,024 metal spacing on M3, 5,201 shorts on M2). The second took 34 minutes
and left 26,881, the third 30 minutes and 26,196, and the fourth 29 minutes and 7,059
(``runs/excerpts/R13_top_detail_route_violations.txt``), so the router was converging, slowly. The router
writes its violation report only at the end, so where the violations stand was not read. The run was in its
fifth iteration when the session that started it ended, which stops it, so the top has no routed database yet.

The slice's global routing holds back 30% of M2, and the top's 20%, which was lowered for R10's overflow at the
ingress pins. A denser M2 is a likely cause of the slow first iterations.

That overflow has a cause in the floorplan. The 1,088 ingress pins may stand anywhere in the middle 200 um of
the west edge, but ``place_pins`` with a minimum distance of one track put them all between y = 175.4 and
206.6 um, next to their registers, on M4 and M6 at the same heights (P13's database). At four tracks, as in
the slice, they would spread over at least 100 um, and the capacity held back could return to the slice's.

Run R14: R13's detailed routing again
-------------------------------------

Run R14 (14 threads, commit 7dadec2) went on from R13's global routing and repeated R13's router exactly for
the first four iterations (68,526, 26,881, 26,196 and 7,059 violations), then:

=========  ==========  =======  ================
Iteration  Violations  Minutes  Threads in use
=========  ==========  =======  ================
0          68,526      24.5     11.0
1          26,881      42.6     10.4
2          26,196      31.7     10.4
3          7,059       27.8     8.2
4          4,091       19.4     5.3
5          3,404       14.0     2.9
6          3,183       19.5     1.7
7          3,031       14.9     1.7
=========  ==========  =======  ================

(threads in use is the router's CPU time over its elapsed time). Iteration 1 ran beside run P14 on 2 threads.
From the sixth iteration on, a few workers held the run while the rest waited, and the count fell by about
150 an iteration, so at that rate the run could not end within the session, and it was stopped. The
violations after iteration 7 lie on every layer from M2 to M7::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0    132      0     95      0     31      0     16      0
    EOL                 36      0     61      0     67      0     41      0     10      0     10
    Metal Spacing       42      0    125      0    106      0     59      0     49      0     10
    Short               97     18    238      6    256     10    149      4     85      3     11
    eolKeepOut         150      0    209      0    455      0    312      0    107      0     30

The router writes the places of its violations only at its end, so where these stand was not read. Most of
them are on M4 to M6, where the pins are (ingress on M4 and M6, scan and clock on M5 and M7), rather than on
the dense M2 that was suspected. The top's detailed routing is now two stages (``flow/detail_route_start.tcl``,
``ROUTE_START_END_ITERATION``), whose first writes a database and a violation report after three iterations, so
that a stopped run goes on from there and the places are known.

Runs P14 and R15: the ingress pins four tracks apart
----------------------------------------------------

Run P14 placed the top with ``place_pins -min_distance 4 -min_distance_in_tracks`` in place of one track,
and with the slice's capacity held back on M2 (30%) and M3 (20%) again, on 2 threads beside run R14. The
1,088 ingress pins now stand between y = 120.3 and 252.2 um, 89 to 92 in each 10 um of the middle, against
y = 175.4 to 206.6 um in P13. The placed top has 68,914 instances at 65.0% utilization, and setup after
placement is -33.8 ps (P13: 69,727 and -37.6 ps).

Run R15 took P14 through the clock stage and global routing (2 threads):

==============================  ===================  ===================
Figure, slow corner             C8 and R13           P14 and R15
==============================  ===================  ===================
Setup / hold after the tree     -63.3 / -85.2 ps     -83.8 / -23.6 ps
Hold after the tree, fast       -75.3 ps             -37.6 ps
Register latency after tree     368.4 to 765.6 ps    367.3 to 778.0 ps
Global routing overflow         0 (11 iterations)    0 (6 iterations)
Setup on routed wires           -192.6 ps            -184.8 ps
Hold on routed wires            -65.2 ps             -42.2 ps
Hold on routed wires, fast      -56.0 ps             -61.7 ps
Slew violations, routed wires   475                  373
M2 / M3 usage                   21.7% / 35.3%        22.0% / 36.0%
==============================  ===================  ===================

The spread pins let global routing converge with the slice's M2 and M3 adjustments, in fewer iterations. The
tree and the hold misses at the inputs are about as before, since their cause is the tree's length. A
repair of R15's slew on global-route wires (``repair_design`` without incremental routing, 1 thread) had
not finished after 85 minutes and was stopped, so the top's slew stays for an ECO on extracted wires.

Run R16: the first three iterations of R15's detailed routing
-------------------------------------------------------------

Run R16 (14 threads, commit 7eed6b8) ran ``detail_route_start`` on R15's database: iterations 0 to 2, then the
database and its violation report, in 1 hour 27 minutes.

=========  ==========  ==========  =======  ================
Iteration  Violations  R14         Minutes  Threads in use
=========  ==========  ==========  =======  ================
0          57,300      68,526      27.9     10.1
1          19,598      26,881      34.2     11.3
2          17,740      26,196      25.0     10.4
=========  ==========  ==========  =======  ================

The new floorplan leaves about a third fewer violations at each iteration. Counted over 20 um tiles
(``scripts/route_violation_tiles.py``, ``runs/excerpts/R16_top_detail_route_violations.txt``), every one of the
17,740 lies in a strip: none inside the slices' outline (x = 61.1 to 227.6 um) and 10 on its west edge. The
most are in the west strip's eastern 20 um (up to 1,482 a tile at y = 140 to 160 um), next to the slices'
record pins, then over the rest of the west strip between y = 100 and 280 um, where the ingress registers
are, and in the east strip between the slice column and the write-data macros (x = 220 to 260 um); 1,119 lie
within 3 um of the slices' west edge and 967 within 3 um of their east edge. By kind, 8,015 are end-of-line
keep-outs and 1,801 end-of-line spacings, 3,715 metal spacings (2,664 on M3) and 2,931 shorts, on M2 to M5
above all. So the router is short of room where the strips' cells meet the slices' pin edges, which only
the 1.08 um halo round each slice keeps free, rather than on any one layer.

Run R17: the second stage, from R16's wires
-------------------------------------------

Run R17 (14 threads, commit 31136fc) started ``detail_route`` from R16's database, to see whether the second
stage goes on from the first stage's wires. It does: the router redid its pin access and track assignment
(the same 439,706 vertical and 330,592 horizontal wires as R16), and its iteration 0 ended after 19.2
minutes with 18,360 violations, against R16's 17,740 after its last iteration and 57,300 after R16's own
iteration 0. The table per layer equals R16's last but for metal spacing on M1 (457 against 81) and M2 (988
against 335), which the new pin access adds. So a restart costs one iteration and about 600 violations
on M1 and M2. The run was stopped in its next iteration at the end of the session, so it wrote no database, and
the next run starts again from R16's.

Run R18: the second stage makes no progress
-------------------------------------------

Run R18 (14 threads, commit a8dedf8 with ``ROUTE_END_ITERATION`` = 6, on R16's database) repeated R17's
start and went on. Its iteration 0 ended again at 18,360 violations
after 19.5 minutes, with the same table per layer. Its iteration 1 then took 20.2 minutes and ended at
18,360, with every one of its ten progress lines at 18,360 and the same wire length (1,190,252 um) and via
count (1,137,779) as iteration 0, and iteration 2 was still at 18,360 at 90% after 14.5 minutes, when the run
was stopped. In R16 the same iterations, counted from global routing, had taken the count from 57,300 to
17,740. So a router started on a routed database reroutes nothing that it reads, and R17's conclusion that
the second stage goes on from the first stage's wires was wrong: it only recounts them.

The top's detailed routing is therefore one run from global routing again (``ROUTE_START_END_ITERATION`` is
unset at the top, so ``detail_route`` reads ``global_route.odb``), and it stops after its iterations 0 to 4,
so that the routed top reaches its GDS and sign-off within a session; the violations that it leaves stand as
a miss of sign-off's DRC. ``flow/detail_route_start.tcl`` stays in the flow but no level uses it.

Trial S8: sign-off and the project's checks on R16's wires
----------------------------------------------------------

So that the top's sign-off and the project's own checks had run once on a real top before its routing ends,
R16's first-stage database got the finish stage's fillers and extraction (a script outside the flow, 1
thread), a GDS streamed as ``make`` streams it, and the sign-off command ran on that (S8: commit a8dedf8's
configuration with its files pointed there, 3 cores beside run R19, 93 minutes). It left out drc, lvs and the
function checks, which CI runs on the RTL. These figures come from wires with 17,140 open router violations,
and so only show what the routed top is likely to meet (``runs/excerpts/S8_top_signoff_trial.txt`` and
``S8_top_signoff_trial_paths.txt``):

* passed: size, equiv, rtl, gatesim (the bench on the synthesized and the final netlist), placement, macros,
  grid, parasitics, corners, power (337.7 mW, 319.9 mW of it in the slices and macros), levels; antenna is
  not applicable on the kit.
* structure: 30 constant outputs and 4 unread inputs, which the interface fixes (``axi_awaddr[5:0]``, the
  constant AW fields, ``axi_bid``). They are now listed under ``[[allow]]`` with the interface's reasons.
* crossings: the register domain's entries named ``u_reg_front.request`` and the like, but the flat netlist
  names those registers by the nets they drive (``request``, ``done``, ``held_addr``, ``core_rdata``), so
  none matched and 77 crossings stood unlisted; and the shift-mode reset entry matched nothing, since
  sign-off does not search the shift mode. The entries now use the netlist's names, and the shift entry is gone.
* electrical: 1,674 pins over the slew limit at SS (up to 909 ps on ``wire49449/A``), and ``core_rst_n`` and
  ``reg_rst_n`` meet their synchronizers' first flops without a buffer. The flow's port buffer rule
  (``flow/port_buffers.tcl``) lets a flop meet a port, which sign-off does not accept; the rule is shared with
  the signed-off slice and changes with the top's next placement.
* slack: setup -314.7 ps at SS, on ``u_slice0/scan_out[8]`` to ``scan_out[35]``, and every setup miss that
  the report shows is a scan path between the top's scan ports and a slice's scan pins, whose nets run
  along the rowless channels from the middle of each slice's south edge (wire slews up to 803 ps). Flat
  timing (below) puts the worst setup path away from scan at -113.2 ps
  (``u_distributor/rec_valid[11]`` to ``flush_req``), with 326 such endpoints failing. Hold misses by -59.4 ps at
  SS (an ingress input) and -51.6 ps at FF (a scan input inside the arbiter).
* clocks: 392 of the 1,775 port registers lie beyond sign-off's window (64.4 ps from the mean against
  47.2), and 14 clock pins are over 60 ps of slew at TT (78.4 ps).
* ir: 1.72% on VDD and 1.93% on VSS against the top's 1.0%, worst inside ``u_slice3``, with the supplies on
  the top's 33 M7 pin shapes a net.
* routing: the router's open violations, per rule and layer.

The project's checks on the same database, by hand with the commands that ``make signoff`` gives:

* clock report, slow corner: insertion 722.2 to 850.3 ps, skew 128.1 ps against the project's 90 ps (FAIL),
  port registers within 108.7 ps, SLVT 1.1% of the top's cells and 0.6% flat (PASS).
* flat timing, slow corner, with sign-off's extracted slice: every cell has Liberty and every loaded net
  parasitics; setup -314.1 ps and hold -36.2 ps in the functional mode, hold -48.2 ps in shift (FAIL).
* scan shift simulation through all 83 chains (27 of the top and 14 in each slice copy): it failed on
  chain 0, which shifts on ``reg_clk``, because ``make signoff`` clocked ``core_clk`` alone; with both clocks
  (now in the Makefile) all 83 chains pass.

Two of the project's scripts were wrong on the top and are mended: ``make signoff`` now passes both clocks
to the scan shift simulation, and ``scripts/timing_excerpt.py`` took the first path of each report, which at
the top is the crossings' path delay group (721.3 ps of slack), and now takes the path with the least slack.

Run R19: detailed routing from global routing, stopped by memory
----------------------------------------------------------------

Run R19 (14 threads, commit fced51d's flow: one run from R15's global routing, iterations 0 to 4) repeated
R16 exactly for its first two iterations (57,300 violations after 18.4 minutes and 19,598 after another
26.7), and was at the end of its iteration 2 (19,109 before the last recheck) when the kernel's
out-of-memory killer stopped it: the router held 27.7 GB, and trial S8 (above) and a flat timing session
were running beside it on the 47 GB machine. It wrote no database. A top route needs the machine to itself
apart from small jobs; the router's peak was 29.3 GB in its iteration 1.

Runs P15 and P16: the top placed again, with buffered reset pins and at a lower density
---------------------------------------------------------------------------------------

The picture of R16's database (``runs/images/rqc_route_start_R16.png``, drawn by ``flow/layout_image.py``, cells
only) shows why the strips route badly: the placer packed each strip's cells from edge to edge between y = 85
and 310 um, round the ingress pins and the slices' pin edges, and left the strips' north and south quarters
nearly empty. The strips' cells fill only 27% of the free area at global placement (GPL-1004), but the
placement density of 0.60 lets them cluster, and the router's violations lie in the cluster.

Run P15 (14 threads, the flow of commit 7c2abde) placed the top with ``PORT_BUFFER_INPUTS = 1`` and went on to global
routing: 70,319 instances and setup -29.6 ps after placement; setup -96.4 ps and hold -37.7 ps (slow) and
-53.1 ps (fast) after the tree; on global-route wires no overflow (24.0% used), setup -204.1 ps (TNS -8.23 ns),
hold -30.1 ps slow and -41.7 ps fast, 401 pins over the slew limit, 11,277 hold buffers in 86,328 instances.
Its database is the flow's current one; it has not been routed in detail.

Run P16 (8 threads, in a build folder of its own) repeated P15 with a placement density of 0.40, to spread
the clusters: 75,896 instances and setup -88.6 ps after placement, -93.6 ps after the tree, and on global-route
wires setup -289.6 ps (TNS -41.9 ns), hold -26.5 ps and -41.4 ps, 388 slew violations and 28.2% of the
routing resources used. Setup is 85 ps worse at global routing and the wire longer, so the lower density is
not taken into the flow; whether it routes in detail with fewer violations was not run.

First full sign-off pass: the top routed and make signoff at every level
=========================================================================

Run R20: the top's detailed routing
-----------------------------------

Run R20 routed placement run P15's global routing in detail with the committed flow (commit 12725bc, whose
flow is that of 7c2abde: one router run, iterations 0 to 4) on 14 threads, with nothing else running on the
machine. It took 1 h 44 min, and the router's peak was 30.9 GB. The violations after each iteration were
54,780, 16,825, 15,916, 1,984 and 906: unlike R16 and R19 on the older placement, the third and fourth
iterations cleared most of what the first two left. The wire is 1,189,940 um long (M2 137,064, M3 383,607,
M4 208,881, M5 258,189, M6 81,593 and M7 120,607 um) with 1,122,965 vias, and there are no antenna
violations.

The 906 open violations stand in about ten 20 um tiles (``runs/excerpts/R20_top_detail_route_violations.txt``,
counted by ``scripts/route_violation_tiles.py``): at x = 40 to 60 um beside the slices' west pin edge, around
y = 140 and 240 um, and at x = 220 to 250 um beside their east edge and the arbiter, around y = 40, 140, 160,
240 and 320 um. End-of-line keep-outs and shorts on M3 to M5 make up most of them. The picture of the routed
database (``runs/images/rqc_routed_R20.png``, drawn by ``flow/layout_image.py``, cells without fillers, the
red marks clock gates) shows where they stand: at the slices' west and east edges, where the strips' cells
reach the 1.08 um halo and the slices' pins, and not in the strips' open north and south quarters.

The flow's finish stage then placed fillers, extracted the wires and streamed the GDS; its own timing on the
extracted wires gave setup -214.6 ps (TNS -15.8 ns) and hold -75.3 ps at the slow corner, hold -53.4 ps at the
fast corner, and 1,591 pins over the slew limit (``build/rqc/finish_summary.txt``).

Run S9: make signoff
--------------------

``make signoff`` (commit e8db3f4, 14 threads for the flow and ``SIGNOFF_JOBS = 12``) ran from the routed slice
of run R6 and the routed top of run R20, and took 1 h 41 min after the routing. Every step's verdict is in
``build/signoff/summary.txt``:

========================  =======  =======================================================================
step                      verdict  figures
========================  =======  =======================================================================
sign-off of the slice     PASS     SIGNOFF PASS, 27 checks passed, 7.3 minutes; as run S6: setup +22.4 ps,
                                   hold +5.6 ps, IR 0.57%, 65.1 mW
sign-off of the top       FAIL     22 checks pass; routing, lvs, drc, slack, electrical, clocks and ir
                                   fail (below); 85 minutes
floorplan check, slice    PASS     routed utilization 64.1%
floorplan check, top      FAIL     11 chains "mix clocks": the script's trace stopped after 20 cells,
                                   and the top's tree reaches its flops through up to 23 (see below)
clock report, slice       PASS     insertion 306.9 to 363.8 ps, skew 56.9 ps (slow)
clock report, top, slow   FAIL     insertion 702.7 to 805.8 ps, skew 103.0 ps against 90 ps, port
                                   registers within 94.1 ps, SLVT 1.2% of the top and 0.7% flat
clock report, top, fast   PASS     insertion 442.6 to 495.1 ps, skew 52.5 ps
scan shift, slice         PASS     14 chains, 1,240 shift cycles
scan shift, top           PASS     83 chains (the top's 27 and 14 in each slice copy), 1,326 cycles
four-state check          PASS     600 core cycles, no unknown control output
flat timing, slow corner  FAIL     setup -199.9 ps, hold -39.1 ps (functional); hold -66.0 ps (shift)
flat timing, fast corner  FAIL     setup +144.8 ps, hold -32.8 ps (functional); hold -41.8 ps (shift)
========================  =======  =======================================================================

The top's sign-off (``runs/excerpts/S9_top_signoff.txt``, worst paths in
``runs/excerpts/S9_top_signoff_paths.txt``):

* passed: lock, size, bench, design, structure, crossings, coverage (99.5% of lines, 98.8% of branches),
  equiv, grid, gatesim, placement, rtl, mutants (96.7% of all, 95.0% of control mutants caught), parasitics,
  corners, power (337.5 mW, 319.9 mW of it in the slices and macros), exceptions, constrained, sdc, macros,
  levels and goals. The port buffer item of electrical now passes: the flow buffers every input port
  (``PORT_BUFFER_INPUTS``), which trial S8 asked for.
* routing: 33 rule and layer items fail on run R20's open violations (876 markers in the check's list); no
  net is open.
* lvs: 79 shorts, each at an open router violation (for example ``VSS`` to a clock leaf net); opens, ports,
  wells and devices pass. The kit has no LVS deck, so the check traces the GDS's metal to the cells' pins.
* drc: on 227 of the die's 1,131 windows, 32 markers in 9 rules (spacing on M4 to M7 and V4 to V6, one M6
  bend), each at an open router violation.
* slack: setup -186.0 ps at SS on ``u_slice1`` to ``scan_out[41]`` (11 of 738 outputs), a scan-port path
  along a rowless channel from the middle of the slice's south edge, and -149.7 ps between registers
  (``u_distributor/rec_valid[14]`` to ``flush_req``; 277 endpoints in all, 15.16 ns); TT and FF meet setup.
  Hold misses on the ingress inputs by -54.1 ps at SS, -48.7 ps at TT and -44.1 ps at FF, in both modes.
* electrical: 1,591 pins over the slew limit at SS, 706 at TT and 587 at FF (worst ``wire49035/A``, 1.074 ns),
  on the wire buffers at both sides of the slice column.
* clocks: at SS 47 of the 1,772 core_clk port registers lie beyond the window (51.8 ps from the mean against
  47.2 ps; TT and FF pass), and 11 register clock pins are over 60 ps of slew at TT (77.4 ps).
* ir: 1.72% on VDD and 1.93% on VSS against the top's 1.0%, at ``u_slice3``, as in trial S8.

Against trial S8 on R16's wires (17,140 router violations), the routed top misses setup by 186.0 ps instead of
314.7 ps, hold by 54.1 ps instead of 59.4 ps, and the clock window with 47 registers instead of 392; slew and
IR drop are as before. The scan-port paths are still the worst setup paths, and away from scan flat timing
gives -156.0 ps (``command_queue[4]`` into ``u_slice0``'s fill state) against S8's -113.2 ps.

The top's floorplan check failed only in its scan section: ``scripts/check_floorplan.py`` traced each flop's
clock back through at most 20 cells, and on the routed top 13,266 of the 16,535 scan flops sit 21 to 23 cells
below ``core_clk`` (trunk, clock gates, branches and balance buffers), so the trace gave no clock for them
and 11 chains came out as mixing clocks. The trace now goes 64 cells deep, and the check run again by hand
on the same database passes (56 chains through the slices, the top's 27 chains each on one clock). A
23-cell clock path is itself a measure of the tree's length, which the clock rows of ``signoff/pending``
carry.

Each miss stands in ``signoff/pending``: the top's sign-off checks under ``rqc:CHECK`` and the project's
clock report, flat timing and ``make signoff`` under keys of their own. Run S10 ran the top's sign-off once
more on the same database with that list (commit 30f1f6d, 14 jobs, 87 minutes,
``runs/excerpts/S10_top_signoff_open.txt``): the same figures, and SIGNOFF OPEN with 23 checks passing and
routing, ir, drc, lvs, slack, clocks and electrical open, so every failing check has its row and no row stands
over a passing one.

What the next runs need, from these reports:

* routing: the violations lie where the strips' cells cluster beside the slices' pin edges; a wider keep-out
  or a partial placement blockage there, or more router iterations on this placement, are the candidates.
* setup: the slices' scan pins at the middle of their south edges (scan-port paths) and the command and
  distributor paths into the slices; hold on the ingress inputs, from the tree's length.
* slew: the nets across the slice column, which the channels cannot buffer; the top's repair on routed wires.
* IR drop: read at the slices' centres. Each slice's supply pins are 19 M6 stripes, 0.288 um wide, across
  its 164.4 um width, and 19 of the top's M7 straps of each net cross them (361 V6 via arrays a net over
  ``u_slice3``, counted in R20's database), so a slice's 65 mW reach the straps through thin M6; wider or
  more slice pin stripes and a denser M7 pitch over the slices are the candidates, and neither has been
  solved for.

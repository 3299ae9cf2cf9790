Top B0 on a routed top
======================

The B0 ECO (``eco/eco.tcl``) has run on the slice only. Trial T4 ran its first round on the top to see the
size of the work: R32's routed database with S17's parasitics, the B0 slice's views (run E14), 3 threads beside
R34's detailed routing, and a copy of the round that stops after its incremental global route, before detailed
routing. R32 is not the top that B0 will start from, so its figures measure the ECO, not B0.

At the round's start, on extracted wires and with B0's 10 ps hold uncertainty and 90 ps transition limit::

    round 1: hold -20.0 ps, setup -60.5 ps, 2499 slew and 0 capacitance violations
    round 1: 738 buffers sized up to BUFx8 for slew on the extracted wires

================================  ===============================================
Step of round 1                   Result
================================  ===============================================
Buffers sized up to BUFx8         738 (drivers of pins over 90 ps)
Slew repair                       858 violations, 793 buffers in 821 nets, 80 resized
Hold repair                       337 endpoints (worst -64.8 ps), 478 hold buffers
Setup repair                      182 endpoints (-60.3 ps), 112 cells swapped to a faster threshold
                                  voltage, 10 sized up, 8 buffers; worst +10.1 ps after
Second slew repair                32 violations, all mended
Legalization                      2,216 cells placed, at most 15.0 um, unchanged cells locked
Nets to route again               4,147
================================  ===============================================

Setup, A0's -60.5 ps on the routed wires of R32, is met mostly by threshold-voltage swaps, so the top's A0
miss is one that a repair on its routed wires would mend. The round changes about 2,200 of the top's 82,080
instances, and if every resized cell moved the count would stay under 2% (1,641).

The incremental global route did not end. After the legalization it ran for more than 2 hours on one thread,
inside FastRoute's maze routing (``GlobalRouter::endIncremental``, ``updateDirtyRoutes``, read with gdb), where
the flow's first global route of the same top needs 19 extra iterations to clear its overflow. A database read
from disk carries no global routes, so the incremental route starts without the other nets' usage and, for
the top, routes far more than the 4,147 nets that the round changed. On the slice the same step takes minutes.
The slice's ECO also took 30 minutes for its detailed routing of 113 changed nets, as long as the slice's
first detailed routing, so a round on the top is expected to take about as long as the top's own detailed
routing (2 to 3 hours, about 30 GB).

Before the top's B0 can run, its round needs a global route that starts from the other nets' routes (the
guides written with the A0 database, or a full global route once in the round's session) and a bound on the
router's iterations that keeps a round within a session.

Global route of a round's changed nets (trial T8)
-------------------------------------------------

Trial T8 read R34's routed database (commit 6118f06, 2 threads) and timed the global router on it with the
flow's layer adjustments:

==============================================================  ==============================================
Case                                                            Result
==============================================================  ==============================================
Plain global route, every net with its wire                     0 nets routed, 12 s
Incremental start and end with no change                        0 s
Wires taken off every 20th signal net (4,149), plain route      4,149 nets routed, 79,310 um, 18 extra
                                                                iterations to clear overflow, 2 min 26 s
The same 4,149, incremental start and end                       nothing routed: those nets keep their old
                                                                guides, since their pins did not change
==============================================================  ==============================================

A plain global route leaves every net that has a wire as it is and routes the others alone. Every net of R34
has its guides in the database (85,997 of its 86,027 nets, as many as have wires), so the detailed router
has a guide for each net, old or new. The top's round (``eco/eco.tcl``) therefore routes its
changed nets by a plain global route after taking their wires off, and the slice's keeps the incremental route
that its run E14 used.

The slices' east edge (trial T9)
--------------------------------

Trial T9 read the shapes at R34's router violations and at S19's markers beside the slices' east edge
(x = 227.616 um). The VSS shape in the M6 markers is the top's own M6 VSS stripe, not the slice's: the slice's
M6 stripes and its supply pins end 1.08 um inside its outline, at 226.536 um. The top's VSS M7 straps at 227.448
to 227.992 um straddle the slices' east edge, and pdngen started the east strip's 76 M6 VSS stripes beside the
slices at the vias under those straps, at 227.720 um, 0.104 um outside the slices. The VDD stripes start at
228.088 um.

Of the slices' 525 east-edge pins, 235 are on M6 and 290 on M4. An M6 pin within 0.1 um in y of a VSS stripe
cannot be left on M6: the router drops it to M5 and M4 at the slice's edge, where its M4 pad comes within the
wide-metal spacing (0.072 um) of the slice's obstruction, which covers the slice on M1 to M6 up to its edge, or
shorts with the neighbouring M4 pin. 283 of R34's 388 router violations lie within 2 um of the edge (142 on M6,
71 on M4, 70 on M5), all on the nets of 101 such M6 pins; the other party is the VSS stripe in 141, the slice
obstruction in 140 and a neighbouring net in 2. None of the 290 M4 pins and none of the M6 pins facing a VDD
stripe has a violation. A blocked pin needs its first via on the M5 track at 227.724 um, whose M4 pad reaches
227.747 um, so the stripe must start at 227.819 um or beyond: 0.25 um of clearance from the slice edge serves.
Stopping the slice's own stripes shorter would change nothing, since they play no part.

Core grid kept clear of the slices (trial T10)
----------------------------------------------

Trial T10 ran the top's grid again on R34's floorplan with a halo of 0.25 um on the slices' east and west sides
in the slices' macro grid (``define_pdn_grid -halo``): the east strip's VSS M6 stripes then start at 227.938 um
(48) and 227.970 um (28), at least 0.32 um outside the slices, the VDD stripes at 228.088 um as before, each net
keeps its 33 M7 straps, and every shape of both nets is connected. Where a stripe overlaps the strap by only
0.022 um pdngen places no via (PDN-0110, 28 warnings). ``flow/rqc/pdn.tcl`` now sets this halo
(``SLICE_GRID_HALO``), for the top's next build.

The top's B0 (run E15)
----------------------

Run E15 is ``make -f eco/level.mk LEVEL=rqc SLICE_DIR=build/rqc_slice_b0 A0_PARASITICS=build/signoff/rqc/parasitics
b0 views`` (commit 55677c5, 12 threads): one round on R34's routed database (the A0 top after its finish repair)
with S19's parasitics and the B0 slice's views of run E14. It took three attempts, each started again from R34:

- the first global-routed its changed nets with no overflow allowed and stopped on 55 overflows in the west
  strip at y = 224 to 229 um, after all 50 extra iterations (GRT-0116); the round now allows them and stops
  after 10 iterations;
- the second stopped 12 minutes into the router's first iteration on a pin of a net that it had not changed
  (DRT-1231, no access point for ``u_ingress1/entry[251]/SE``), though pin access had found an access point for
  every pin (``#stdCellPinNoAp = 0``); the round now takes every wire off and routes the whole top again on its
  guides;
- the third ran to the end.

At the round's start, on S19's extracted wires with B0's 10 ps hold uncertainty and 90 ps transition limit::

    round 1: hold -14.5 ps, setup -1.4 ps, 2416 slew and 0 capacitance violations
    round 1: 692 buffers sized up to BUFx8 for slew on the extracted wires

================================  ===============================================
Step of the round                 Result
================================  ===============================================
Buffers sized up to BUFx8         692 (drivers of pins over 90 ps)
Slew repair                       864 violations, 786 buffers in 822 nets, 109 resized
Hold repair                       248 endpoints (worst -61.0 ps after the slew repair), 348 hold buffers,
                                  +3.0 ps on estimates
Setup repair                      28 endpoints (-4.1 ps), 15 cells swapped to a faster threshold voltage, 3
                                  sized up, 1 buffer; +10.0 ps on estimates
Second slew repair                21 violations, all mended
Legalization                      1,954 cells placed, at most 16.3 um, unchanged cells locked
Supply clearance                  76 M6 VSS stripe ends cut back to 0.25 um from the slices and their 76
                                  vias removed; 280 nets of the slice pins beside them routed again
Global route                      3,907 nets, 214 overflows left after 10 iterations, 1 min 49 s
Detailed routing                  every wire taken off (83,225 other nets), iterations 0 to 7 on the guides
================================  ===============================================

The router, from every wire off, on 12 threads beside trials T11 and T12 (3 h 20 min, up to 35.4 GB):

=========  ==========  ===========
Iteration  E15         R34 (A0)
=========  ==========  ===========
0          66,802      62,010
1          20,210      20,545
2          17,600      18,846
3          2,178       2,464
4          775         835
5          627         537
6          524         441
7          443         388
=========  ==========  ===========

The slices' east edge is clean: 4 violations in the column x = 220 to 240 um against R34's 330, so the stripes
cut back from the slices' edges (trial T9's cause) remove what they were meant to. 433 of the 443 stand in the
west strip at x = 0 to 40 um, y = 220 to 240 um, 425 of them in the one 20 um tile at x = 20 to 40 um, most at
x = 21 to 28 um, y = 221 to 230 um, around the second-level buffers of u_ingress0's gated clocks that trial T11
found there (R34: 51 in the same patch). The nets named most often are those clocks' root nets with their
non-default rule (``clknet_0_u_ingress0/g_bank[*].g_row[*].u_gate.gated_clk``), a distributor net and an
ingress net. The round's global route had left its 214 overflows in the same band, and its hold buffers for the
ingress inputs stand there too. The rest: 6 in the east strip at x = 240 to 260 um, y = 160 to 180 um, and 4
beside the slices.

Excerpt: ``runs/excerpts/E15_top_b0_route_violations.txt``.

The round ended with its database and parasitics written, and then stopped on a fragment of a comment
(``invalid command name "E8)."``). The comments of ``eco/eco.tcl`` had been edited during the run, and the
error names a piece of one of its comment lines, which suggests that OpenROAD reads its script as it runs and
met its last lines at shifted offsets. The make recipe's remaining steps, the
finish (``eco/finish.tcl``) and the threshold-voltage repair, were run by hand from that database, as the
recipe runs them.

After the finish (fillers, extraction) the routed B0 top stood at setup -82.6 ps at SS and hold -9.4 ps at FF
with scan_en free, as the flow times both modes, and 1,312 pins over 90 ps. The threshold-voltage repair then
swapped 460 cells to a faster and 110 to a slower threshold voltage (setup +1.1 ps; hold stayed at -9.4 ps at FF
through four hold passes). The B0 checks of ``eco/level.mk`` on the result, each mode alone with
the B0 limits on the finish stage's extraction:

=============================  =====================================  ========================
Figure                         Function mode                          Shift mode
=============================  =====================================  ========================
Setup, SS                      -0.1 ps (one endpoint)                 met
Hold, 10 ps uncertainty        +10.4 ps SS, -1.0 ps FF (TNS -2.0 ps)  +17.8 ps SS, +0.4 ps FF
Data pins over 90 ps           1,279 at SS, 757 at FF                 the same
Worst data pin, SS             330.8 ps, u_distributor/place30736/A   the same
Worst clock pin, SS (frozen)   142.2 ps, clkbuf_u_slice1_1/A          the same
=============================  =====================================  ========================

================================  ===============================================
B0 against A0 (project's checks)  Result
================================  ===============================================
Hold buffers, A0's included       4,397, 2.95% of 13,959.5 um2 of cell area (limit 8%)
The ECO's own hold buffers        322, 0.17%
Instances                         92,180 in A0, 93,315 in B0: 1,135 added, 1,318 resized, none removed
Moved                             466 (0.506%, limit 2%), all of them resized cells; no macro or slice
================================  ===============================================

The slew misses point to the whole top's second routing rather than the repair: the round repaired slew on
S19's extracted wires and on placement estimates for its new nets, but every net then got a new route, and
where the west strip's dense band made the router go round, a net's wire can grow long. Only the worst was
read: ``u_distributor/net30737`` runs from a BUFx8 at (48, 253) um to two loads at y = 189 and 196 um, about 64 um
apart, with 36.5 fF of wire. 586 data pins stand over A0's 120 ps too (SS,
counted by OpenSTA's slew check on the same extraction). A round that routes only the changed nets
would keep R34's wires, but the router stopped on an unchanged net's pin that way; which nets it has to take
along is the open question for the next B0 run, together with the west strip's band, which the A0 floorplan now
relieves (trials T11 and T12).

Not run on E15: the netlist equivalence with A0's, sign-off run ``signoff/rqc_b0.toml``, flat timing of the
B0 hierarchy, and the B0 floorplan and scan checks.

.. image:: images/rqc_b0_routed_E15.png
   :width: 600

The B0 top of run E15 (``flow/layout_image.py``, cells drawn from its database, wires not drawn), drawn as R34's
picture is: the four slices in a column between the west and east strips, the write-data macros east of them.

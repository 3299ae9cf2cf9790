Top B0 trial on a routed top
============================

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

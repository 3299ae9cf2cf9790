Top clock tree
==============

Run C3 built the top's clock tree on the placement of run P11 (commit 808b6cf, west strip of 60 um) with
``flow/cts.tcl``: the slices stay in the tree and are balanced on the insertion delay of the routed
slice's timing view, and the nine SRAMs are hung on the register tree after it is built. The stage took
39 minutes on 8 threads. Its placement, floorplan and P11's global placement read the functional SDC of
commit 808b6cf's parent with the 380 ps scan budget; the later stages read the budget of a tenth of the
period.

The tree is not usable as built::

    clock_latency_slow_ps 270.6 724.0
    clock_skew_slow_ps 453.4
    hold_wns_slow_ps -147.0       hold_wns_fast_ps -118.1
    setup_wns_slow_ps -53.3
    hold_buffers 11536            clock_buffers 2633

The slices' clock pins arrive at 332 to 355 ps, so their flops, about 320 ps further in, are clocked at
650 to 680 ps. The top's own flops spread from 600 to 833 ps by unit:

=======================  =============  ==================
Unit                     Flops          Arrival, slow
=======================  =============  ==================
u_distributor            2,148          603 to 678 ps
u_ingress0, u_ingress1   7,748          610 to 704 ps
u_write_buffer           527            681 to 800 ps
u_arbiter                2,523          715 to 834 ps
u_axi_write              1,993          737 to 802 ps
u_queue_state            1,164          749 to 813 ps
=======================  =============  ==================

The east strip is clocked about 130 ps after the west strip. Both the register tree and the branch that
the builder keeps for the slices and clock gates start with a chain of nine delay buffers, and a branch
to the east strip has one wire buffer of 110 ps. The input ports' budgets count from the register
nearest the mean arrival, so the late east-strip registers see hold misses of up to 167 ps on their
input paths (``axi_bresp`` into ``u_b_tracking``), and hold repair added 11,536 buffers.

The next run builds the tree with its levels balanced (``-balance_levels``) and the clock gates' branches
held to the register tree, and looks at where the east strip's branch runs. Global and detailed routing of
the top, its GDS and its sign-off run wait for a usable tree.

Run C4: slices off the tree, skew balancing, a branch for each slice
--------------------------------------------------------------------

Run C4 rebuilt the top from its floorplan on a fresh machine (placement P12: -20.4 ps after detailed
placement, 71.5%, 745 port buffers, slew margin 35%) on the views of the slice of run R4, whose pins and
timing equal those of the later slice runs but for the output-port net names, and built the tree with
``flow/cts.tcl`` of commit 0cbcaa7:

- the tree builder makes the register tree with the slices' clock pins and the SRAMs' clock pins left out;
- ``flow/clock_balance.tcl`` then delays each early subtree at its highest buffer or clock gate: in five
  passes 393 delay buffers took the registers from 512 to 668 ps to 620 to 666 ps (the target is the 99th
  percentile, 646 ps);
- ``flow/slice_clock.tcl`` gives each slice pin a branch of its own from a buffer beside the clock port, up
  the west strip's east edge, and pads each at its root until the pin is clocked the slice's insertion
  delay (277.6 ps, the ``max_clock_tree_path`` of its slow Liberty view) before the mean register arrival
  of 649.8 ps. The pins came within 6 ps of the target of 372.2 ps with 3 to 11 delay buffers.

Arrival by unit at the slow corner, on placement wire estimates, before timing repair::

    u_arbiter            2523 flops   630.2 to 676.0 ps   mean 651.5 ps
    u_axi_write          1993 flops   639.1 to 663.0 ps   mean 652.0 ps
    u_distributor        2148 flops   637.1 to 663.7 ps   mean 650.4 ps
    u_ingress0           3874 flops   635.0 to 665.3 ps   mean 647.9 ps
    u_ingress1           3874 flops   636.6 to 663.8 ps   mean 651.1 ps
    u_queue_state        1164 flops   635.7 to 665.8 ps   mean 643.7 ps
    u_write_buffer        519 flops   636.5 to 663.7 ps   mean 648.6 ps
    u_slice0 to u_slice3 clock pins   367.7 to 378.0 ps   target 372.2 ps

The tree is balanced, but the stage's timing was not: setup -65.7 ps, hold -64.0 ps slow and -65.4 ps fast
with 11,886 hold endpoints before repair, all on input ports (``axi_bresp`` into ``u_b_tracking``,
``ingress0_barycentrics`` into the E0 registers). The stage read the constraints once, on the tree as the
builder left it, whose mean arrival was about 80 ps earlier, so every port budget counted from a mean that
the balancing had moved. Hold repair stopped at its limit with 1,418 buffers. The constraints are now read
again once the tree is finished. The stage also showed 362 pins over the slew limit, the worst the top's
``scan_out`` ports at up to 631 ps: the slices' scan pins stand on their south edges, which face channels
that carry only wires, and the top's scan ports stand below the slice column, so a scan net runs up to
about 260 um with no place for a buffer. That needs the slice's scan pins on its west edge and the top's
scan ports below the west strip, a change of both floorplans.

Run C6: on the views of run R6, constraints read on the finished tree
---------------------------------------------------------------------

Run C5, started on run R4's views, was stopped once run R6 gave the slice a ``max_clock_tree_path`` 42 ps
longer. Run C6 took P12's placement (its floorplan and placement databases kept, since the slice's LEF
differs only in its obstructions' top edge, 84.479 against 84.524 um, and its timing view moved by the
slice's tree) and built the tree again with eight balancing passes and the constraints read again on the
finished tree (``flow/cts.tcl`` of the commit that lands this record). The registers stay at 620 to 676 ps
(mean 650.2 ps); the slice pins, with a target of 331.0 ps, came at 319.1 to 341.9 ps, two of them just
outside the 8 ps tolerance (-11.8 and +10.9 ps), since one delay buffer moves a branch by about 12 to 25 ps.

===============================  ================  ================
Figure                           C4                C6
===============================  ================  ================
Setup WNS / TNS, slow            -65.7 / -6.05 ns  -54.4 / -4.30 ns
Hold WNS, slow / fast            -64.0 / -65.4     -65.8 / -65.8
Hold endpoints before repair     11,886            11,926
Hold buffers, clock buffers      11,617, 2,984     11,664, 3,008
Pins over the slew limit         362               362
Utilization                      73.5%             73.6%
===============================  ================  ================

Reading the constraints on the finished tree did not remove the hold misses, so they do not come from a
stale mean. The input budgets count from a reference register at the mean arrival, and with a tree of about
650 ps the 5% derates put the reference's early arrival and a capturing register's late arrival some 65 ps
apart, so every input whose register stands near the mean misses hold by that much before repair (-65.8 ps
on ``ingress0_barycentrics[6]`` into ``u_ingress0/e0_record[102]``, and ``axi_bresp`` into ``u_b_tracking``),
and hold repair stopped with 74 ps still missing (RSZ-0064). In the slice, whose tree is half as long, the
same effect is about 33 ps. The worst setup paths start at the top module's ``flush_req`` register and fan out
to the distributor and both ingress units across the west strip.

What follows from it: the top's insertion delay has to come down. About 100 ps of it is the wire from the
clock port at the south-west corner to the tree's root at the die's centre, and about 40 ps the tree
builder's own delay buffers; the balancing then adds the rest of the gated subtrees' difference. A root
placed by hand at the west strip's south end, with the register tree built from there, and hold repair of
the input ports with room for about three buffers each, are the next run's changes, together with the
scan-pin floorplan change above.

Run R7: global routing of the C6 database, stopped
--------------------------------------------------

``make -f flow/level.mk LEVEL=rqc global_route`` (8 threads) on the database of run C6, to read the
congestion before any change to the tree, did not converge: after the first pass the router ran all 50
extra iterations to remove overflow (85 minutes), then began to drop the clock nets' non-default rules
(GRT-0273, on ``u_arbiter``'s boundary clock nets), and it was stopped there, so no congestion report,
overflow figure or routed timing was written. Resources before routing: M2 997,792, M3 1,464,451, M4
1,236,998, M5 1,208,790, M6 885,145, M7 906,106 tracks after the adjustments. The top stands at 73.6%
utilization after the tree, against 71.1% at the placement of run P11; the next run reads the congestion
map of the first pass (``-congestion_iterations`` lowered, so that the report is written) before it
changes the tree or the strips.

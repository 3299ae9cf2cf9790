Top rebuilt with the kit's hold buffers
=======================================

Run R27 ended detailed routing with 9,217 of its 11,766 violations in three 20 um tiles at the west edge,
where the ingress inputs' hold buffers stood 509 to 782 to a tile. Each ingress input carried three to six
``BUFx2`` in front of its register (run C12's database, 1,080 inputs)::

    ingress inputs 1080; sinks by buffer depth: 2 51 3 49 4 241 5 251 6 477 7 95

The input delay of zero, which the locked limits set, counts from the mean clock arrival, and the 5% derates
on a tree of about 750 ps ask each input for about 40 ps at the slow corner and 25 ps at the fast corner.
Hold repair took ``BUFx2_ASAP7_75t_R``, the slowest buffer outside the dont-use list, at 26.5 ps slow and
14.5 ps fast. The kit's hold buffers (``HB1xp67`` to ``HB4xp67``) were on the dont-use list with every other
weak cell. Measured on one cell with 1.5 fF of load and a 10 ps input slew:

===============  ===========  ===========  ===========
Cell (RVT)       Area (um2)   Delay, SS    Delay, FF
===============  ===========  ===========  ===========
BUFx2            0.073        26.5 ps      14.5 ps
HB4xp67          0.102        85.3 ps      42.4 ps
===============  ===========  ===========  ===========

Trials I1 and I2
----------------

Both trials read C12's database, took out its 7,801 hold buffers and repaired hold again with the clock
stage's 10 ps margin (4 threads, outside the flow). Before repair the ingress inputs stood at -55.0 ps
(median -32.6 ps) at SS and -32.0 ps (median -12.8 ps) at FF, and 4,754 endpoints missed.

==========================  ======================  ======================
Figure                      I1, BUFx2               I2, hold buffers
==========================  ======================  ======================
Hold buffers inserted       15,881                  1,792 (1,242 resized)
Cell area added             +1.6%                   +1.0%
Ingress hold, median SS     +33.5 ps                +56.1 ps
Ingress hold, median FF     +17.3 ps                +31.2 ps
==========================  ======================  ======================

The top's hold repair now takes the kit's hold buffers (``HOLD_CELLS``, ``flow/hold_repair.tcl``), which
stay on the dont-use list for every other repair. The slice keeps ``BUFx2`` until its next rebuild, since it
is signed off.

Runs P19, C13 and R28
---------------------

The top was rebuilt from synthesis with the registered emptiness for ``flush_req``, the own chains' scan
pins below their ends and the hold buffers. P19 placed it at +8.5 ps (ideal clocks), 65.2%, 71,591
instances, and moved 18 logic cells out of the channel rows.

C13 balanced the tree from 463.9 to 746.0 ps onto a target of 739.9 ps, and the registers then arrive at 719.5
to 748.1 ps at the slow corner on placement estimates, again above the specification's 700 ps. Its hold
repair ended at +10.0 ps with 757 insertions, but the last slew repair resized 298 cells, and the stage
ended at -32.8 ps SS and -31.1 ps FF, mostly on the slices' line outputs into ``u_arbiter/boundary_data``.
Of its 4,094 hold buffers, 3,196 are ``HB4xp67`` and 898 are ``BUFx2``, which hold repair does not insert
while the hold buffers are allowed, so later sizing changed them. The cause is likely a hold buffer that
drives a long wire and misses the slew margin, and it was not traced further.

R28 routed globally with no overflow (6 min 44 s), and its hold repair added 242 hold buffers. The west edge
tiles now hold 219 to 283 hold buffers each and 1,625 to 2,167 instances (R27: 509 to 782 and 2,429 to
2,534), at 66 to 75% of their area::

    y (um)   x 0-20 um: instances/hold buffers/area    x 20-40 um          x 40-60 um
    240      1625/ 219/  70%                            1560/  10/  66%     1551/   6/  53%
    220      2167/ 283/  66%                            1800/   8/  69%     1421/   1/  49%
    200      1654/ 246/  73%                            1579/  20/  67%     1359/   5/  46%

===========================================  ======================  ======================
Figure, global routing stage                 R26                     R28
===========================================  ======================  ======================
Setup WNS, slow corner                       -280.2 ps               -163.9 ps
Setup TNS, slow corner                       -4.07 ns                -2.44 ns
Worst setup at the scan ports                -280.2 ps               met
Hold WNS, slow and fast corner               -16.6 ps, -35.3 ps      +5.5 ps, -16.1 ps
Hold TNS, fast corner                        -0.81 ns                -1.92 ns
Pins over the slew limit                     283                     302
Hold buffers, share of cell area             7,887, 4.17%            4,336, 3.06%
===========================================  ======================  ======================

The scan ports and ``flush_req`` no longer miss. The worst setup path runs from ``restart_valid[3]`` in the
east strip to ``u_slice3`` through a wire whose slew reaches 505 ps (168.8 ps of wire delay), one of the 302
slew misses that the hold-only repair on these wires leaves. Then come ``command_queue[3]`` into ``u_slice0``
(-74.5 ps), ``u_ingress0/candidate_first[2]`` into the distributor (-59.9 ps) and the AXI ready inputs (-44.7
ps). The fast-corner hold misses are the slices' line outputs into ``u_arbiter/boundary_data`` (-16.1 ps),
which C13 left.

Trial R29: the full repair on global-route wires
------------------------------------------------

R29 ran the full repair on R28's wires (``GLOBAL_ROUTE_REPAIR = 1``) with the hold buffers marked dont-touch
after hold repair, so that the slew repair would buffer behind them rather than size them. The slew repair
found 1,258 violations and inserted 1,891 buffers in 1,121 nets, and setup repair reached -8.7 ps, but the
slew repair that follows hold repair stopped::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'hold52439/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net58071

A dont-touch mark stops buffering into a hold buffer as well as its sizing, so the marks were taken out again
and the top stays at the hold-only repair of R28. R28's database was not routed in detail in this session,
and the top has no routed database from these changes.

.. image:: images/rqc_global_route_R28.png
   :width: 400

The top after global routing (run R28, cells only): flops dark blue, other cells light blue, clock gates red.
The west strip's ingress registers stand along the west edge beside their pins.

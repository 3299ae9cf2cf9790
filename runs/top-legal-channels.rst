Top rebuilt with repeater-only channels and hold mended on routed wires
=======================================================================

The top was rebuilt from its floorplan on the slice of run R23, whose views it now reads at every stage, with
two changes to the flow:

- each legalization runs a second time with the repeaters in the channel rows locked and the channels hard,
  so that logic the detailed placer had put there moves out (design review DR24);
- the global routing stage mends hold once more on its own wires, with a 5 ps margin, and leaves slew and
  setup as the clock tree stage left them (``GLOBAL_ROUTE_REPAIR = hold``).

Trial G1: the full repair on global-route wires
-----------------------------------------------

Before the rebuild, the slice's repair sequence was run on run R24's global-route database outside the
flow (4 threads), to see whether the top could take it::

    hold repair    1,675 endpoints, 2,872 hold buffers, -35.2 to +5.0 ps              3 minutes
    slew repair    1,195 slew violations at a 35% margin, 1,862 buffers in 1,130 nets  22 minutes
    setup repair   203 endpoints, -194.0 to +4.7 ps (scan_out[18] worst)                14.5 minutes
    after legalization and incremental routing: setup -11.9 ps, hold -27.8 ps, 46 pins over the slew limit

It takes about 45 minutes before the incremental routing, and the top's stages then no longer fit a working
session with detailed routing, so the rebuild mends hold alone on global-route wires. The slew and setup
misses are left for a scripted repair on the routed database. The trial also shows that repair on these wires
reaches nearly every endpoint, and that the last legalization and rerouting lose about 15 ps of setup and 30 ps
of hold again.

Runs P18, C12 and R26
---------------------

P18 placed the top on R23's views: setup -6.5 ps at the slow corner with ideal clocks, 65.2%, 71,820
instances. The second legalization moved 29 logic cells out of the channel rows, by up to 33.4 um::

    channels: 345 repeaters kept, 29 logic cells to move out

C12 built the tree on P18. Before balancing the registers arrived at 456.8 to 755.4 ps, and the balancing
target was 746.2 ps (C11: 768.3 ps). After balancing they arrive at 723.9 to 773.4 ps, against the
specification's 700 ps. The slice pins are clocked at 404.1 to 406.6 ps against their target of 399.4 ps (the
registers' mean of 746.9 ps less the slice's 347.6 ps). At this stage setup is -28.7 ps, hold +7.8 ps at SS
and +5.2 ps at FF with 7,801 hold buffers, and no logic cell stands in a channel.

R26 routed globally with no overflow after 25 extra iterations (13.6 minutes), and its hold repair inserted
88 buffers. On its wires:

==========================================  ======================  ======================
Figure, global routing stage                R24                     R26
==========================================  ======================  ======================
Setup WNS, slow corner                      -321.1 ps               -280.2 ps
Setup TNS, slow corner                      -2.09 ns                -4.07 ns
Worst setup between registers               -69.4 ps                -86.8 ps (flush_req)
Hold WNS, slow and fast corner              -9.8 ps, -35.7 ps       -16.6 ps, -35.3 ps
Hold TNS, fast corner                       -20.15 ns               -0.81 ns
Pins over the slew limit                    101                     283
Hold buffers                                8,606                   7,887
Logic cells in channel rows                 23                      0
==========================================  ======================  ======================

The worst setup paths are again the top's own scan outputs in the functional mode (``scan_out[19]`` -280.2
ps, ``scan_out[18]`` -234.6 ps), then ``flush_req`` (-86.8 ps), the commands into ``u_slice0`` (-67.8 ps) and
the take logic of ``u_ingress1`` (-57.5 ps). The fast-corner hold misses are no longer the slices' outputs:
the worst is a shift path inside ``u_ingress0``, whose two flops are clocked 97.5 ps apart at FF::

    421.8 ^ u_ingress0/read_select[22]$_SDFF_PN0_/CLK
    453.7 v u_ingress0/read_row[23]$_SDFF_PN0_/SI
    519.3 ^ u_ingress0/read_row[23]$_SDFF_PN0_/CLK
                             -35.3   slack (VIOLATED)

Run R27: detailed routing
-------------------------

R27 routed R26's database in detail (12 threads, 3 h 10 min, peak 29.3 GB, beside the B0 runs of the slice
below) and ended after its five iterations with 11,766 violations, far more than run R20's 906::

    [INFO DRT-0199]   Number of violations = 79537.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 35433.
    [INFO DRT-0199]   Number of violations = 35683.
    [INFO DRT-0199]   Number of violations = 14932.
    [INFO DRT-0199]   Number of violations = 11766.    (iteration 4)

The router's report, counted over 20 um tiles (``scripts/route_violation_tiles.py``), shows where they stand.
The slice edges, where R20 had its ten worst tiles, now hold few (at most 181 a tile), and 9,217 stand in
three tiles at the west edge, x = 0 to 20 um and y = 200 to 260 um, beside the northern half of the ingress
pins::

              0     20     40    (tile west edge, um)
       240  2161      2     12
       220  5813   1079    268
       200  1243     27      6

Cells fill 70 to 78% of the area of each 20 um tile along the west edge from y = 100 to 260 um, against 45
to 67% further east in the strip, and 353 to 782 of each tile's cells are hold buffers: the hold delay on the
ingress inputs that the top's tree length asks for (design review DR21) stands beside the 1,088 ingress pins.
The tiles at y = 120 to 200 um are as full and route with 0 to 322 violations, so the density alone does not
explain why the northern three fail; the router's maze log was not read. On the routed wires the finish stage
reads setup -161.5 ps (TNS -18.2 ns), hold -30.1 ps at SS and -54.0 ps at FF and 1,184 pins over the slew
limit, figures that the open violations make unreliable.

Two changes follow for the next rebuild. The top's own chains now start and end near the south edge, and
their scan pins move along that edge to below the chain's ends (``flow/scan_ports.tcl``). The command unit
reads the west strip's emptiness through a register (specification, section Commands), which takes the
wire across the die out of the path to ``flush_req``. The hold delay at the west edge needs its own change:
the ingress registers clocked early inside the port-register window (DR21), or the hold buffers spread over
more rows, judged at global routing by the density of that edge's tiles.

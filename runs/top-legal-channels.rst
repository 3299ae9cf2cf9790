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

Two changes follow for the next rebuild. The top's own chains now start and end near the south edge, and
their scan pins move along that edge to below the chain's ends (``flow/scan_ports.tcl``). The command unit
reads the west strip's emptiness through a register (specification, section Commands), which takes the
wire across the die out of the path to ``flush_req``.

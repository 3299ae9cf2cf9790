Top routed to iteration 7 and mended by threshold-voltage swaps
===============================================================

Run R34 routed R33's top (the BUFx16f macro group driver of C15) in detail, with the router's last iteration
raised from 4 to 7, and then finished it with the new repair of the finish stage.

Detailed routing
----------------

R34 (commit be9fa14, 12 threads) took 2 h 56 min and held at most 29.6 GB. It follows R32 closely for the first
four iterations and then goes on falling, with fewer and fewer of the router's threads busy:

=========  ==========  ===========  =======  ================
Iteration  Violations  R32          Minutes  Threads in use
=========  ==========  ===========  =======  ================
0          62,010      60,536       24.9     10.2
1          20,545      20,466       37.3     9.9
2          18,846      18,714       35.0     9.3
3          2,464       2,495        27.9     7.7
4          835         1,045        17.1     5.2
5          537         -            12.5     2.0
6          441         -            10.9     1.4
7          388         -            10.1     1.3
=========  ==========  ===========  =======  ================

(threads in use is the router's CPU time over its elapsed time). The 388 left are on M2 to M6, most of them
metal spacing on M6 (100) and shorts and spacing on M4 and M5::

    Viol/Layer          M2     M3     V3     M4     V4     M5     M6
    CutSpcTbl            0      0      6      0      3      0      0
    EOL                  2      4      0      2      0      0     30
    Metal Spacing        2     28      0     38      0     34    100
    Short                7      4      0     41      0     39      1
    eolKeepOut          15     12      0      6      0      3     11

Counted over 20 um tiles (``scripts/route_violation_tiles.py``), 330 of them stand in the column x = 220 to
240 um, beside the slices' east edge, at the heights of the slices' line-bus pins (up to 52 a tile), 47 in
the east strip at x = 240 to 260 um, y = 160 to 180 um, and 58 in the west strip at x = 0 to 60 um,
y = 220 to 240 um. The west strip's ingress area, where R32 left most of its 1,045, is nearly clean. The line
pins leave the slices on M4 and M6, and the router is short of room where the east strip's cells meet them
inside the 4.5 um keep-out band.

Finish and its repair
---------------------

On the finish stage's extracted wires, R34 has setup -63.5 ps at SS (TNS -2.34 ns), hold -15.1 ps at SS and
-23.5 ps at FF, with scan_en free as the flow times both modes, and 2 pins over the slew limit.

The finish stage now mends the routed top by threshold-voltage swaps (``flow/finish_repair.tcl``). The kit's
cells of one function and drive have the same outline and pins in all three threshold voltages, and differ
only in their implant layers, so a swap changes no wire and the extracted parasitics stay valid. Trial T7 ran
the first form of the script on R32's routed top: OpenROAD's setup repair limited to that move, then the
script's own hold passes, in which on each failing hold path the data cell with the most setup slack at its
output, at least 25 ps, takes the next slower threshold voltage.

============================  ======================  ==========================
Figure, flow extraction       R32, trial T7           R34, finish repair
============================  ======================  ==========================
Setup before, slow corner     -60.5 ps                -63.5 ps (TNS -2.34 ns)
Faster cells                  239                     1,190
Hold before, fast corner      -24.2 ps                -23.5 ps (TNS -2.35 ns)
Slower cells                  288                     310
Setup after, slow corner      +0.2 ps                 -1.4 ps (one endpoint)
Hold after, slow corner                               -4.8 ps (was -15.1 ps)
Hold after, fast corner       -21.1 ps                -20.6 ps (TNS -1.42 ns)
============================  ======================  ==========================

T7's database was not usable: OpenROAD's repair crashed on a routed database unless an incremental global
route was open (``GlobalRouter::addDirtyNet``), and with one open the swaps took the wires off the swapped
cells' nets, 490 of them, which only the written DEF showed (2,110 fewer patches). Its cell replacement also
timed those nets on placement estimates (setup read -1,396 ps until the extracted wires were read again). The
script now swaps in the database and makes its own setup passes too, in which every cell of a failing path that
keeps 10 ps of hold slack takes the next faster threshold voltage, and it reads the extracted wires after each
pass and stops if any routed net has lost its wire. The figures of R34 are from that form (commit 5219415):
one setup pass and six hold passes. One hold swap left setup at -1.4 ps on one endpoint, since two cells of one
path can take a slower threshold voltage in the same pass.

The worst hold paths that remain run from an ingress port through a hold buffer and the port buffer into its
register, both already of the slowest threshold voltage, and the register is clocked about 80 ps after the
port's reference register at FF (R32: ``ingress0_hit_distance[98]`` into ``u_ingress0/e0_record[436]``,
-21.1 ps). A swap cannot mend those, and the B0 ECO's hold buffers or a shorter tree must.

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

Sign-off run S19
----------------

S19 (commit 5219415, 8 jobs, 2 h 12 min with other runs beside it, recorded) signed off R34 after its repair:
SIGNOFF FAIL with 21 checks passed. The levels check failed only because the pending list still held its row
from S17 (the slice's sign-off record now postdates the top's RTL), and the row is removed.

================================  ======================  ======================
Figure, sign-off                  S17 (R32)               S19 (R34)
================================  ======================  ======================
Setup, SS                         -60.5 ps, 97 endpoints  -1.4 ps, 1 endpoint
Hold, SS / TT / FF                met / -8.5 / -15.2 ps   +13.0 / +1.6 / -8.7 ps
Hold endpoints missing at FF      105                     42 (TNS -0.14 ns)
Pins over 120 ps, SS              9 (worst 215.1 ps)      2 (worst 139.3 ps)
Routing check                     29 of 33 items fail     22 of 26 items fail, 361 markers
LVS shorts                        66                      11
DRC markers                       39 in 8 rules           7 in 2 rules
Port registers beyond the window  273 (57.4 ps)           369 (59.3 ps)
Clock pins over 60 ps, TT         9                       9
IR drop, VDD / VSS                1.71% / 1.92%           1.71% / 1.92%
Power                             337.6 mW                337.6 mW
================================  ======================  ======================

Most of the 361 markers stand at x = 227.7 um, the slices' east edge::

    rules/Metal_Spacing/M6 100: VSS and line_data[1029] at 227.685 131.600 um, ...
    rules/Lef58SpacingEndOfLine/M6 30: VSS and line_data[1083] at 227.709 131.728 um, ...
    rules/Metal_Spacing/M4 32: inst:u_slice0 and line_data[198] at 227.635 325.980 um, ...
    rules/Short/M4 41: ..., inst:u_slice0 and line_data[199] at 227.611 326.124 um, ...

The slice's M6 supply stripes end 1.08 um inside its outline, and its line-bus pins leave its east edge on
M4 and M6 at the same heights, so the top's wires into the M6 pins pass within spacing of the stripes' ends,
and those into the M4 pins within spacing of the slice's obstructions at its edge. The next slice build
should stop its M6 stripes short of the east-edge pins or keep those pins off M6; the keep-out band in the
top does not reach inside the slice.

Excerpts: ``runs/excerpts/S19_top_signoff.txt`` (verdict of each check) and
``runs/excerpts/S19_top_signoff_paths.txt`` (worst paths).

The west strip at y = 220 to 240 um (trial T11)
-----------------------------------------------

Trial T11 read R34's routed DEF and its router report for the 58 violations left in the west strip. 51 of them
stand in a patch of about 1 by 2 um at x = 22.2 to 23.5 um, y = 222.3 to 224.5 um, among eight BUFx12 clock
buffers: the second-level buffers of u_ingress0's gated clocks, whose root nets carry the tree's non-default
rule. u_ingress0's 24 clock gates stand at y = 245 to 254 um, but each drives flops spread over y = 190 to
300 um, so the tree builder put all 48 second-level buffers at y = 217 to 229 um, x = 3 to 33 um: 138 BUFx12 in
the band against 26 to 75 per 10 um elsewhere. The sign-off DRC marker V4.S.1-2-3 at (22.76, 222.66) um is this
patch.

The band is also crossed by more wires than any other height of the strip. The pin placer mixed the two
ingress ports over their shared 200 um span: 200 of ingress1's pins stand north of the edge's middle, all 128
``ingress1_primitive_index`` pins among them at y = 227 to 252 um, while u_ingress1's cells have their median at
y = 121 um and u_ingress0's at 248 um. At y = 226.5 um 2,802 vertical wires cross the strip (M3 1,180, M5 945,
M7 677) against 2,306 at the mirror height y = 140.5 um, 367 of them from ports to their registers against 166.
R34 had filled every track there (15 of 15 on M3, 11 of 11 on M5, 8 of 8 on M7 in the column x = 21.66 to
22.23 um), which is where the B0 round's global route overflowed (run E15). Placement density (65.6%) and pin
density (16.6 per um2 against 15.0) are only a little above the strip's average, and the power grid, macros,
reset cells and channel rows are not the cause.

The top's floorplan now gives each ingress port a half of the span of its own (``flow/rqc/floorplan.tcl``),
port 0 the north half and port 1 the south, as the placer puts their units; 544 pins a port need about 60 um
of the half's 100 um at four tracks apart. The clock buffers' cluster is not mended by it; padding the clock
buffers or spreading the tree's second level was not tried.

Trial T12 placed the top again with the ingress ports in halves of their own (floorplan to detailed placement
of the committed flow on A0's synthesis, 12 threads beside the B0 routing of run E15), and a global route of
that placement and of R34's own placed database counted the guides that cross the west strip (x below 60 um) on
the vertical layers:

==================  ==========================  ==========================
Height              R34's placement             ports in halves (T12)
==================  ==========================  ==========================
y = 226.5 um        3,075 (M3 1,468, M5 987,    2,444 (M3 1,331, M5 731,
                    M7 620)                     M7 382)
y = 190.0 um        2,340                       2,112
y = 140.5 um        2,584                       2,700
==================  ==========================  ==========================

The crossings at the dense band fall by 631 (21%), and the strip's three heights come within 600 of each other.
Setup at detailed placement is -6.6 ps (TNS -7.3 ps) against R34's +8.5 ps, on the path from command_queue[3]
into u_slice0 that global routing also found worst in R33; the top has not been built further with it.

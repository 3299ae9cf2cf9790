Closing ECO on the routed top
=============================

Sign-off run S27 left R42 open on five figures that the finish stage's threshold-voltage swaps cannot reach,
because each needs a cell added or resized and its nets routed again. This record traces them, describes the
closing ECO that the flow now runs after the swaps (``flow/closing_eco.tcl``), and gives its first result,
run R43.

Causes on R42
-------------

The figures below were read from R42 with S27's parasitics, in sessions of the timer outside the flow.

Clock pins over 60 ps at the typical corner (103 in S27). 94 of them hang on 16 of the 64 write-data entries'
clock gates, each an ``ICGx1`` that drives its six registers without a tree of its own since commit e1f7845,
at 60 to 80 ps. The other ten hang on ``clknet_leaf_81_clkbuf_trunk_east_clk_regs``, a ``BUFx8`` leaf that
since the same commit also drives the descriptor table's macro, whose clock pin reads 101.9 ps at the end of a
long wire, and its registers 82.4 ps (``u_arbiter/a2_base[12]``).

Port registers outside the clock window (388 of 1,777 in S27). The AXI W channel's 528 output registers
(``axi_wdata``, ``axi_wstrb``) form the whole subtree of the ``u_axi_write/head_clk`` gate and arrive at 640 to
664 ps at SS without derates, while the ingress registers in the west strip arrive at up to 745 ps. The spread
is 105 ps against a window of 94.3 ps (5% of the period on each side of the mean), so the W registers fall
before it. The tree was balanced on placement estimates (design review DR23).

Hold at FF (-16.1 ps on 42 endpoints in S27). The inputs ``scan_in[70]`` to ``scan_in[80]`` reach ``u_slice3``
through their port buffers alone, and their input delay counts from a register at the mean clock arrival,
which S27's worst hold path clocks 139 ps after the slice's clock pin at SS.

Data pins over 120 ps (27 in S27), on buffer trees whose routed wires are longer than the global route's
estimate, and setup -4.0 ps on one endpoint, where the finish stage's own extraction read +0.1 ps.

The closing ECO
---------------

The stage reads the finished database with its extracted wires at the slow, fast and typical corners, takes
the fillers off, and makes these changes in order:

1. Register clock pins over 55 ps at the typical corner take the next stronger driver of the same family and
   threshold voltage (``ICGx1`` to ``ICGx2``, ``BUFx8`` to ``BUFx12`` and so on). A net that is over with its
   strongest driver and also drives macro clock pins gives those pins a buffer of their own beside the driver.
2. The port registers are found through the logic between them and the ports. A clock subtree whose port
   registers all arrive more than 8 ps inside the early edge of the window gets delay buffers in front of it,
   as the clock stage's balancing places them (``flow/clock_balance.tcl``), over up to four passes.
3. Buffers that drive a pin over the slew limit are sized up to ``BUFx8``, then slew, hold (5 ps margin, the
   kit's hold buffers) and setup (5 ps margin) are repaired with cells added or resized only.
4. Cells that keep their master are locked and the rest legalized around them. Every net whose pins changed, or
   whose cells were added, resized or moved, loses its wire.
5. The other wires are held FIXED, the changed nets are routed globally and then in detail, and the held wires
   are marked ROUTED again. Fillers, supplies, the views and a new extraction follow.

The threshold-voltage swaps then run once more on the new wires (stage ``closing_repair``). Both swap passes
now take every path under 5 ps of setup slack (``FINISH_SETUP_MARGIN``), since sign-off read R42's worst path
4.1 ps slower than the finish stage did.

Routing on held wires (trial T16)
---------------------------------

The B0 round holds only the clock nets' wires, and on R40 its router took every iteration over the whole die
(runs E18 and E19). Trial T16 took the wires off the 11 nets from ``scan_in[70..80]``'s port buffers to
``u_slice3`` on R42 and held the wires of the other 84,963 nets FIXED (17 s to encode). The global route
routed the 11 nets alone. The detailed router, on 8 threads, still worked over the whole die: iteration 0 took
about 20 minutes and left 5 violations, and iteration 1 had cleared them by 70% of its tiles, when the trial
was stopped. A held wire is not torn up, so the router settles the violations with the changed nets alone.

Run R43
-------

R43 is ``make`` on R42's detailed routing: the finish stage again, the swaps with the 5 ps margin, the closing
ECO and the second swaps, on 14 threads.

================================  ==========================================================================
Step                              Result
================================  ==========================================================================
Swaps before the ECO              1,344 faster and 183 slower cells: setup +6.7 ps, hold -21.1 ps
                                  (R42: 1,221 swaps, setup +0.1 ps)
Clock slew                        171 register clock pins over 55 ps at TT, 29 drivers sized up in the first
                                  pass, 1 in the second; the descriptor macro's pins split off leaf 81 in the
                                  third; 2 pins (``u_arbiter/a2_base[12]``, ``[21]``) still read over 55 ps
                                  on that leaf's old extracted wire
Port window                       1,777 port registers; 551 before the window's early edge less 8 ps at
                                  first, 11 after four passes and 28 delay buffers
After the clock changes           setup +1.1 ps, hold -12.3 ps, 27 slew violations
Repairs                           7 buffers sized up to BUFx8, 9 slew buffers and 2 resized, 77 hold buffers
                                  (85 endpoints, worst -13.8 ps), 2 setup endpoints mended by 2 swaps;
                                  setup +6.7 ps, hold +1.8 ps, 1 slew violation left
Legalization                      155 cells, at most 8.4 um
Nets routed again                 313
================================  ==========================================================================

The detailed router's iteration 0 ended with 1,560 violations and its iteration 1 with 129. Iteration 2
stopped on a pin without access point (``DRT-1231`` at ``u_queue_state/count[740]``'s scan enable, on a net that
the ECO had not changed). That net's wire was taken off and the router started again from iteration 0, which
took it to 1,686 violations, and after its iteration 10 it stopped at 137::

    [INFO DRT-0199]   Number of violations = 1686.
    [INFO DRT-0199]   Number of violations = 255.
    ...
    [INFO DRT-0199]   Number of violations = 143.
    [INFO DRT-0199]   Number of violations = 137.

Of the 137, 49 lie against the supply rails and stripes (39 on VSS, 10 on VDD, such as ``net56331`` along the
M3 rail at x = 2.03 um) and 22 against ``clknet_0_clkbuf_trunk_east_clk``, a trunk net that the ECO had
changed. The router cannot move a held wire, and a violation between a new wire and a held one or a rail
stays unless the new wire finds another way, which 10 iterations did not give it. The two routes took about 65
minutes on 14 threads in all (28 and 32 minutes of their iterations).

After extraction the stage read setup -17.8 ps and hold -9.4 ps with 9 slew violations, and the second
swaps (78 cells) took these to setup +4.6 ps at SS and hold -2.3 ps at FF on the new wires, with 9 pins over
the slew limit.

Routing again the nets of the violations
----------------------------------------

``flow/closing_reroute.tcl`` now follows the second swaps. It takes the wire off every signal net that the
last violation report names, held nets among them, routes them on the other wires held FIXED, and repeats on
the violations that are left, up to two rounds. The swaps then run a third time (stage ``reroute_repair``).

On R43 one round took the wires off the 95 signal nets of the 137 violations and routed them again on the
other 84,993 held wires: 1,548 violations after iteration 0, 115 after iteration 1, and 0 after iteration 9,
in 35 minutes of detailed routing on 14 threads. The third swaps changed 22 cells, and the finish stage's extraction then read
setup +5.5 ps at SS, hold -2.6 ps at FF and 10 pins over the slew limit. The reroute stage was run by hand on
the database of the first two stages with the recipe's own commands, as commit e8fba71 adds them.

Sign-off run S28
----------------

S28 (``signoff run signoff/rqc.toml -j 10 --record`` on R43) gives SIGNOFF FAIL with 23 checks passed
(``runs/excerpts/S28_top_signoff.txt``, worst paths in ``runs/excerpts/S28_top_signoff_paths.txt``)::

    FAIL  lvs          6 of 7 items passed, 1050 s
            fail shorts: 1 shorts: the inside of u_axi_write/g_entry[60].u_gate.u_cell to u_axi_write/net34879
    OPEN  slack        34 of 36 items passed, 2102 s
    OPEN  clocks       14 of 16 items passed, 5604 s
    FAIL  routing      5 of 7 items passed, 6481 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail rqc_slice: no run of its own has judged this GDS; see 'signoff help levels'

The short lies where the ECO sized ``u_axi_write/g_entry[60].u_gate.u_cell`` up from ``ICGx1`` to ``ICGx2`` and
legalization moved it from (249.588, 164.430) to (248.562, 164.160) um, under a wire of ``u_axi_write/net34879``
that the ECO held fixed. The router does not check a held wire against a cell, so neither route reported it.
The ECO needs to take the wires off every held net that crosses a changed cell's outline, which it does not do
yet. The levels check failed because the slice's GDS was streamed again at commit c89adbc after S26. The
slice's sign-off run S29 on that GDS gives SIGNOFF PASS with 28 checks, and the levels check then passes. The
IR check read 1.24% and the power check 77.5 mW, with the slices' own power left out by the failed levels
check, so neither figure stands, though ``--record`` wrote the power to ``runs/signoff.csv`` (S27: 337.2 mW). A run of power and ir after S29 was started and stopped unfinished.

=======================================  ============================  ============================
Figure                                   R42, S27                      R43, S28
=======================================  ============================  ============================
setup, sign-off, SS                      -4.0 ps (1 endpoint)          +6.7 ps
hold, sign-off, TT and FF                -9.4, -16.1 ps                +1.1, -2.6 ps (11 endpoints)
data pins over 120 ps, SS                27, worst 140.1 ps            10, worst 140.5 ps
clock pins over 60 ps, TT                103                           1 (67.1 ps)
port registers beyond the window, SS     388, 67.7 ps                  0
routing and LVS in sign-off              none                          2 markers, 1 short
DRC, 227 of 1,131 windows                none                          none
whole-GDS metal spacing search           passes                        passes
clock report, SS                         670.5 to 787.6 ps, 117.1 ps   661.0 to 788.0 ps, 127.0 ps
flat timing, func setup SS, hold FF      -29.3 ps, -3.1 ps             -0.1 ps, -2.6 ps
flat timing, shift hold SS               -66.1 ps                      -66.1 ps
scan shift, floorplan check              pass                          pass
=======================================  ============================  ============================

Not run on R43: the project's IR check, the B0 ECO and its checks, and ``make signoff`` as one run.

Metal gaps outside sign-off's windows
=====================================

The GDS of the routed top R40 holds eight metal gaps below the kit's 18 nm floor that its sign-off run S25 did
not report. They were reported at the places below. They were not measured here, because R40's build folder was
lost with a change of machine before the search described below was written.

=====  =====================  =====================================================================
Layer  Place (um)             Where
=====  =====================  =====================================================================
M2     (254.007, 175.689)     the u_axi_write violation spot
M2     (254.007, 176.193)     the u_axi_write violation spot
M3     (253.593, 174.087)     the u_axi_write violation spot
M3     (253.989, 175.046)     the u_axi_write violation spot
M3     (252.781, 179.010)     beside the spot, in its 20 um tile
M3     (248.301, 78.324)      the tile at x = 240 to 260 um, y = 60 to 80 um
M3     (248.461, 79.666)      the tile at x = 240 to 260 um, y = 60 to 80 um
M3     (40.915, 235.980)      the west strip, in no tile with a router violation
=====  =====================  =====================================================================

Sign-off's drc on a die of this size reads a sample of its 10 um windows (36 of them or a fifth, whichever is
more), so most of the die is never read. The deck that it runs also misses gaps between wires of the smallest
width, even inside a window that it reads (section The deck on small cases). Both stand as a ``tool:`` row on drc
in the pending list.

Whole-GDS search
----------------

``scripts/metal_spacing.py`` stands in. It reads the whole GDS hierarchically in KLayout and reports every
place where two edges of one metal layer stand closer than the smallest spacing of that layer in the kit's
rules, whatever the edges' lengths, measured corner to corner where the edges do not face each other. The
floors are 18 nm on M1 to M3, 24 nm on M4 and M5 and 32 nm on M6 and M7. The kit's larger spacings for short
edges and line ends (25 to 31 nm on M1 to M3) are not measured by it. ``make signoff`` runs it on the GDS of
each level and revision.

``tests/cases/metal_spacing_cases.py`` writes its two cases. The first holds a line end against a long wire, two
long wires side by side, two line ends on one track and two corners across a diagonal, each 12 nm apart, and the
search reports 2 gaps on M2 and 2 on M3 and fails. The second holds the same shapes 18 nm apart, and it passes.
``make ci`` runs both. On the kit's three cell libraries the search finds no gap on M1 to M3.

The deck on small cases
-----------------------

The flow's ASAP7 KLayout deck was run flat on a layout small enough to be one window, as sign-off runs it in
each window (its ``deep``, ``tiles``, ``tile_borders``, ``threads`` and ``verbose`` lines removed). The layout
holds six pairs of boxes on M2 (20/0) and the same again on M3 (30/0), with wires of the smallest width (18 nm)
unless stated:

===============================================================  ======  =================  ==================
Pair                                                             Gap     Deck               Search
===============================================================  ======  =================  ==================
two wires, one ending beside the other                           16 nm   nothing            reported
the same, staggered                                              16 nm   nothing            reported
a line end beside the side of a long wire                        12 nm   nothing            reported
a line end beside the side of a long wire                        20 nm   nothing            nothing (25 nm)
two line ends on one track                                       28 nm   nothing            nothing (31 nm)
wires 50 and 40 nm wide                                          16 nm   M2.S.1, M3.S.1     reported
===============================================================  ======  =================  ==================

The deck reports only the last pair. Each of its rules M2.S.1 to M2.S.4-5, and M1's and M3's, which are written
the same way, drops a marker that touches an edge outside the rule's length class, and a marker beside the end
of a wire of the smallest width touches both that 18 nm end and a long side. The search reports the four gaps
under 18 nm and fails. The 20 nm and 28 nm gaps break the kit's rules for line ends, which neither measures.

Cause
-----

Seven of the eight places lie in the two 20 um tiles where R40's router stopped with violations after its
iteration 7, the last that the settings allowed (72 and 6 of its 81). The spot held the 64 write-data entries'
clock gates of 6 flops each, and the tree builder had given each of them three ``BUFx12`` of its own, so that
trial T15 counted 132 clock cells against 122 flops around it. The eighth place has no router violation near it,
and its cause was not found.

The flow changed in three places (commit e1f7845):

- A clock gate of at most 8 registers (``CLOCK_GATE_DIRECT_SINKS``) now drives them without a tree of its own.
  The descriptor table's macro takes its clock only from a leaf net that runs free of every gate, since in T15
  it had taken a gate's own net and its clock pins reached 121.5 ps of slew. It now hangs on
  ``clknet_leaf_81_clkbuf_trunk_east_clk_regs``.
- The top's router may go on to its iteration 10, and stops earlier once it is clean. R40 still fell from 165 to
  81 violations in its iteration 7.
- The top runs on 14 threads, since its stages run alone on the machine.

Rebuild
-------

Both levels were built again from an empty build folder at commit e1f7845.

Run R41 (``make slice-final slice-abstract``, 12 threads) repeats the slice's R39 in every figure that the
records give: 30,621 cells at synthesis, 37,877 instances and 1,727 hold buffers after global routing, and
detailed routing with 14,573 violations after its iteration 0, 2,140 after iteration 1 and 0 after iteration 6,
in 26 minutes. The finish repair took setup from -4.0 ps to +21.4 ps at SS, with hold +5.5 ps at FF.

Run R42 (``make top-final``, 14 threads) took 62 minutes from floorplan to the end of global routing (R40:
1 h 42 min on 12 threads). Its placement gave the same -56.6 ps at detailed placement as R40. Detailed routing
took 1 h 45 min with up to 29.7 GB and ended clean after iteration 9::

    [INFO DRT-0199]   Number of violations = 53248.
    [INFO DRT-0199]   Number of violations = 16268.
    [INFO DRT-0199]   Number of violations = 14775.
    [INFO DRT-0199]   Number of violations = 1357.
    [INFO DRT-0199]   Number of violations = 138.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

=======================================  ====================  ====================
Figure                                   R40                   R42
=======================================  ====================  ====================
setup after the clock tree, SS           -13.8 ps              -11.3 ps
hold after the clock tree, SS and FF     -37.6 ps, -31.2 ps    -38.5 ps, -30.2 ps
setup at global routing's end, SS        -43.6 ps              -14.7 ps
hold at global routing's end, SS, FF     +19.9 ps, +0.5 ps     +18.3 ps, -2.1 ps
pins over the slew limit, global route   0                     2
hold buffers                             4,315                 4,183
router violations after iteration 4      323                   138
router violations after iteration 7      81 (the last)         9
router violations at the end             81                    0
setup after the finish repair, SS        +2.5 ps               +0.1 ps
hold after the finish repair, SS, FF     +3.1 ps, -2.6 ps      -4.1 ps, -21.1 ps
threshold-voltage swaps                  1,394                 1,221
pins over the slew limit, finish         60                    27
=======================================  ====================  ====================

The finish stage's worst hold paths run from ``scan_in[70]`` to ``scan_in[80]`` into the scan inputs of
u_slice3 (-21.1 ps at FF for ``scan_in[75]``). Their input delay counts from the core_clk register at the mean
clock arrival, here ``u_axi_write/g_entry[33].stored_count[0]``, a write-data entry's register that its gate now
drives directly.

Pins of the slices
------------------

On R42's first GDS the search found nothing on M1 to M5 and M7, and 940 gaps of 9.0 nm on M6, all at x =
227.692 um, the slices' east edge, where the line pins stand. In the slice's GDS the stream-out had drawn each
DEF pin on the pin layer (60/251 for M6) alone, which the kit's rules and connections do not read. On the metal
layer the slice's own wire ended at x = 227.688 um and the top's began at 227.697 um, inside the pin's 227.640
to 227.724 um. On M4 the two wires stood 48 nm apart at every record and line pin, which is over M4's floor, so
the search did not report them, though they are just as open. The stream-out now also draws every DEF pin on its
metal layer (``STREAM_PINS_DRAWN`` in ``flow/platform.mk``), and a GDS is streamed again when the stream-out's
rules or a slice's GDS change. Streamed again, every one of the slices' 2,552 M4 pins is overlapped by a wire of
the top, and the search passes on both levels::

    gaps below the smallest spacing, whole of rqc in build/rqc/final.gds

    M1: 0 gaps below 18 nm
    M2: 0 gaps below 18 nm
    M3: 0 gaps below 18 nm
    M4: 0 gaps below 24 nm
    M5: 0 gaps below 24 nm
    M6: 0 gaps below 32 nm
    M7: 0 gaps below 32 nm

    PASS

The search took 1 minute on the slice and 5 minutes on the top. The slice's sign-off run S26 on its GDS with the
pins drawn (``signoff run signoff/rqc_slice.toml -j 12 --record``, 9 minutes) gives SIGNOFF PASS with 28 checks,
drc and lvs among them, setup +21.4 ps at SS and hold +5.5 ps at FF.

Sign-off run S27 of the top
---------------------------

``signoff run signoff/rqc.toml -j 10 --record`` on R42 with its GDS streamed again (1 h 37 min, alone) gave
SIGNOFF FAIL with 23 checks passed::

    FAIL  lvs          7 of 8 items passed, 635 s
            fail pending/*: nothing fails under the pending row rqc:lvs: remove the row
    PASS  drc          3 of 3 items passed, 1635 s
            note: the deck ran on 227 of the die's 1131 windows; --seed draws others
    OPEN  electrical   7 of 13 items passed, 1765 s
    OPEN  slack        31 of 36 items passed, 1766 s
    OPEN  clocks       13 of 16 items passed, 5251 s
    OPEN  ir           0 of 2 items passed, 5541 s
    FAIL  routing      6 of 7 items passed, 5835 s
            fail pending/*: nothing fails under the pending row rqc:routing: remove the row
    SIGNOFF FAIL rqc (not signed off): 23 passed; failed: routing, lvs; open: ir, slack, clocks, electrical; ...

Routing, DRC and LVS find nothing on R42, so the pending rows of routing and LVS are removed. A second draw of
windows (``signoff run signoff/rqc.toml --only drc --seed 1``, 35 minutes) read another 227 and passes too. The drc row stays,
as a ``tool:`` row, since the deck still reads a sample of the die and misses gaps between wires of the smallest width. The
verdicts are in ``runs/excerpts/S27_top_signoff.txt``, the worst paths in
``runs/excerpts/S27_top_signoff_paths.txt`` and the search's report in ``runs/excerpts/R42_metal_spacing.txt``.

The project's own checks on R42 were run by hand as ``make signoff`` runs them:

=======================================  ============================  ============================
Figure                                   R40, S25                      R42, S27
=======================================  ============================  ============================
setup, sign-off, SS                      +2.5 ps                       -4.0 ps (1 endpoint)
hold, sign-off, SS, TT and FF            +7.8, +3.2, -4.4 ps           +4.0, -9.4, -16.1 ps
hold misses at FF                        35 ingress inputs             42 scan inputs of u_slice3
data pins over 120 ps, SS                60, worst 159.4 ps            27, worst 140.1 ps
clock pins over 60 ps, TT                10                            103
port registers beyond the window, SS     388, 67.3 ps                  388, 67.7 ps
routing, DRC and LVS in sign-off         67, 7 and 8 shorts            none
IR drop, sign-off and own check          1.73%, 1.93%; 1.04%, 1.24%    1.73%, 1.93%; 1.03%, 1.24%
clock report, SS                         657.4 to 767.7 ps, 110.3 ps   670.5 to 787.6 ps, 117.1 ps
flat timing, func setup SS, hold FF      +2.5 ps, -1.3 ps              -29.3 ps, -3.1 ps
flat timing, shift hold SS               -54.5 ps                      -66.1 ps
floorplan check, scan shift (83 chains)  pass, pass                    pass, pass
=======================================  ============================  ============================

The new setup miss runs from ``axi_wready`` into the enable of the clock gate ``u_axi_write/u_skid_gate``. The
hold misses run from ``scan_in[70]`` to ``scan_in[80]`` at the south edge into the scan inputs of u_slice3, the
slice nearest to them. Neither cause was traced, nor the rise in clock pins over 60 ps at TT, whose list
sign-off does not give. The top's B0 did not run on R42, so ``make signoff`` with B0 has not run either.

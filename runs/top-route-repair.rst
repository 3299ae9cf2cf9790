Top repaired on global-route wires with hold last
=================================================

Run R28 left the top at -163.9 ps of setup and 302 pins over the slew limit on its global-route wires,
because the top mended hold alone there. Its detailed routing was started, and this record also covers the
repair order that replaced hold-alone repair and a clock fix for the write-data buffer's macros.

Detailed routing of R28
-----------------------

R28's detailed routing (commit ca522b0's scripts, 12 threads) ended its iteration 0 after 32 minutes with
62,324 violations, against R27's 79,537 after the same iteration::

    [INFO DRT-0199]   Number of violations = 62324.
    [INFO DRT-0267] cpu time = 05:19:11, elapsed time = 00:32:25, memory = 22559.82 (MB), peak = 26239.25 (MB)

The kernel then stopped it for memory in iteration 1, when the slice's B0 ECO (run E10) routed beside it
on the same 47 GB machine::

    Out of memory: Killed process 29959 (openroad.bin) total-vm:27719864kB, anon-rss:26940568kB

R28 is not routed further, since R32 replaces its global routing.

Trial R31
---------

R31 read C13's database and ran the global-route stage outside the flow (3 threads, 84 minutes) in a new
order: slew, setup and slew repair, the port buffers and legalization, up to three slew rounds on the
routed wires, and hold repair with the kit's hold buffers last. In R29 hold was repaired before the last
slew repair, as the slice does, and the hold buffers had to be marked dont-touch, which stopped the repair.

=================================  =======================  =======================
Figure, global-route wires         R28 (hold alone)         R31 (hold last)
=================================  =======================  =======================
Setup WNS, slow corner             -163.9 ps                -10.4 ps
Setup TNS                          -2.44 ns                 -0.04 ns
Hold WNS, slow and fast corner     +5.5 ps, -16.1 ps        +9.2 ps, +1.9 ps
Pins over the slew limit           302                      11, all on clock nets
Hold buffers, share of cell area   4,336, 3.06%             4,475, 3.08%
Instances                          80,356                   82,618
=================================  =======================  =======================

The first slew repair found 1,258 violations and inserted 1,891 buffers in 1,121 nets, and setup repair
took the worst path from -103.6 ps to -8.7 ps. The three slew rounds on the routed wires found 10, 20 and
10 pins. Every pin left over the limit is on the clock tree, and the worst are the write-data buffer's
macro clock buffers::

    Pin clkbuf_macro_u_write_buffer_g_macro_0_u_sram_u_macro/A ^ (corner slow)   slew 221.06
    Pin clkbuf_macro_u_write_buffer_g_macro_1_u_sram_u_macro/A ^ (corner slow)   slew 217.15
    Pin u_arbiter/g_boundary[0].u_gate.u_cell/CLK ^ (corner slow)                  slew 142.83
    Pin u_descriptor_table.u_table.u_macro/wclk ^ (corner slow)                    slew 124.76

One clock gate (``u_write_buffer.u_stage_gate``) writes all eight write-data macros, and the clock stage
hangs each macro's buffer on the gate's input net. That net, ``clknet_leaf_14_clkbuf_trunk_east_clk``, is
driven by one ``BUFx8`` and reaches 12 pins over 205 um of the macro column, so the macro buffers, two
clock gates and two balance buffers on it all see a slow edge. The clock stage now gives the macro buffers of
one gate a driver of their own at their middle when they lie more than 100 um apart
(``MACRO_CLOCK_GROUP_SPAN``), and the top's global-route stage repairs in R31's order
(``GLOBAL_ROUTE_REPAIR = hold_last``). The slice keeps its settings.

Runs C14 and R32
----------------

C14 rebuilt the clock tree from P19's placement with the macro group driver::

    8 macro buffers on clknet_leaf_14_clkbuf_trunk_east_clk driven by clkbuf_macro_group_clknet_leaf_14_clkbuf_trunk_east_clk, 204.96 um apart

=================================  =======================  =======================
Figure, placement estimates        C13                      C14
=================================  =======================  =======================
Setup WNS, slow corner             -61.1 ps                 -69.6 ps
Hold WNS, slow and fast corner     -32.8 ps, -31.1 ps       -31.9 ps, -30.4 ps
Clock latency, slow corner         335.3 to 790.7 ps        335.3 to 755.0 ps
Pins over the slew limit           7 (worst 1.78 times)     0
Hold buffers                       4,094                    3,982
=================================  =======================  =======================

The clock latency here counts the slices' clock pins, which the tree feeds early by their insertion delay,
so its low end is not a register's. The hold misses at this stage are left for the global-route stage,
which repairs hold last.

R32 (commit 7fa9dec, 12 threads, ``make``) routed C14 globally and repaired in the new order in 48 minutes. It
ends with no overflow:

=================================  =======================  =======================  =======================
Figure, global-route wires         R28                      R31 (trial)              R32
=================================  =======================  =======================  =======================
Setup WNS, slow corner             -163.9 ps                -10.4 ps                 -16.4 ps
Setup TNS                          -2.44 ns                 -0.04 ns                 -0.03 ns
Hold WNS, slow and fast corner     +5.5 ps, -16.1 ps        +9.2 ps, +1.9 ps         +19.9 ps, +3.5 ps
Pins over the slew limit           302                      11                       3
Clock latency, slow corner         357.9 to 813.5 ps        340.2 to 810.1 ps        354.1 to 747.1 ps
Hold buffers, share of cell area   4,336, 3.06%             4,475, 3.08%             4,144, 2.90%
Instances                          80,356                   82,618                   82,080
=================================  =======================  =======================  =======================

Setup repair ended at +10.2 ps, and the slew rounds on the routed wires then found 3 pins in each round and
took setup back to -16.4 ps. The worst path runs from ``restart_valid[3]`` into ``u_slice3``: the launching
register is clocked at 742.8 ps, while the slice's pin, fed early by its insertion delay, is clocked at
352.2 ps, so the top's late tree takes about 390 ps of the path's period before its wire starts. The
west-edge tiles where R27's router violations stood (y = 200 to 260 um) hold 214 to 263 hold buffers each, at
67 to 74% of their area, about as in R28.

R32's detailed routing (12 threads, 2 h 35 min, at most 29.7 GB) ran its iterations 0 to 4, as the top's
settings cap it, and left 1,045 violations (R27: 11,766; R20: 906)::

    [INFO DRT-0199]   Number of violations = 60536.
    [INFO DRT-0199]   Number of violations = 20466.
    [INFO DRT-0199]   Number of violations = 18714.
    [INFO DRT-0199]   Number of violations = 2495.
    [INFO DRT-0199]   Number of violations = 1045.

They stand in a few 20 um tiles (``scripts/route_violation_tiles.py``): 381 at x = 20 to 40 um, y = 220 to
240 um among the ingress hold buffers of the west strip, and the rest along the slices' east edge (x = 220 to
240 um) and in the east strip. Metal spacing on M3 (128) and M6 (101), end-of-line keep-outs on M2 and M3 and
shorts on M3 and M4 (77 and 64) lead.

.. image:: images/rqc_global_route_R32.png
   :width: 400

Trial T3: the macro group driver
--------------------------------

The review entries DR31 and DR32 found the group driver too weak for its 205 um net and one stage too late.
T3 ran a copy of ``flow/cts.tcl`` at commit e939c2c (3 threads) from P19's placement up to the finished tree,
without the repairs that follow it, in two versions, and read the write-data macros' clock arrivals on placement
estimates against the writing flops' (``write_data[0]`` of each macro):

================================================  ==========================  ==========================
Figure, placement estimates, eight macros          BUFx12 on the leaf net      BUFx16f on the leaf
                                                   (C14)                       buffer's input
================================================  ==========================  ==========================
Macro clock ahead of the writing flop, SS          29.4 to 59.0 ps             112.6 to 138.1 ps
Macro clock ahead of the writing flop, FF          10.2 to 30.0 ps             48.7 to 67.7 ps
Slew at the macro buffers' inputs, SS              67.1 to 91.4 ps             56.4 to 83.5 ps
================================================  ==========================  ==========================

The clock stage now gives the group a ``BUFx16f`` (``MACRO_CLOCK_GROUP_BUFFER``) fed from the input of the
leaf buffer above it, so the write-data macros lead their flops as the slice's do. The routed top of this
record predates the change, whose effect on global-route wires and on the tree's length has not been measured.

Runs C15 and R33
----------------

C15 and R33 (commit b66c37a, 12 threads, ``make -f flow/level.mk LEVEL=rqc global_route``, beside sign-off
run S17) rebuilt the clock and global-route stages from P19's placement with the new group driver:

=================================  =======================  =======================
Figure                             C14, R32                 C15, R33
=================================  =======================  =======================
Setup WNS, clock stage             -69.6 ps                 -60.6 ps
Hold buffers, clock stage          3,982                    3,831
Setup WNS, global-route wires      -16.4 ps                 -8.5 ps
Setup TNS, global-route wires      -0.03 ns                 -0.03 ns
Hold WNS, slow and fast corner     +19.9 ps, +3.5 ps        +12.0 ps, +3.0 ps
Pins over the slew limit           3                        3 (worst 135 ps)
Clock latency, slow corner         354.1 to 747.1 ps        345.2 to 773.3 ps
Hold buffers, share of cell area   4,144, 2.90%             4,075, 2.83%
Overflow                           0                        0
=================================  =======================  =======================

The worst path runs from ``command_queue[3]`` into ``u_slice0``, whose launching register is clocked at
758.7 ps against the slice pin's 288.2 ps. A separate session that routed R33's database globally again from
scratch gave the group driver's loads 58.6 to 88.3 ps of slew at SS. R33 has not been routed in detail.

Sign-off run S17 and flat timing
--------------------------------

S17 (commit b66c37a, 8 jobs, recorded) signed off R32's routed top, whose clock stage is C14's, not the
changed one of C15. It gives SIGNOFF FAIL with 21 checks passed::

    SIGNOFF FAIL rqc (not signed off): 21 passed; failed: levels; open: routing, ir, drc, lvs, slack, clocks, electrical

=================================  ======================================  ======================================
Check                              S9 (R20, commit e8db3f4)                S17 (R32)
=================================  ======================================  ======================================
Setup, SS                          -186.0 ps, 277 endpoints                -60.5 ps, 97 of 36,162, TNS -1.66 ns
Hold, SS / TT / FF                 -54.1 / -48.7 / -44.1 ps                met / -8.5 / -15.2 ps (105 at FF)
Pins over 120 ps, SS               1,591 (worst 1.074 ns)                  9 (worst 215.1 ps)
Port registers beyond the window   47 of 1,772 (51.8 ps)                   273 of 1,777 (57.4 ps, window 47.2 ps)
Register clock pins over 60 ps     11 at TT (77.4 ps)                      9 at TT (80.0 ps)
IR drop, VDD / VSS                 1.72% / 1.93%                           1.71% / 1.92%
LVS shorts                         79                                      66
DRC markers judged (227 windows)   32 in 9 rules                           39 in 8 rules
Power                              -                                       337.6 mW
=================================  ======================================  ======================================

Every DRC marker, LVS short and routing-check item stands at one of the router's 1,045 open violations,
mostly at x = 21 to 40 um, y = 206 to 236 um among the ingress hold buffers and at x = 227 to 255 um beside the
slices' east edge. The worst setup path runs from ``u_ingress0/read_select[4]`` to
``u_distributor/rec_data[440]``, and its wires take 137 ps, 72 ps and 95 ps at three hops through that west
area. The hold misses are ingress inputs (``ingress0_hit_distance[98]`` to ``u_ingress0/e0_record[436]``,
-15.2 ps at FF), whose registers are clocked about 80 ps after the port reference at FF on the routed wires. The
worst slew pin is the input of ``clkbuf_u_slice1_1``, a slice branch buffer. The levels check fails because
the slice's sign-off run S13 predates a change to ``rtl/rqc.sv`` (commit c49860c), which the slice's bench
reads through the top. The slice's sign-off ran again after S17 on the same database (run S18, commit
b66c37a, recorded) and gives SIGNOFF PASS with 28 checks, setup +8.9 ps and hold +7.7 ps, as S13 did.

The project's own checks on R32's database: the floorplan check passes; the clock report gives registers at
664.9 to 777.3 ps and skew 112.5 ps at SS (fails against 90 ps) and 67.1 ps at FF (passes), port registers
within 100.6 ps at SS, and an SLVT share of 2.1% at the top and 1.2% flat. Flat timing on S17's and S13's
parasitics gives functional setup -60.5 ps at SS and +206.9 ps at FF, functional hold met at SS and -16.0 ps
at FF, and shift hold -56.1 ps at SS and -39.9 ps at FF on ``scan_en`` into ``u_reset.core_sync``.

.. image:: images/rqc_routed_R32.png
   :width: 400

B0 ECO on the slice of run R23
==============================

The B0 ECO (``eco/eco.tcl``) ran on the routed slice of run R23 with the extracted parasitics of its sign-off
run S13, against the B0 limits of ``eco/b0.sdc`` (10 ps hold uncertainty, 90 ps transition). Each round
repairs slew, hold and setup, legalizes the new and resized cells around the locked A0 cells, and routes the
changed nets again. Some runs were made beside the top's detailed routing (run R27), which holds up to 30 GB,
on 4 threads for memory, and none is recorded as the B0 slice of a full build.

Run E2: sign-off's parasitics half read
---------------------------------------

E2 (12 threads) read the parasitics as the earlier trial on R21 had, and its first round measured setup
+18.7 ps, against sign-off's +8.9 ps on the same wires. 791 of the slice's nets had no parasitics: the clock
tree names its buffers and nets after the gated nets, and the database keeps their slash escaped
(``clkbuf_0_u_line\/line_clk``), while sign-off writes it bare with ``|`` as the divider::

    [WARNING STA-1648] .../SS.spef line 2285758, instance clkbuf_leaf_18_u_line/g_entry\[2\].entry_clk:Y not found.

E2 was stopped. The ECO now reads a copy of each corner's file with ``/`` as the divider and those 1,540
names escaped, and fails if any loaded net is left without parasitics. Its first round then measures setup
+9.0 ps, as sign-off does.

Runs E3 to E6: the third round stops
------------------------------------

=========  ==================================================  ==================================================
Round      E3 and E6 (12 threads)                              E4 and E5 (4 threads)
=========  ==================================================  ==================================================
1          hold +2.7 ps, setup +9.0 ps, 48 pins over 90 ps      as E3
2          hold +3.4 ps, setup +8.1 ps, 14 pins over 90 ps      as E3
3          hold +3.3 ps, setup +13.9 ps, 1 pin over 90 ps       hold +3.3 ps, setup +15.7 ps, 1 pin over 90 ps
=========  ==================================================  ==================================================

Each figure is taken at the start of its round at the slow and fast corners together, on the wires that the
round before left (the first on A0's), with B0's 10 ps hold uncertainty. All four runs stopped in the third
round's slew repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire9910/Y' and net 'net9895'
    at grid (159885, 37905): found route to 1 pins, expected 23

The repair builds its buffer trees from the global router's routes, and an earlier round's new net has only
part of a route. Estimating the changed nets from placement from the second round on (E4 before the router's
incremental start, E5 after it) and clearing the router's guides at each round (E6) did not change that, so
the repair does not take its trees from the parasitics source or the guides. The round count is now two, which
leaves the one pin over 90 ps that the third round would have mended; a round in a process of its own, whose
router starts empty as the first round's does, is the next change.

Run E7 and sign-off run S14
---------------------------

E7 (commit 705face, ``make slice-b0 slice-b0-checks`` with S13's parasitics, 12 threads) ran the two rounds
and finished with no router violation. Its own checks, on the B0 wires with B0's limits:

=============================================  ================  ================
Figure                                         A0 (R23, S13)     B0 (E7)
=============================================  ================  ================
Setup WNS, slow corner                         +8.9 ps           +13.9 ps
Hold WNS, fast corner (5 ps and 10 ps)         +7.7 ps           +3.3 ps
Worst data-net transition, slow corner         not measured      91.8 ps (hold12269/A), 1 pin
Hold buffers, share of cell area               1,870, 2.23%      1,873, 2.23%
ECO's own hold buffers                         -                 3 (0.2 um2)
Cells added and resized                        -                 129 added, 20 resized
Instances moved, of A0's 40,202                -                 7 (0.017%), all resized
Equivalence with A0's netlist                  -                 proved
=============================================  ================  ================

The B0 sign-off run S14 (commit 705face, 8 jobs, recorded) gives SIGNOFF FAIL with 28 checks passed, frozen,
equiv, slack, LVS and DRC among them, and the one pin over the SDC's 90 ps in its electrical check::

    FAIL  electrical   11 of 13 items passed, 81 s
            fail slew/func/SS: 1 pins over; worst hold12269/A 0.09177 ns (at most 0.09)

Setup +13.9 ps and hold +3.3 ps there equal E7's own figures, and power is 65.0 mW.


Run E8: one session a round
---------------------------

E8 (commit ca522b0's scripts with ``ECO_ROUNDS = 4`` and a 10% slew margin, 12 threads) ran each round in an
OpenROAD session of its own on the last round's database. Its first try crashed in the second round's router,
which found a net unconnected on a database written after extraction::

    Error: checkConnectivity break, net line_data[121]

Each round now writes its database first and extracts the parasitics for the next round only then, and the
second try ran three rounds through, each routed to no violation. Each round started at:

=========  ============  ============  =====================
Round      Setup (SS)    Hold (FF)     Pins over 90 ps
=========  ============  ============  =====================
1          +9.0 ps       +2.7 ps       48
2          +8.1 ps       +3.4 ps       14
3          +14.2 ps      +3.4 ps       1 (hold12269/A, 92.1 ps)
4          +9.8 ps       +3.4 ps       1 (hold12269/A)
=========  ============  ============  =====================

The fourth round's slew repair stopped on the same fault as before, now on an A0 net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire9910/Y' and net 'net9895' at
    grid (159885, 37905): found route to 1 pins, expected 23

The pin that stays over the limit is the input of an A0 hold buffer, reached by a 30 um wire from
``place4790`` (``BUFx3``, 14.0 fF, 80.9 ps at its output). The slew repair finds it within its 10% margin
in every round, while the extracted wire gives 92.1 ps. Run E10 found why: each net that a repair changes is
estimated with no wire at all. The margin was then raised to 20%, and the ECO ran three rounds.

Run E9
------

E9 (commit ca522b0's scripts, 12 threads) ran the three rounds with the 20% margin. The make recipe then
stopped, because its round loop returned the status of its last test when no round found the limits met,
and the finish step was run by hand with the same settings. The loop is mended. The wider margin repaired more
in the first round (1,947 nets routed again against E8's 262), and the rounds started at:

=========  ============  ============  =====================
Round      Setup (SS)    Hold (FF)     Pins over 90 ps
=========  ============  ============  =====================
1          +9.0 ps       +2.7 ps       48
2          +3.2 ps       +2.1 ps       44
3          +3.0 ps       +4.0 ps       3
final      +2.6 ps       +4.2 ps       2 (worst 102.6 ps)
=========  ============  ============  =====================

Every round routed to no violation, and 1,875 hold buffers stand in the netlist. Two pins still exceed 90 ps,
so the B0 slice was not signed off again, and its own checks were not run on E9. The summary's
``slew_worst_over_limit 1.140`` is the worst slew as a multiple of its limit, and the figure was at first read
as 1.1 ps over. The two pins stand at 102.6 ps (``g_bank[1].u_bank.u_low.write_data[23]$_DFF_P_/D``) and
92.8 ps (``wire13474/A``), both behind buffers that the ECO added.

Run E10: the changed nets estimated with no wire
------------------------------------------------

E9's worst pin sits at the end of a 22.5 fF wire from ``wire12774`` (``BUFx4``, new in the ECO) to a bank
write flop 27 um east of it. The route, and the global route's guide before it, runs down to y = 44 um, east
on M6 to x = 69 um and back, about 140 um in all. Each round's log shows why the repair did not see such a
wire::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The rounds read the extracted parasitics and made no estimate, so every net that a repair changed or made was
timed with the kit's wire load model, which has no wire. The repairs now estimate from placement, set up
before the extracted parasitics are read (estimating from the global routes instead stopped on RSZ-0074 at
the scan enable net ``net9895``, with a route to 22 of its 23 pins, and on EST-0104 when the estimate came
after the read). E10 (this change, 12 threads, S13's parasitics, outside make in a folder of its own, rounds
and finish run by the same commands as make) started its rounds at:

=========  ============  ============  =====================
Round      Setup (SS)    Hold (FF)     Pins over 90 ps
=========  ============  ============  =====================
1          +9.0 ps       +2.7 ps       48
2          +11.4 ps      +3.0 ps       15
3          +11.5 ps      +3.5 ps       5
final      +3.5 ps       +4.2 ps       5 (worst 98.2 ps)
=========  ============  ============  =====================

The first round's second slew repair found 3 violations where E9's found 39. Four of the five pins left are
the loads of one new net (``wire13489``, ``BUFx3``, 16.7 fF of wire for 23 um between its pins), and the
fifth is ``wire12729/A`` at 91.5 ps. Both nets' guides again leave the band at y = 57 to 62 um between
x = 31 and 55 um, one down to y = 40 um and one up to the die's north edge.

Runs E11 and E12
----------------

E11 ran E10's third round again with no routing capacity held back (``ROUTING_ADJUSTMENTS`` of 0 on every
layer), so that the few rerouted nets could take the direct way. Its detailed routing stopped on a pin it could
not reach, on a net the round had not changed::

    [ERROR DRT-1231] Pin u_transpose/block[317]$_DFF_P_/D does not have access point

E12 added a fourth round to E10. It started at 5 pins over the limit and ended at the same 5, at the same
slews: the repair estimates the detoured nets from placement as short, so it leaves them as they are.

The rounds now size a buffer that drives a load pin over the limit on the extracted wires up to ``BUFx8`` of
its threshold voltage before they repair. On E12's final wires this picks ``wire13489`` and ``place5080``, the
drivers of the five pins.

Run E13
-------

E13 (commit b02b95b, ``make slice-b0 slice-b0-checks`` with S13's parasitics, 12 threads) sized up 19 buffers
in the first round and 11 in the second, and the rounds started at:

=========  ============  ============  =====================
Round      Setup (SS)    Hold (FF)     Pins over 90 ps
=========  ============  ============  =====================
1          +9.0 ps       +2.7 ps       48
2          +11.2 ps      +3.0 ps       22
3          +11.1 ps      +3.3 ps       1
final      +3.1 ps       +3.2 ps       1 (115.7 ps)
=========  ============  ============  =====================

The pin left is a staging macro's data input, ``g_bank[0].u_bank.u_high.u_macro/wdata_in[19]``, behind
``place6566``. That A0 ``BUFx2`` became a ``BUFx3`` in the first round and a ``BUFx8`` in the second, moved
0.27 um, and its output net was routed again. The new route carries 20.7 fF and 49.2 ps of wire delay for the
26 um between the buffer and the pin, so the far end sees 115.7 ps where the buffer's output gives 58.7 ps. A
resized cell's nets are routed again, so sizing up does not keep a wire, and a stronger driver does not mend a
resistive detour. The round that found it had no stronger buffer to give. Every detoured net met in E9 to E13
joins two points between x = 27 and 61 um at y = 56 to 65 um and is routed far out of that area, which points at
routing congestion there in the A0 slice. Its congestion map was not read in this work.

=============================================  ================  ================
Figure                                         A0 (R23, S13)     B0 (E13)
=============================================  ================  ================
Setup WNS, slow corner, functional             +8.9 ps           +10.7 ps
Hold WNS, fast corner (5 ps and 10 ps)         +7.7 ps           +3.2 ps
Worst data-net transition, slow corner         not measured      115.7 ps, 1 pin
Hold buffers, share of cell area               1,870, 2.23%      1,875, 2.20%
ECO's own hold buffers                         -                 5 (0.4 um2)
Cells added and resized                        -                 1,077 added, 132 resized
Instances moved, of A0's 40,202                -                 69 (0.172%), all resized
Equivalence with A0's netlist                  -                 proved
=============================================  ================  ================

The B0 sign-off run S15 (commit b02b95b, on E13, 8 jobs, recorded) gives SIGNOFF FAIL with 28 checks passed,
frozen, equiv, slack, LVS and DRC among them, and the one pin in its electrical check::

    FAIL  electrical   7 of 13 items passed, 136 s
            fail slew/func/SS: 1 pins over; worst g_bank[0].u_bank.u_high.u_macro/wdata_in[19] 0.1157 ns (at most 0.09)

Setup is +11.4 ps, hold +3.2 ps and power 65.1 mW there.

Trial T1: where the detours come from
-------------------------------------

T1 ran E13's first round from a copy of ``eco/eco.tcl`` that stops after the global route (commit 52ba306,
2 threads), with the settings below given on the command line. For each net that the round routes again it
measured the length of the global-route guides beyond the half perimeter of the net's pins.

=========  ===========  ==================================  =========  ===========  ===========  ==========
Slew       M5 and M6    Slew repair                         Nets       Nets 20 um   Nets 40 um   Longest
margin     adjustment                                       routed     out of       out of       excess
                                                            again      their way    their way
=========  ===========  ==================================  =========  ===========  ===========  ==========
20%        0.10         717 found, 1,002 buffers, 97 sized  1,918      96           25           93.1 um
20%        0            as above                            1,918      50           12           57.3 um
10%        0            101 found, 112 buffers, 3 sized     258        5            0            35.6 um
5%         0.10         33 found, 35 buffers                113        16           0            35.6 um
5%         0            33 found, 35 buffers                113        5            0            35.6 um
0%         0            3 found, 3 buffers                  52         5            0            35.6 um
=========  ===========  ==================================  =========  ===========  ===========  ==========

The first row is E13. Its worst net, ``net6566``, is 32.7 um long in A0 and crosses the two abutted bank
macros at x = 33.8 to 50.5 um on M6 from ``place6566`` at x = 59.4 um, in the channel beyond them. In E13's
first round its guides run south of the macros to y = 41 um and back, 119.1 um in all. Every unchanged net is
timed on its extracted wire, so the slew margin only covers the placement estimate of the nets that a round
makes. At 20% the slew repair changed 717 nets whose pins stood between 72 and 90 ps, and the 1,918 nets then
routed again competed for the same M6 tracks over the macros. The ECO now repairs slew with a 5% margin, and the
slice's rounds route with the full capacity of M5 and M6, since A0's detailed routes there already use the
tracks that the flow's global route holds back.

Trial T2
--------

T2 ran ``make -f eco/level.mk LEVEL=rqc_slice b0 timing checks`` at commit 19e8352 on S13's parasitics, with
3 threads beside the top's detailed routing, so it is not the record of a full build. The first round sized up
19 drivers, added 35 buffers for slew and 3 for hold, and routed 113 nets again with no router violation left.
The second round found every limit met and ended the ECO. ``place6566`` was not changed and keeps its A0 wire.

=============================================  ================  ================  ================
Figure                                         A0 (R23, S13)     B0 (E13)          B0 (T2)
=============================================  ================  ================  ================
Setup WNS, slow corner, functional             +8.9 ps           +10.7 ps          +15.9 ps
Hold WNS, fast corner (5 ps and 10 ps)         +7.7 ps           +3.2 ps           +3.6 ps
Worst data-pin transition, slow corner         not measured      115.7 ps          85.2 ps
Pins over 90 ps, both corners                  not measured      1                 0
Hold buffers, share of cell area               1,870, 2.23%      1,875, 2.20%      1,873, 2.23%
ECO's own hold buffers                         -                 5                 3
Cells added and resized                        -                 1,077 and 132     38 and 20
Instances moved, of A0's 40,202                -                 69 (0.172%)       15 (0.037%)
Equivalence with A0's netlist                  -                 proved            proved
=============================================  ================  ================  ================

The T2 figures come from the ECO's own timing in OpenROAD. T2 was not signed off.

The slice's placement still drives 122 of the macros' 1,168 input pins from more than 20 um away, most of them
across a bank's macro pair from the next channel (the read addresses of bank 0's low macro from x = 51.7 um,
for example). A0 meets 120 ps on them, and T2 meets 90 ps, but a later ECO that changes those nets depends on
the M6 tracks over the macros.

Run E14 and sign-off run S16
----------------------------

E14 is the B0 slice of the flow: ``make slice-b0 slice-b0-checks`` at commit 19e8352 with S13's parasitics, on
12 threads (under ``nice``, beside the top's detailed routing). It gave T2's figures to the last digit: one
round of repair, 113 nets routed again with no router violation left, and a second round that found every
limit met.

Its sign-off run S16 (commit d793eba, 8 jobs, recorded) gives SIGNOFF PASS with 29 checks passed::

    PASS  electrical   13 of 13 items passed, 107 s
    PASS  frozen       6 of 6 items passed, 141 s
    PASS  lvs          7 of 7 items passed, 185 s
    SIGNOFF PASS rqc_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================================  ================  ================  ================
Figure                                         A0 (R23, S13)     B0 (E13, S15)     B0 (E14, S16)
=============================================  ================  ================  ================
Setup WNS, slow corner, sign-off               +8.9 ps           +11.4 ps          +15.6 ps
Hold WNS, fast corner, sign-off (5 and 10 ps)  +7.7 ps           +3.2 ps           +3.6 ps
Worst data-pin transition, SS / TT / FF        not measured      115.7 ps at SS    85.2 / 73.1 / 72.7 ps
Pins over 90 ps                                -                 1                 0
Hold buffers, share of cell area               1,870, 2.23%      1,875, 2.20%      1,873, 2.23%
ECO's own hold buffers                         -                 5                 3 (0.2 um2)
Cells added and resized                        -                 1,077 and 132     38 and 20
Instances moved, of A0's 40,202                -                 69 (0.172%)       15 (0.037%)
Equivalence with A0's netlist                  -                 proved            proved
Power                                          65.0 mW           65.1 mW           65.0 mW
Sign-off                                       PASS              FAIL              PASS
=============================================  ================  ================  ================

The 15 moved instances are the buffers sized up to ``BUFx8``. The hold-buffer share counts every hold buffer in
the B0 netlist over the slice's standard-cell area (6,113.8 um2 in the flow's count), with the ECO's own beside
it. Survivors of the mutation check and the DRC markers in rules that stock blocks break are as in S13.

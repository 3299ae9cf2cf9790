Top rebuilt on the new slice: repeater channels, pin keep-outs and the clock trunk
==================================================================================

The top was rebuilt from its floorplan on the slice of run R22 (views with the same LEF as R23's) with
three floorplan changes:

- the channels between and below the slices keep their rows. A hard blockage keeps the global placer out,
  and the resize stage makes it soft, so that repair can put repeaters on the wires that cross the slice
  column, which run S9 had left buffered only at the column's two sides (1,591 pins over the slew limit);
- the rows level with each slice's pins stop 4.5 um short of the slice's halo on both sides, so that the
  wires into about 570 pins an edge turn clear of cell pins (specification, section Floorplan);
- the trunk's lane and each slice clock branch stand west of that band, and each branch ends in a ``BUFx12``
  beside the slice's clock pin instead of up to 60 um away (run S9 had 162 ps of slew at that pin).

Runs C9 and C10: two clock trials, not kept
-------------------------------------------

Before the slice of run R22 existed, the tree was tried twice on a trial placement of the top that read the
placed slice's views, with the slice's insertion delay set by hand to 330 ps (4 and 6 threads, outside the
recorded flow; the slice branches of that view are meaningless, because the placed slice's clock pin carries
its whole unbuffered clock net). C9 gave the clock gates roots of their own on the split and crossed the
middle channel with a chain of ``BUFx12``; C10 also cut the east strip into a north and a south half. Late
clock arrival before balancing, slow corner::

    C9    u_ingress0  3874 flops  443.8 to  476.8 ps     u_write_buffer  519 flops  664.4 to  772.3 ps
          clock balance: 16406 registers, 443.1 to 772.3 ps, target 768.3 ps
    C10   clock trunk root clkbuf_trunk_east_north: 2 sinks
          clock balance: 16406 registers, 442.0 to 792.3 ps, target 788.3 ps

Neither came out earlier than run C8's 457 to 733 ps: the east strip's free-running registers stand almost
all in its south half, and the write-data buffer's gated subtree, 519 flops over the height of the macro
column, sets the 99th percentile to which the balancing pads every other register. The trunk went back to
C8's structure.

Runs P17, C11 and R24: placement, clock tree and global routing
---------------------------------------------------------------

P17 placed the top with setup -0.8 ps at the slow corner (ideal clocks, placement estimates), at 65.2% with
71,713 instances. The picture shows repeaters standing in the channels. The floorplan check of the placed
database fails on 23 logic cells that legalization put into the channel rows, since the detailed placer
ignores soft blockages (design review DR24).

C11 built the tree. Before balancing the west strip's registers arrived at 459.5 to 494.9 ps and the east
strip's at 583.5 to 778.3 ps, the write-data buffer latest (mean 763.5 ps). Balancing moved every register
to 745.8 to 778.1 ps (mean 768.1 ps). The shortest slice branch arrived at 340.0 ps, so the slice pins, at
429.4 to 431.8 ps against a target of 420.9 ps, were padded with 3 to 6 delay buffers. The tree is thus
about 70 ps longer than the specification's target of 700 ps, for the reason C9 showed.

R24 routed globally with no overflow after 25 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             1829635        729016           39.84%             0 /  0 /  0
    M5             1633951        496063           30.36%             0 /  0 /  0
    Total          8639508       2111366           24.44%             0 /  0 /  0

==========================================  ======================  ======================
Figure, global routing stage                P15 (run S9's top)      R24
==========================================  ======================  ======================
Setup WNS, slow corner                      -204.1 ps               -321.1 ps
Setup TNS, slow corner                      not recorded            -2.09 ns
Worst setup between registers               not recorded            -69.4 ps
Hold WNS, slow and fast corner              -30.1 ps, -41.7 ps      -9.8 ps, -35.7 ps
Pins over the slew limit                    not recorded            101 (worst 740 ps)
Hold buffers, share of cell area            not recorded            8,606, 4.52%
==========================================  ======================  ======================

The worst setup paths are the functional-mode paths from the top's own chain ends in the east strip to their
scan ports below the west strip (``scan_out[19]``, -321.1 ps), which the shift mode times at 10 ns. Between
registers 108 endpoints miss, by at most 69.4 ps: ``flush_req`` (-58.5 ps), the commands into ``u_slice0``
(``restart_queue[0]`` -50.2 ps) and the ingress take logic of ``u_ingress1``. Of the 101 pins over the slew
limit, 62 are in the distributor beside the slices' record pins; the worst, 740 ps, is a repair buffer's
input. No ingress input misses hold on these wires. The 1,235 hold misses are boundary paths out of the
slices, 1,082 of them into the arbiter's ``boundary_data`` registers, worst at the fast corner::

    Startpoint: u_slice2 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_distributor/credit_ok[2]$_SDFF_PN1_
                20.8    4.3  246.2 ^ u_slice2/core_clk (rqc_slice)
         2   11.9   20.3  222.1  468.3 v u_slice2/rec_credit (rqc_slice)

The slice pins are clocked the slice's insertion delay before the registers' mean at the slow corner, and at
the fast corner the slice's tree is shorter against the top's than at the slow one (205.8 against 347.6 ps),
so its outputs change early there.

Run R25: detailed routing
-------------------------

R25 routed R24's database in detail (``make top-final``, 12 threads, beside the slice's sign-off run S13 for
its first 24 minutes) and was stopped at the end of the working session after three iterations::

    [INFO DRT-0199]   Number of violations = 71864.      (iteration 0, 29 min 27 s)
    [INFO DRT-0199]   Number of violations = 28541.      (iteration 1, 35 min 48 s)
    [INFO DRT-0199]   Number of violations = 27319.      (iteration 2, 36 min 40 s)

Run R20 on P15's placement had left 54,780, 16,825 and 15,916 after the same iterations, so this routing
converges more slowly, not faster, in spite of the keep-out bands. The router writes where its violations
stand only when it ends, so the cause is not known: the repeaters and the 23 logic cells in the channel rows,
whose pins now sit under the wires that cross the column, and the slice pins two tracks apart are the first
suspects. The next run reads the violation map at the end of iteration 0 (``ROUTE_END_ITERATION = 0``, about
30 minutes) before the full route.

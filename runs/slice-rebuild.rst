Slice rebuild with port buffers
===============================

Run S2 on the routed slice of run R2 failed two checks: hold on five input-port paths (-4.3 ps at the fast
corner) and electrical (slew up to 131.7 ps on 32 pins, and 62 input ports that met logic with no buffer).
The slice was rebuilt from synthesis three times, each on a fresh machine's empty build folder, with
``make slice-final slice-abstract`` on 8 threads.

Run R3: port buffers after global placement, hold margin 20 ps
--------------------------------------------------------------

``flow/port_buffers.tcl`` put a ``BUFx4_ASAP7_75t_L`` at each of the 946 ports whose net met a cell other
than a buffer or a flop (2,077 AO21 of the input buffer's ring write, 407 output inverters behind the scan
flops' QN, and the rest), placed at the pin after global placement. The slew margin was raised from 10 to
20% and the hold margin from 10 to 20 ps. The clock tree stage then needed 9,984 hold buffers (5,663 in run
R1 at 10 ps) and left the slice at 64.7% utilization, and global routing was still removing overflow after 27
extra iterations, so it was stopped. The buffers stood in a wall along the west edge, where the record pins
already crowd the first column of routing cells (run R1).

Run R4: buffers before global placement, hold margin 15 ps
----------------------------------------------------------

The port buffers were then inserted before global placement, unplaced, so that the placer spreads them
(1,072 buffers, since synthesis leaves more ports on logic than placement does), and the hold margin was set
to 15 ps. The slice routed: no overflow at global routing (M2 45%, M3 33%, M4 37%, M5 11%, M6 22%), and
detailed routing ended with 0 violations after 7 iterations in 36 minutes (13,580 after the first). The flow's
own extraction gave +13.2 ps setup and +6.3 ps hold at the fast corner.

Its sign-off run S4 (commit of this record's parent, not recorded in the runs table's figures) showed a fault
in the output-port buffers: the buffer was put between the port's original net and a new net that took the
port, so the written netlist gave the port's name to the buffer's input net as well. Sign-off reported 533
combinational loops, 533 nets with drivers that can fight, and every output different from the RTL in
``equiv`` and ``rtl``. The buffer now drives the port's own net and the logic moves to the new net. The same
run showed that slack passes (the pending row for it is no longer needed) and that slew still fails on 18
pins up to 144.9 ps: the worst is one net of 17 loads over 40 um (``place5292``, a ``BUFx5``), which the
flow's own extraction also puts at 144.9 ps, so the miss is visible to the flow after routing but not at
global routing, where the repair ran. Slew repair now runs at a 35% margin, once more after the hold repair,
and again on the routed wires after global routing until no pin is over the limit.

Run R5: output buffers on the port's own net
--------------------------------------------

Run R5 rebuilt the slice from global placement with the corrected output buffers and the 35% slew margin at
placement and the clock tree, but global routing ran before the repair on routed wires was added. Detailed
routing ended with 2 violations after 64 iterations (52 minutes), and the flow's extraction counted 18 pins
over the slew limit, up to 133.3 ps. The three worst (``hold15895/A``, ``hold12339/A`` and the ``QN`` of
``g_bank[1].u_bank.u_low.write_data[19]``) were already over the limit at global routing, on nets that the
hold repair had made and that had only placement estimates when the slew was repaired. No sign-off run was
made on it.

Run R6: slew repair on the routed wires
---------------------------------------

Run R6 rebuilt the slice from resizing with the scripts of commit 0cbcaa7. At global routing the first round
of slew repair on routed wires found no pin over the limit (worst 91% of it); detailed routing ended with 0
violations. The flow's extraction gives:

==============================  ===========================
Figure                          R6, flow's extraction
==============================  ===========================
Setup WNS, slow                 +15.3 ps
Hold WNS, slow / fast           +22.2 / +5.6 ps
Pins over the slew limit        0 (worst 88.8% of it)
Cells, utilization              43,028, 64.1%
Hold buffers, clock buffers     7,275, 1,237
Port buffers                    1,072
==============================  ===========================

Its sign-off run S6 (``signoff run signoff/rqc_slice.toml -j 7 --record``, with the two slice rows taken off
``signoff/pending``) gives **SIGNOFF PASS** with 27 checks passed and 7 not applicable: setup +22.4 ps and hold
+5.6 ps at the worst corner, electrical, clocks, equivalence, DRC, LVS, IR drop, power (65.1 mW), gate
simulation, coverage and mutants among them. The first run on R6 failed only because the two pending rows
no longer had a miss under them. The summary is in ``excerpts/S6_slice_signoff.txt`` and the worst path of
each mode and corner in ``excerpts/S6_slice_signoff_paths.txt``.

The project's own checks on R6: the floorplan check passes (routed utilization 64.1%, not judged); the clock
report gives 306.9 to 363.8 ps of insertion delay and 56.9 ps of skew at the slow corner (limits 400 and 90),
178.8 to 221.4 ps and 42.6 ps at the fast corner, a port-register spread of 39.3 ps, and 0.4% SLVT; the scan
shift simulation on the final netlist passes all 14 chains (1,240 shift cycles).

The clock pin's ``max_clock_tree_path`` in the slow Liberty view is 319.3 ps, against 277.6 ps in run R4's
view: the slice's tree came out about 40 ps later, and the top's clock branches follow the view.

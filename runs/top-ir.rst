Top IR drop at the slices
=========================

Sign-off runs S9 and S17 measured the top's static drop at 1.71% on VDD and 1.92% on VSS against the top's
1.5%, both at the slices. This record reads where that drop arises (trial T5, on R32's routed top and S17's
power report) and gives the project's own check that stands in for sign-off's ir check at the top.

Where the drop arises
---------------------

Sign-off feeds each net over the top's 33 M7 pin shapes and gives each slice its own run's 65.02 mW, about
93 mA a net. Its current table for VDD (``ir/VDD.current.csv`` of S17) shows every slice's current entering
its 19 M6 pin stripes at one point, the stripe's midpoint (x = 144.348 um), and nowhere else along them::

    M6,133.3200,52.6720,M6,141.9600,52.6720,8.521e-05
    M6,141.9600,52.6720,M6,144.3480,52.6720,3.485e-03
    M6,144.3480,52.6720,M6,150.6000,52.6720,1.403e-03
    M6,150.6000,52.6720,M6,159.2400,52.6720,3.431e-05

Each stripe takes 4.89 mA from the two nearest M7 straps, 3.485 mA of it over the 2.39 um from the strap at
x = 141.96 um. That stretch of 0.288 um M6 at 0.38 ohm a square is 3.15 ohm, so it alone drops 11.0 mV of the
12.0 mV that sign-off reports, and the M7 straps and V6 arrays the remaining 1 mV. The voltage table names a
single node for the whole slice, on M1 at its center::

    u_slice3,VDD,M1,144.3480,52.6720,0.688018

OpenROAD's grid solver joins an instance's current to one node at the center of each of its pin shapes. For a
standard cell that is right. A slice's supply pins are stripes across its whole width, and its own grid draws
current off them at every M5 strap, one each 4.32 um, so the whole current of a slice never flows through the
middle of a stripe. The slice's own sign-off treats those stripes as ideal supplies (0.56% in S13), so the
stretch that carries the top's 11 mV belongs to neither level's real drop. This is a fault of the command's
model of a hardened block, so the top's ir item stays in ``signoff/pending`` as a ``tool:`` row.

Own check
---------

``scripts/ir_block_pins.tcl`` (``make -f flow/level.mk LEVEL=rqc ir_check``, and a step of ``make signoff``)
solves the same grid with the same solver, resistances and power: the top's M7 pins as sources, every instance
at the power of sign-off's workload (``power/instances.tsv``), each write-data and descriptor macro with the
specification's 0.8 mW added, and each slice at its own sign-off run's power. The only change is that the
slice's supply stripes are cut into pieces of 4.32 um in a copy of its abstract, so that the solver joins the
slice's current to one node a piece, along the stripes. With the stripes left whole (``PIECE_UM`` of 0) the
check gives sign-off's figures again and fails.

===========================  ==============  ====================  =======================
Worst drop, R32's top        sign-off S17    T5, stripes whole     T5, stripes cut at 4.32
===========================  ==============  ====================  =======================
VDD at the slices            1.71%           1.710% (fails)        0.011%
VSS at the slices            1.92%           1.919% (fails)        0.041%
VDD at the 64x64 macros      1.05%           1.050%                1.050%
VSS at the 64x64 macros      0.94%           0.936%                0.936%
VDD at the top's cells       0.55%           0.553%                0.553%
VSS at the top's cells       0.63%           0.627%                0.627%
===========================  ==============  ====================  =======================

The sign-off column is read from S17's voltage tables. On R34 with S19's power (337.6 mW), the check gives
1.050% on VDD and 0.936% on VSS at the write-data macros, 0.011% and 0.041% at the slices, and 0.556% and
0.620% at the top's cells. With the slices' current drawn along their stripes,
the top's worst drop is 1.05% at a write-data macro, within its 1.5%, and with the slice's 0.56% the two levels
take 1.6% of the 2.5% per rail. The 64x64 macros' own supply pins are stripes too, so their figure rests on the
same lumped model and is high rather than low. No grid change followed.

Not checked: current density (ASAP7's technology LEF has no limits), and the drop along a stripe between two
of the slice's M5 straps, which neither level's check models (about 0.4 mV by hand, for 0.26 mA spread over
8.64 um of stripe between two M7 crossings).

Sign-off's IR check again (run S20)
-----------------------------------

The tool's notes ask for every ``tool:`` row to be tried again. Run S20 ran sign-off's IR check alone on R34
(``signoff run signoff/rqc.toml --only ir``, signoff 1.6d, the version of S19): 1.7117% on VDD (12.0 mV) and
1.9213% on VSS (13.4 mV), both at u_slice3, with the same 33 M7 pin shapes a net as sources. The figures are
S19's to the digit, with the worst point again inside a slice, so the row stays as it was.

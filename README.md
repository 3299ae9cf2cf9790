# Hagfish-RQC

Hagfish-RQC is the ray-queue write combiner of one graphics cluster of a path-tracing GPU. It takes hit records from two
traversal units over credit-based ingress ports, four records per cycle each, appends them to 32 material queues, and
writes each queue to memory as structure-of-arrays lines over one AXI4 write master (512-bit data, 40-bit address).
A four-phase register port on its own clock gives each queue its ring and reports counts and status. The block is
built on ASAP7 for 1.06 GHz at the slow corner (SS, 0.63 V, 100 C) as a top level `rqc` that holds four hardened
copies of the slice `rqc_slice`, with 41 SRAM macros in all.

![routed slice](runs/images/rqc_slice_routed.png)

The routed slice (run R39, commit e4bc899; fillers not drawn): the eight staging macros stand in a row along the
north edge as four facing pairs, and the data flows from the record pins on the west edge to the line pins on
the east edge. The scan pins stand at the south end of the west edge.

## Status

Neither revision is signed off. The slice's R39 and R41, its B0 E17, and the top's R40, R42 and R43 and its
B0 attempts E18 and E19 are of the current RTL.

On the current RTL the slice is signed off. Run R41, built again from an empty build folder, repeats R39, and
its sign-off run S26 on the GDS with its pins drawn on their metal layers gives SIGNOFF PASS with 28 checks and
the figures below. Run R39 routed it with 0 violations, and its sign-off run S23
(recorded) gives SIGNOFF PASS with 28 checks: setup +21.4 ps at SS, hold +5.5 ps at FF, IR drop 0.76% against
the slice's 1.0%, 64.9 mW and the die-area goal met at 14,128 um2. The project's floorplan, clock and scan shift
checks pass on it. Its B0 (run E17) and B0 sign-off run S24 (recorded) give SIGNOFF PASS with 29 checks: the
worst data pin at 87.7 ps against 90 ps, setup +21.3 ps and hold +6.0 ps with 10 ps of uncertainty, 1,728 hold
buffers (2.07% of cell area, 1 of them the ECO's own), 9 of 39,842 instances moved (0.023%), every clock net's
wires equal to A0's and the netlist proved equivalent to A0's. The router's own report on E17 lists 37
violations that sign-off's routing and LVS checks do not find (Known weaknesses).

The top was last built in run R43 (commits e8485c5 and e8fba71): R42's detailed routing of commit e1f7845,
then the finish stage, the closing ECO and the routing again of the nets that its violations named (record
Closing ECO on the routed top). Its sign-off run S28 (recorded) gives SIGNOFF FAIL with 23 checks passed. Setup
is met (+6.7 ps at SS), the port registers are all inside the clock window, DRC passes in the windows that it
reads, and the whole-GDS spacing search passes. It fails on one short and one corner spacing in routing, the
same short in LVS (a wire of a net that the ECO held fixed runs through a clock gate that the ECO sized up and
moved), and on levels, because the slice's GDS had been streamed again since its sign-off run S26 (the slice's S29
on that GDS gives SIGNOFF PASS, and levels then passes). Open are
hold -2.6 ps at FF on 11 scan paths between write-data entries, 10 data pins over 120 ps and one register clock
pin at 67.1 ps at TT. IR drop read 1.24% and power 77.5 mW in S28 (the power also in `runs/signoff.csv`), but only because
the failed levels check left out the slices' own power, so IR stays a `tool:` row at S27's 1.73% and 1.93% (the project's own check: 1.03% and 1.24%). The
project's floorplan and scan shift checks and the whole-GDS spacing search pass on R43, its clock report gives
661.0 to 788.0 ps at SS with a skew of 127.0 ps against 90 ps (fails), and flat timing misses functional setup
by 0.1 ps at SS (on the register port's held write data), hold by 2.6 ps at FF and, in the shift mode, hold by
66.1 ps on `scan_en`. Against R42's S27, R43 clears the setup miss, the 388 port registers outside the window
and 102 of the 103 clock pins over 60 ps, cuts the hold miss from 16.1 to 2.6 ps and the slew misses from 27 to
10, and adds the short and the corner spacing.

The top's B0 has no result on the current RTL and has not run on R42 or R43. Its round on R40 (runs E18 and
E19) held only the clock nets' wires, so the router worked over the whole die in every iteration and stopped
twice on a pin without access point (DRT-1231). The closing ECO's way of routing, with every other wire held
fixed, has not been tried in the B0 round. `make signoff` has not run on a full build.

Sign-off's drc stands as a `tool:` row, because it reads only a sample of a large die's windows and its M1 to
M3 spacing rules miss gaps between wires of the smallest width. The project's search of the whole GDS
(`scripts/metal_spacing.py`) stands in. It finds every gap below each metal layer's smallest spacing, is run by
`make signoff` on every level, is seen to fail on its case in `make ci`, and passes on R41, R42 and R43 (record Metal
gaps outside sign-off's windows). Every pin is drawn on its metal layer as well as on the pin layer (Integration
Notes, section Hand-off views).

![routed top](runs/images/rqc_routed_R43.png)

The routed top (run R43, commits e8485c5 and e8fba71; cells drawn from its database, wires not drawn): the
four slices stand in a column between the west strip on the ingress side and the east strip on the AXI side,
beside the column of nine write-data macros. Flops are dark blue, other cells light blue and clock gates red.

| target | limit | measured | run |
|---|---|---|---|
| records per cycle, workload | at least 4.0 | 4.000 | testbench workload, S23 |
| lines per cycle, workload and single tag | at least 1.0 | 1.000 and 1.000 (three tags with random lane patterns) | S23 |
| mutants caught, all and control, slice | 85% and 70% | 93.3% and 90.0% | S23 |
| mutants caught, all and control, top | 85% and 70% | 96.7% and 95.0% | mutant run of the top configuration, commit c17f8c4 |
| slice outline | at most 14,200 um2 | 14,128 um2 (166.6 by 84.8 um) | S23 |
| top outline | at most 110,200 um2 | 110,140 um2 (288.9 by 381.2 um) | R42, S27 |
| slice cells at synthesis | at most 78,000 | 30,621 | R39 |
| top cells at synthesis, slices as blocks | at most 135,000 (target 90,000) | 53,994 | R42 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; setup +21.4 ps SS, hold +5.5 ps FF | S23 |
| slice IR drop | at most 1.0% | 0.76% (5.3 mV), 64.9 mW | S23 |
| slice insertion delay and skew, own report | at most 400 ps and 90 ps | 249.5 to 309.8 ps, 60.3 ps | R39 |
| scan shift through every slice chain | pass | 14 chains pass | R39 |
| slice hold buffers, share of cell area | B0 under 8% | 1,727, 2.07% | R39 |
| B0 slice: setup, hold at 10 ps | 0 ps or better | +21.3 ps SS, +6.0 ps FF | S24 |
| B0 slice: transition on data nets | at most 90 ps | 87.7 ps SS | E17 |
| B0 slice: hold buffers, A0's included | under 8% of cell area | 1,728, 2.07% (ECO's own: 1) | E17 |
| B0 slice: instances moved | at most 2% | 9 of 39,842 (0.023%), 34 added, 12 resized | E17 |
| B0 slice: clock nets' wires against A0's | unchanged | 1,279 of 1,279 unchanged | E17 |
| B0 slice: equivalence with A0's netlist | proved | proved | E17, S24 |
| B0 slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | S24 |
| top setup at placement, ideal clocks | 0 ps or better | -56.6 ps (a scan shift hop from u_arbiter to u_distributor, timed at the functional period by the flow) | R42 |
| top clock tree stage | 0 ps or better | setup -11.3 ps SS, hold -38.5 ps SS, -30.2 ps FF | R42 |
| top global routing | no overflow | 0 after every route; setup -14.7 ps SS, hold +18.3 ps SS, -2.1 ps FF, 2 pins over the slew limit | R42 |
| top detailed routing | no violations | 0 after iterations 0 to 9 | R42 |
| top setup and hold, finish stage's extraction | 0 ps or better | +5.5 ps SS, hold -2.6 ps FF, after the closing ECO and its reroute; 10 pins over the slew limit | R43 |
| top setup and hold, sign-off | 0 ps or better | +6.7 ps SS, hold -2.6 ps FF on 11 scan paths between write-data entries | S28 |
| top transition on data nets | at most 120 ps | 10 pins over, worst 140.5 ps SS | S28 |
| top port registers' clock window | within 47.2 ps of the mean | all 1,777 inside at SS, TT and FF | S28 |
| top register clock pins at TT | at most 60 ps | 1 over, 67.1 ps at u_arbiter/boundary_data[1970] | S28 |
| top routing, DRC and LVS in sign-off | none | routing 2 (a short and a corner spacing on M2), LVS 1 short; DRC none in 227 of 1,131 windows | S28 |
| metal gaps below the layers' smallest spacing, whole GDS, own search | none | none in the slice and the top | R41, R43 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 23 checks pass; routing, LVS and levels fail | S28 |
| top IR drop, sign-off and own check | at most 1.5% | 1.73% and 1.93% in sign-off (a `tool:` row), 1.03% and 1.24% in the own check | S27 |
| top clock tree, own report | at most 700 ps, skew 90 ps | 661.0 to 788.0 ps, skew 127.0 ps at SS | R43 |
| top flat timing | 0 ps or better | setup -0.1 ps SS, hold -2.6 ps FF, shift hold -66.1 ps SS | R43 on S28 and S26 |
| scan shift through every top chain, slices included | pass | 83 chains pass | R43 |
| B0 top sign-off | SIGNOFF PASS | not run: the top's B0 has no result on the current RTL | E19 |

The run names refer to `runs/runs.rst`, which gives each run's commit and record.

## Building

The project needs these installed tools: `signoff` (the sign-off command that judges every level), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with docutils. The ASAP7 platform
is read in place from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make -j4 ci` after a tool check |
| `make ci` | function checks (lock, design, bench, mutants) of both levels, the slice to placement with its stage, floorplan and scan checks, the four-state check, the metal spacing search on its two cases, and the early sign-off runs of both levels |
| `make` | A0 of both levels to GDS (the slice first, then the top on the routed slice's views), then B0 of both |
| `make signoff` | A0 of both levels, then `signoff run` in full on the slice (beside the top's last stages) and on the top (beside the project's own checks of the routed databases: floorplan, clocks and SLVT share, scan shift through every chain of both levels, the four-state check, the search of each GDS for metal gaps below the layers' smallest spacing, and the slice's B0 ECO from its A0 sign-off run's parasitics with its sign-off); then the top's IR check with each slice's current drawn along its supply stripes (`make -f flow/level.mk LEVEL=rqc ir_check`); then the top's B0 with its sign-off and the B0 floorplan and scan checks; then flat timing of each revision at both corners on the sign-off runs' parasitics; `build/signoff/summary.txt` lists each with its verdict |
| `make handoff` | the hand-off views of A0 and B0 at both levels in `build/handoff/NAME` (integration notes, section Hand-off views), with each level's pin order from `scripts/pin_order.py` |
| `make slice-STAGE`, `make top-STAGE` | one level up to a stage: `synth`, `floorplan`, `pdn`, `global-place`, `resize`, `place`, `cts`, `global-route`, `detail-route-start` (the first iterations of detailed routing as a stage of their own, which no level uses now), `detail-route`, `final` (database and GDS) or `abstract` (LEF and one Liberty view a corner) |
| `make scan-check-slice` | the scan shift simulation through every chain of the placed slice |
| `make xcheck` | the four-state simulation: no control output unknown after both resets |
| `make reg-port-check` | the register front end and core alone, across resets of either domain at four clock pairs |
| `make -f flow/level.mk LEVEL=rqc paths STAGE=global_place` | worst setup paths of one stage's database |

Every stage of the slice runs on 12 threads (`THREADS` in `flow/platform.mk`) and every stage of the top on 14
(`flow/rqc/config.mk`), since global placement and detailed routing repeat exactly only at one count on one
machine (the slice's router gave other results on a new machine, run
R39). The top's detailed routing took 2 h 56 min to iteration 7 in run R34 and holds up to 30 GB, so nothing
large may run beside it on a 47 GB machine, and the top's sign-off run takes about 2 h 15 min (S17, S25). On
the current machine (15 cores at 2.6 GHz) the slice builds in 50 minutes (run R39, whose detailed routing took
36 minutes) and its sign-off took 24 minutes on 3 jobs (S23), the top reached detailed routing in 1 h 42 min
from its floorplan and routed in 3 h 17 min on 12 threads (run R40), and in 62 minutes and 1 h 45 min on 14
(run R42), with up to 29.7 GB. An iteration of the top's B0 routing takes about as long as one of A0's (E19).

`make slice-b0` and `make top-b0` run the B0 ECO (`eco/eco.tcl`) on each level's routed A0 database, and
`make slice-b0-checks` and `make top-b0-checks` time B0 with its limits (`eco/b0.sdc`), prove its netlist
equivalent to A0's (`scripts/netlist_equivalence.py`), count the instances that moved
(`scripts/moved_instances.py`), compare every clock net's wires with A0's (`scripts/clock_wires.py`) and
report the hold buffers' share of cell area (`scripts/hold_buffer_share.py`). The ECO routes only the nets that
it changed and holds the clock nets' wires fixed while the router runs. When the router stops on a pin without
an access point (DRT-1231), the nets that it names lose their wires too and it runs again, up to four times.
Without `A0_PARASITICS_rqc_slice` or `A0_PARASITICS_rqc` (the `parasitics` folder of that level's sign-off
run, which `make signoff` passes), the ECO first extracts A0's parasitics with the sign-off command's
parasitics check. `make signoff` records a sign-off run as
PASS only on its SIGNOFF PASS verdict, and has not yet run with B0.

`eco/supply_clearance.tcl` cuts the top's M6 supply stripes back from the slices' east edges. It served the B0
of run R34's top, built before the top's grid kept its own halo from the slices, and runs at commit 2476e4d
(`ECO_SUPPLY_CLEARANCE_rqc = M6 0.25 0.15` in `eco/level.mk`). No level sets it now.

Every stage writes a database under `build/LEVEL/`, and each B0 step under `build/LEVEL_b0/`. A stage is
redone when the content of a project file that it reads changes, or the value of a setting that its scripts
read, and not when only a date changes, so a fresh checkout reuses the databases of an earlier build. Stamps
under `build/LEVEL/stamps/` and `build/LEVEL_b0/stamps/` hold the checksums and settings. Because they are compared when make runs, `make -n` lists every stage as due.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file; `rtl/macros/` holds the SRAM macro models |
| `tb/`, `model/`, `tests/cases/` | the testbench, the register port's unit bench, the Python reference model and the generated test cases with their generator |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD stage scripts and the settings of each level |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the floorplan, scan, clock, flat-timing, four-state and metal spacing checks, the hold-buffer share, moved-instance, clock-wire and netlist equivalence checks of the ECO, the pin order of the hand-off, and the report excerpt, congestion tile and routing violation tile generators |
| `eco/` | the B0 ECO: its script, its SDC additions and its make rules |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, their records, report excerpts and layout pictures |

## Known weaknesses

- At power-up `reg_rst_n` must have been low for 4 `reg_clk` cycles before `core_rst_n` rises, because the
  core samples the register front end's request as soon as it leaves reset (design review DR19). The register
  core's flag that marks a request as served has no reset for the same reason, so that a core reset never
  answers a request twice.
- After a `reg_clk` reset the front end sends a probe round the core before it takes a request, so the first
  access after the reset is acknowledged within 10 `reg_clk` cycles at the rated clocks, against 8 for every
  other plain access.
- Five mutants of the current draw survive (S23 and a mutant run of the top configuration at commit c17f8c4), none
  of which changes what the ports can see: a write-data buffer macro's write clock inverted (an entry is never
  read until two edges after its write), the line queue's idle term stuck busy at both levels (a line of the same
  set is then still awaiting its B response, so idle already reads busy), a bank write enable that is not reset (a
  repeated write lands only in slots whose strobes are low) and an early drain-queue write (it lands only in a
  free entry, which the push then overwrites).
- The reference model does not keep the old records that a shorter set later leaves in a line set that a
  discarded set's flush wrote, so a memory image checked at that point would fail on a correct design. No case
  checks it there.
- The SRAM wrappers rely on the macros holding their read data between reads, which the macros' abstract views
  do not state. Timing at every macro rests on a typical-only Liberty view and is an estimate.
- With 8 queues a slice, half of each staging macro and of the descriptor table is unused.
- The top's clock tree is longer than the specification's 700 ps (661.0 to 788.0 ps at SS in run R43, skew
  127.0 ps against the project's 90 ps), because the east strip's gated subtrees and the write-data macros set
  the balancing target (design review DR21), and it is balanced on placement estimates only (DR23), which hold
  the east strip's registers about 47 ps late against the west strip's on R40's extracted wires. A tree this
  long also asks for hold delay on every ingress input, which crowds the west edge (run R27).
- At the top each repair of the global-route stage is followed by a whole route of the level, which routes
  every net again and can take a repaired path round another way. In run R40 setup went from +10.3 ps after the
  stage's setup repair to -43.6 ps at its end (u_ingress1/candidate_slice[7] into u_distributor/rec_data), as
  it did in R37, and no setup repair follows the last route.
- The top's detailed routing stops after iteration 10 by its settings (iteration 7 up to R40). R42 ended clean
  after iteration 9 with 9 violations left after iteration 7, so a layout that needs more iterations would keep
  faults. In R34 it left 388 violations, 283 of them
  at the slices' east edge beside the top's own M6 VSS stripes, which pdngen started 0.104 um outside the slices
  (trial T9), and 51 among u_ingress0's second-level clock buffers in the west strip (trial T11). The top's grid
  now keeps a 0.25 um halo from the slices and each ingress port takes a half of the west edge's pin span, and
  run R40 left 81, none at the slices' east edge and 3 in the west strip, with 72 in one spot among
  u_axi_write's clock gates and the trees that the tree builder gave them. On the current machine the router's
  iteration 0 took 29 to 31 minutes (R34: 24.9) on 12 threads.
- The slice's B0 of run E17 ended its routing with 37 violations in the router's own report (25 cut spacing
  markers on V5 over the staging macros' row, 3 shorts), unchanged from its iteration 3 to its last, on the
  nets of its resized drivers and slew buffers. Sign-off run S24 finds no routing violation and no short on the
  same database, and the cause of the difference has not been traced. The router reached them on its second
  attempt, after a DRT-1231 stop had taken the wire off a scan-enable net as well.
- The second legalization that keeps logic out of the channel rows moves cells by up to 33 um (29 cells in run
  P18), some of them flops of the slice status reports that the placer had put in the middle of a channel.
- The slice's 20 ps hold budget on register-fed inputs assumes the top's launching register and the slice pin
  on their targets; where they are not, hold delay moves into the top's west strip (DR25).
- The pin keep-out bands beside the slices are 4.5 um, sized from every vertical track; the usable tracks
  would ask about 5.4 um (DR26).
- The top's own scan chains are cut into bands across the whole die, and the chains of the east strip end
  up to 250 um from their scan ports below the west strip; the scan pins are put below their chain ends, so
  their positions change with every placement (DR29).
- Sign-off joins each slice's whole current to the middle of each of its M6 supply stripes, so its IR figure
  at the top is high by about 11 mV (trial T5). The project's own check that stands in cuts the stripes at the
  slice's strap pitch and ties the pieces together as the solver ties an instance's pins, so it treats each
  stripe as one node per 4.32 um; the drop within a piece is not modelled (about 0.4 mV by hand). The 64x64
  macros' figure rests on the same lumped model and is high.
- The B0 ECO runs each round in a session of its own, since a third round in one session stopped on an incomplete
  global route of an earlier round's new net (RSZ-0074, runs E3 to E6). On the top its incremental global route
  did not end within 2 hours (trial T4), so the top's round routes its changed nets by a plain global route, which
  leaves every net that has a wire alone (trial T8). On the top the router still works over the whole die (run
  E19: 38,952 violations after iteration 0 in 34.5 minutes, against 54,745 in 29 to 31 in R40's routing), and its
  retry on DRT-1231 starts it again from iteration 0, so a stop costs the whole routing again; E19 stopped twice
  on data pins of nets that the round had not changed. With the clock wires fixed, the router cannot clear a
  violation against one of them. The 90 ps limit cannot be set in the B0 sign-off configurations beside the locked
  120 ps, so it is carried by `eco/b0.sdc`, and the moved-instance count, the hold-buffer share and the clock-wire
  comparison are the project's own scripts.
- A router started on a routed database kept its violations unchanged through two iterations (run R18), so a
  top route cannot be split over sessions, and it needs about 30 GB: beside a sign-off run on the 47 GB
  machine it was killed for memory (runs R19 and E18).
- The closing ECO holds every wire that it does not change FIXED, and the router does not check a held wire
  against a cell that the ECO moved or sized up. On R43 a held wire of `u_axi_write/net34879` runs through
  `u_axi_write/g_entry[60].u_gate.u_cell`, which the ECO sized up from `ICGx1` to `ICGx2` and legalization moved
  about 1 um, and sign-off reports it as a short in routing and LVS (S28). The nets whose held wires cross a
  changed cell's outline need to lose their wires too, which the flow does not do yet. The corner spacing on
  M2 between `candidate_record[506]` and `u_distributor/net53775` at (41.153, 215.361) um, in the west strip,
  was not traced.
- A detailed route of the closing ECO's few hundred nets on the held wires still works over the whole die:
  about 13 minutes an iteration on 14 threads (R43).
- The closing ECO's hold repair runs before its clock changes are routed, and the upsized clock gates of the
  write-data entries leave 11 scan paths between those entries 2.6 ps short of hold at FF (S28).
- One register clock pin, `u_arbiter/boundary_data[1970]`, reads 67.1 ps at TT in S28, and its cause was not
  traced.
- The metal spacing search measures only each layer's smallest spacing (18 nm on M1 to M3). The kit's larger
  spacings for short edges and line ends (25 to 31 nm on M1 to M3) are measured neither by the search nor by
  sign-off's deck.
- The layout pictures are drawn by `flow/layout_image.py` from the database, because the GUI image writer does not
  run headless here.
- The finish stage's threshold-voltage repair can cost setup with its hold swaps, since two cells of one path may
  take a slower threshold voltage in the same pass (R34: -1.4 ps on one endpoint), and it cannot mend the
  ingress hold paths whose hold and port buffers already have the slowest threshold voltage (S25 on R40: -4.4 ps
  at FF on 35 of them). It mends no slew. The closing ECO mends slew on its own estimates, and R43's routed wires left 10 pins over
  120 ps (S28).
- The flow marks `scan_en`'s own paths false, so their hold is never repaired, and flat timing in the shift mode
  misses hold on them (-66.1 ps at SS on R43, into u_distributor/rec_data[1543]).

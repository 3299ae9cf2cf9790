# Hagfish-RQC

Hagfish-RQC is the ray-queue write combiner of one graphics cluster of a path-tracing GPU. It takes hit records from two
traversal units over credit-based ingress ports, four records per cycle each, appends them to 32 material queues, and
writes each queue to memory as structure-of-arrays lines over one AXI4 write master (512-bit data, 40-bit address).
A four-phase register port on its own clock gives each queue its ring and reports counts and status. The block is
built on ASAP7 for 1.06 GHz at the slow corner (SS, 0.63 V, 100 C) as a top level `rqc` that holds four hardened
copies of the slice `rqc_slice`, with 41 SRAM macros in all.

![routed slice](runs/images/rqc_slice_routed.png)

The routed slice (run R23, commit 240371a; fillers not drawn): the eight staging macros stand in a row along the
north edge as four facing pairs, and the data flows from the record pins on the west edge to the line pins on
the east edge. The scan pins stand at the south end of the west edge.

## Status

Revision A0 is not signed off. B0 is built by `make` after A0 and signed off by `make signoff`; its ECO has run
on both levels, and the top's B0 (run E15) has not been signed off. The slice (run R23) is signed off: its sign-off runs S13 (commit 8da8c5d) and S18 (commit b66c37a, both recorded) give
SIGNOFF PASS with 28 checks, setup +8.9 ps at SS, hold +7.7 ps at FF, IR drop 0.56% against the slice's 1.0%,
65.0 mW and the die-area goal met at 14,119 um2. Its hold buffers are 1,870, 2.23% of its cell area, and the
project's floorplan, scan shift and clock checks pass on it.

B0 of the slice is signed off. Run E14 (`make slice-b0` from the A0 slice and S13's parasitics, commit
19e8352) and its sign-off run S16 (commit d793eba, recorded) give SIGNOFF PASS with 29 checks: the worst data
pin at 85.2 ps against 90 ps, setup +15.6 ps and hold +3.6 ps with 10 ps of uncertainty, 1,873 hold buffers
(2.23% of cell area, 3 of them the ECO's own), 15 of 40,202 instances moved (0.037%), 38 cells added and 20
resized, and the netlist proved equivalent to A0's.

The top of run R34 is the best routed top. Its global route (R33) gives the write-data macros' clock group a
`BUFx16f` driver, its detailed routing ran to iteration 7 (commit be9fa14, 2 h 56 min) and left 388 router
violations (R32: 1,045), most beside the slices' east edge where the line-bus pins leave them, and its finish
stage now mends setup and hold on the extracted wires by threshold-voltage swaps, which change no wire (commit
5219415; 1,190 faster and 310 slower cells). Its sign-off run S19 (commit 5219415, recorded) gives SIGNOFF FAIL with 21 checks passed:
setup -1.4 ps at SS on one endpoint, hold -8.7 ps at FF on 42 ingress inputs, 2 pins over 120 ps, 11 LVS shorts
and 7 DRC markers at the open router violations, 361 router markers in the routing check, 369 port registers
beyond the window at SS (59.3 ps against 47.2 ps) and 9 register clock pins over 60 ps at TT. Hold is met at SS
and TT (+13.0 and +1.6 ps). The levels check failed only because the pending list still held its row from S17,
which the check asks to remove (removed). Most router markers stand at x = 227.7 um, where the top's wires to
the slices' M4 and M6 line-bus pins come within spacing of the slice's own M6 supply stripes' ends and its
edge obstructions.

Sign-off reads the top's IR drop at 1.71% on VDD and 1.92% on VSS (S19, as S17), but it joins each slice's whole current to the middle of each of its
M6 supply stripes, and 11 of its 12 mV fall in 2.4 um of stripe that the slice never carries (trial T5, run record
Top IR drop at the slices). That item therefore stays open as a `tool:` row in `signoff/pending`, and the project's own
check `scripts/ir_block_pins.tcl` stands in: with each slice's current drawn along its stripes at its 4.32 um
strap pitch it gives 1.05% on VDD and 0.94% on VSS on R34 (S19's power), at the write-data macros, within the
top's 1.5%.

The project's own checks on R34: the floorplan check passes; the clock report gives skew 101.9 ps at SS against
90 ps (registers at 687.3 to 789.2 ps) and 51.5 ps at FF; flat timing gives setup -11.1 ps at SS (flush_req into
u_slice0), hold -19.8 ps at FF and shift hold -46.7 ps at SS on `scan_en` into the core reset synchronizer,
whose paths the flow marks false. The top's hold buffers are 4,075, 2.83% of its cell area.

The top's B0 has run once (run E15, commit 55677c5, record Top B0 on a routed top): one round on R34 with
S19's parasitics and the B0 slice's views. Its round routes the changed nets by a plain global route (the
incremental one did not end in trial T4), cuts the top's M6 VSS stripes back to 0.25 um from the slices' east
edges, and, after the router stopped on a pin of an unchanged net (DRT-1231), routes the whole top again on its
guides (3 h 20 min). It leaves 443 router violations against R34's 388: the slices' east edge is clean (4 against
330), and 425 stand in one 20 um tile of the west strip at u_ingress0's second-level clock buffers, where R34 had
51. Those detours lengthen other nets: on the finish stage's extraction 1,279 data pins stand over B0's 90 ps
(worst 330.8 ps), and after its threshold-voltage repair setup is -0.1 ps at SS and hold with 10 ps of
uncertainty -1.0 ps at FF. It keeps its hold buffers at 2.95% of cell area (322 its own) and moved 466
instances (0.506%).

Trial T9 found the cause of R34's east-edge violations: the top's own M6 VSS stripes, which pdngen started
0.104 um outside the slices under a VSS M7 strap that straddles their east edge, block the slices' M6 line-bus
pins beside them. The top's grid now keeps a 0.25 um halo from the slices (trial T10), and each ingress port now
takes a half of the west edge's pin span (trials T11 and T12: 21% fewer guides across the west strip's dense
band at placement); the top has not been built with either. Sign-off's IR check, run again alone as its notes
ask of every `tool:` row (run S20), gives the same 1.71% and 1.92%. `make handoff-rqc` built the top's A0
hand-off views from R34 and S19, which is not signed off.

Closure of the A0 design, the top's B0 sign-off, `make signoff` with B0, and the release stay open, and no
release has been made: a clean `make signoff` rebuilds both levels and signs off four configurations, which
takes longer than a working session (the top's detailed routing alone about 3 hours, each top sign-off run about
2 h 15 min). The top's figures above come from commits be9fa14 and 5219415 (R34, S19), 3e79634 (T7), 25c47a0
(T5), b66c37a (C15, R33, S17, T4), 6118f06 (S20, T8, T9, T10), 55677c5 (E15, T11) and b465682 (T12), the
slice's B0 from 19e8352 (E14) and d793eba (S16), and the slice's A0 from 8da8c5d (S13).

Every stage runs on 12 threads (`flow/platform.mk`), and every run recorded since R21 used that count, but
for the clock trials C9 and C10, the repair trial G1, the hold repair trials I1 and I2 and two B0 ECO runs of
the slice (E4, E5), which ran on 4 threads beside other runs for memory, the global-route trial R31 on 3, the
B0 trials T1 (2 threads), T2 and T4 and the clock trial T3 (3 threads), the repair trial T7 (3 threads) and the
IR check T5 (1 thread, which the solver uses alone), the global-route and grid trials T8 and T10 (2 threads) and
the IR check S20 (2 jobs).

![routed top](runs/images/rqc_routed_R34.png)

The routed top (run R34, cells drawn from its database, wires not drawn): the four slices stand in a column
between the west strip on the ingress side and the east strip on the AXI side, beside the column of nine
write-data macros. Repeaters stand in the channels between the slices, and the rows beside the slices' pin
spans are cut back. Flops are dark blue, other cells light blue and clock gates red.

| target | limit | measured | run |
|---|---|---|---|
| records per cycle, workload | at least 4.0 | 4.000 | testbench workload, S13 |
| lines per cycle, workload | at least 1.0 | 1.000 | testbench workload, S13 |
| mutants caught, all and control, slice | 85% and 70% | 93.3% and 90.0% | S13 |
| mutants caught, all and control, top | 85% and 70% | 96.7% and 95.0% | S9 |
| slice outline | at most 14,200 um2 | 14,119 um2 (166.5 by 84.8 um) | R23 |
| top outline | at most 110,200 um2 | 110,099 um2 (288.8 by 381.2 um) | P18 |
| slice cells at synthesis | at most 78,000 | 30,526 | S6 |
| top logic cells at synthesis | at most 135,000 (target 90,000) | 47,848 | S7 |
| slice setup and hold, finish stage | 0 ps or better | +14.2 ps SS, +7.7 ps FF | R23 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; setup +8.9 ps, hold +7.7 ps | S13 |
| slice IR drop | at most 1.0% | 0.56% (3.9 mV), 65.0 mW | S13 |
| slice hold buffers, share of cell area | B0 under 8% | 1,870, 2.23% | R23 |
| slice insertion delay and skew, own report | at most 400 ps and 90 ps | 299.3 to 381.7 ps, 82.4 ps | R23 |
| scan shift through every slice chain | pass | 14 chains pass, final netlist | R23 |
| top setup at placement, ideal clocks | 0 ps or better | +8.5 ps | P19 |
| top logic in channel rows, floorplan check | none | none; check passes on the placed and routed top | P18, R32, R34 |
| top clock tree, slow corner | at most 700 ps, skew 90 ps | 687.3 to 789.2 ps, skew 101.9 ps on routed wires; FF 51.5 ps | R34 |
| top global routing | no overflow | 0 | R32, R33 |
| top setup, global routing | 0 ps or better | -8.5 ps (command_queue[3] to u_slice0), TNS -0.03 ns (R32: -16.4 ps) | R33 |
| top setup at the scan ports, functional mode | 0 ps or better | met | R28, R32 |
| top hold, global routing | 0 ps or better | +12.0 ps SS, +3.0 ps FF | R33 |
| top transition, global routing | at most 120 ps | 3 pins over | R33 |
| top hold buffers, share of cell area | B0 under 8% | 4,075, 2.83% of 13,783 um2 | R34 |
| top detailed routing | no violations | 388 after iterations 0 to 7 (R32: 1,045 after 0 to 4) | R34 |
| top setup and hold, sign-off | 0 ps or better | -1.4 ps SS (one endpoint), hold +13.0 ps SS, +1.6 ps TT, -8.7 ps FF (42 endpoints) | S19 |
| top transition, sign-off | at most 120 ps | 2 pins over (worst 139.3 ps, a clock trunk buffer input) | S19 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 21 checks pass (R34's database); routing, DRC, LVS, slack, clocks, electrical and IR open, levels failed on a stale pending row (removed) | S19 |
| top IR drop, sign-off | at most 1.5% | 1.71% VDD, 1.92% VSS, with each slice's current at the middle of its stripes (a `tool:` row) | S19 |
| top IR drop, own check with the slices' current along their stripes | at most 1.5% | 1.05% VDD, 0.94% VSS (write-data macros) | R34, S19 |
| top flat timing | 0 ps or better | setup -11.1 ps SS, hold -19.8 ps FF, shift hold -46.7 ps SS | S19, S13 |
| B0 slice: setup, hold at 10 ps | 0 ps or better | +15.6 ps SS, +3.6 ps FF | E14, S16 |
| B0 slice: transition on data nets | at most 90 ps | 85.2 ps SS, 73.1 ps TT, 72.7 ps FF | E14, S16 |
| B0 slice: hold buffers, A0's included | under 8% of cell area | 1,873, 2.23% (ECO's own: 3) | E14 |
| B0 slice: instances moved | at most 2% | 15 of 40,202 (0.037%), 38 added, 20 resized | E14 |
| B0 slice: equivalence with A0's netlist | proved | proved | E14, S16 |
| B0 slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | S16 |
| B0 top: setup, hold at 10 ps | 0 ps or better | -0.1 ps SS, hold +10.4 ps SS, -1.0 ps FF (function mode, finish extraction) | E15 |
| B0 top: transition on data nets | at most 90 ps | 1,279 pins over at SS, worst 330.8 ps | E15 |
| B0 top: hold buffers, A0's included | under 8% of cell area | 4,397, 2.95% (ECO's own: 322) | E15 |
| B0 top: instances moved | at most 2% | 466 of 92,180 (0.506%), 1,135 added, 1,318 resized | E15 |
| B0 top: detailed routing | no violations | 443, 433 of them in the west strip's dense band | E15 |
| B0 top sign-off | SIGNOFF PASS | not run | - |

The run names refer to `runs/runs.rst`, which gives each run's commit and record.

## Building

The project needs these installed tools: `signoff` (the sign-off command that judges every level), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with docutils. The ASAP7 platform
is read in place from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make -j4 ci` after a tool check |
| `make ci` | function checks (lock, design, bench, mutants) of both levels, the slice to placement with its stage, floorplan and scan checks, the four-state check, and the early sign-off runs of both levels |
| `make` | A0 of both levels to GDS (the slice first, then the top on the routed slice's views), then B0 of both |
| `make signoff` | A0 of both levels, then `signoff run` in full on the slice (beside the top's last stages) and on the top (beside the project's own checks of the routed databases: floorplan, clocks and SLVT share, scan shift through every chain of both levels, the four-state check, and the slice's B0 ECO from its A0 sign-off run's parasitics with its sign-off); then the top's IR check with each slice's current drawn along its supply stripes (`make -f flow/level.mk LEVEL=rqc ir_check`); then the top's B0 with its sign-off and the B0 floorplan and scan checks; then flat timing of each revision at both corners on the sign-off runs' parasitics; `build/signoff/summary.txt` lists each with its verdict |
| `make handoff` | the hand-off views of A0 and B0 at both levels in `build/handoff/NAME` (integration notes, section Hand-off views), with each level's pin order from `scripts/pin_order.py` |
| `make slice-STAGE`, `make top-STAGE` | one level up to a stage: `synth`, `floorplan`, `pdn`, `global-place`, `resize`, `place`, `cts`, `global-route`, `detail-route-start` (the first iterations of detailed routing as a stage of their own, which no level uses now), `detail-route`, `final` (database and GDS) or `abstract` (LEF and one Liberty view a corner) |
| `make scan-check-slice` | the scan shift simulation through every chain of the placed slice |
| `make xcheck` | the four-state simulation: no control output unknown after both resets |
| `make -f flow/level.mk LEVEL=rqc paths STAGE=global_place` | worst setup paths of one stage's database |

Every stage runs on 12 threads (`THREADS` in `flow/platform.mk`), since global placement and detailed routing
repeat exactly only at one count. The top's detailed routing took 2 h 35 min to iteration 4 on 12 threads in run R32 and 2 h 56 min to
iteration 7 in run R34, and holds up to 30 GB, so nothing large may run beside it on a 47 GB machine; the top's sign-off run took about 2 h 15 min beside other runs (S17). The slice builds in about an hour and its sign-off takes 7 to 20 minutes.

`make slice-b0` and `make top-b0` run the B0 ECO (`eco/eco.tcl`) on each level's routed A0 database, and
`make slice-b0-checks` and `make top-b0-checks` time B0 with its limits (`eco/b0.sdc`), prove its netlist
equivalent to A0's (`scripts/netlist_equivalence.py`), count the instances that moved
(`scripts/moved_instances.py`) and the hold buffers' share of cell area (`scripts/hold_buffer_share.py`).
Without `A0_PARASITICS` (a sign-off run's `parasitics` folder, which `make signoff` passes), the ECO first
extracts A0's parasitics with the sign-off command's parasitics check. `make signoff` has not yet run with B0.

Every stage writes a database under `build/LEVEL/`. A stage is redone when the content of a project file that
it reads changes, or the value of a setting that its scripts read, and not when only a date changes, so a fresh
checkout reuses the databases of an earlier build. Stamps under `build/LEVEL/stamps/` hold the checksums and
settings. Because they are compared when make runs, `make -n` lists every stage as due.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file; `rtl/macros/` holds the SRAM macro models |
| `tb/`, `model/`, `tests/cases/` | the testbench, the Python reference model and the generated test cases with their generator |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD stage scripts and the settings of each level |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the floorplan, scan, clock, flat-timing and four-state checks, the hold-buffer share, moved-instance and netlist equivalence checks of the ECO, the pin order of the hand-off, and the report excerpt, congestion tile and routing violation tile generators |
| `eco/` | the B0 ECO: its script, its SDC additions and its make rules |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, their records, report excerpts and layout pictures |

## Known weaknesses

- At power-up `reg_rst_n` must have been low for 4 `reg_clk` cycles before `core_rst_n` rises, because the
  core samples the register front end's request as soon as it leaves reset (design review DR19). A synchronized copy of `reg_rst_n` in the
  core would remove the rule and is not built yet.
- Six mutants of the current draw survive, none of which changes what the ports can see: a write-data buffer
  macro's write clock inverted (an entry is never read until two edges after its write), the line queue's idle
  term stuck busy at both levels (a line of the same set is then still awaiting its B response, so idle already
  reads busy), the slice's drain-state hold (no row can arrive while a flush holds the distributor), a bank
  write enable that is not reset (a repeated write lands only in slots whose strobes are low) and an early
  drain-queue write (it lands only in a free entry, which the push then overwrites).
- The SRAM wrappers rely on the macros holding their read data between reads, which the macros' abstract views
  do not state. Timing at every macro rests on a typical-only Liberty view and is an estimate.
- With 8 queues a slice, half of each staging macro and of the descriptor table is unused.
- The top's clock paths run through up to 23 cells from `core_clk` to a flop (run R20), and the project's
  floorplan check traced only 20 until it was mended after run S9.
- The top's clock tree is 724 to 773 ps long after balancing (run C12), above the specification's 700 ps.
  Before balancing the west strip's registers arrive at about 460 ps and the east strip's gated subtrees at up
  to 755 ps, which sets the 99th-percentile target for every other register. Two restructurings of the trunk
  (runs C9 and C10) did not make it earlier (design review DR21), and the tree is balanced on placement
  estimates only (DR23). On R26's wires two flops of one unit are clocked 97.5 ps apart at FF, and a shift path
  between them misses hold by 35.3 ps. A tree this long also asks for hold delay on every ingress input, which
  crowds the west edge (run R27).
- The slice's placement drives 122 of its macros' 1,168 input pins from more than 20 um away, most across a
  bank's macro pair from the next channel. A0 and B0 meet their limits there, but an ECO that changes those
  nets depends on the M6 tracks over the macros (trial T1).
- The top's detailed routing stops after iteration 7 by its settings, with 388 violations in R34, and the
  sign-off misses of routing, DRC and LVS all stand at them. 283 of them lie at the slices' east edge, on the
  nets of the 101 M6 line-bus pins beside the top's own M6 VSS stripes, which pdngen started 0.104 um outside
  the slices (trial T9). The top's grid now keeps a 0.25 um halo from the slices (trial T10), but the top has not
  been built with it; B0 cuts the same stripes back by script instead (`eco/supply_clearance.tcl`). 58 more
  stand in the west strip at y = 220 to 240 um, where a later global route of the B0 round's nets also
  overflowed.
- The second legalization that keeps logic out of the channel rows moves cells by up to 33 um (29 cells in run
  P18), some of them flops of the slice status reports that the placer had put in the middle of a channel.
- The slice's 20 ps hold budget on register-fed inputs assumes the top's launching register and the slice pin
  on their targets; where they are not, hold delay moves into the top's west strip (DR25). The slice's own
  skew rose from 56.9 to 82.4 ps with this rebuild (limit 90 ps).
- The pin keep-out bands beside the slices are 4.5 um, sized from every vertical track; the usable tracks
  would ask about 5.4 um (DR26).
- The top's own scan chains are cut into bands across the whole die, and the chains of the east strip end
  up to 250 um from their scan ports below the west strip; in the functional mode those paths miss their tenth
  of the period by up to 280.2 ps on global-route wires (run R26). The committed change that puts those pins
  below their chain ends was tried only on P18's database, not through a build, and the pins' positions then
  change with every placement (DR29).
- The command unit now reads the west strip's emptiness through a register (RTL after freeze, for run R26's
  -86.8 ps); the top's bench passes on it, and its timing effect has not been through a build.
- The slice's stages were kept, not rebuilt, when later script changes touched only the top's code (channel
  legalization, the global-route hold repair and the scan pins, all guarded by settings the slice does not
  use): its stamps were brought up to date by hand. A clean checkout rebuilds both from the committed scripts.
- Sign-off joins each slice's whole current to the middle of each of its M6 supply stripes, so its IR figure
  at the top is high by about 11 mV (trial T5). The project's own check that stands in cuts the stripes at the
  slice's strap pitch and ties the pieces together as the solver ties an instance's pins, so it treats each
  stripe as one node per 4.32 um; the drop within a piece is not modelled (about 0.4 mV by hand). The 64x64
  macros' figure rests on the same lumped model and is high.
- The B0 ECO runs each round in a session of its own, since a third round in one session stopped on an
  incomplete global route of an earlier round's new net (RSZ-0074, runs E3 to E6). On the top its incremental
  global route did not end within 2 hours (trial T4), so the top's round routes its changed nets by a plain
  global route, which leaves every net that has a wire alone (trial T8), and its detailed routing stopped on a
  pin of an unchanged net (DRT-1231) until every wire was taken off and the whole top routed again on its
  guides (run E15). The top's B0 is therefore a full detailed routing of about 3 hours, one round only, with
  its last misses mended by threshold-voltage swaps. The 90 ps
  limit cannot be set in the B0 sign-off configurations beside the locked 120 ps, so it is carried by
  `eco/b0.sdc`, and the moved-instance count and the hold-buffer share are the project's own scripts. The ECO now reads sign-off's
  parasitics with the clock tree's slashed names escaped and stops if any net is left unannotated; whether
  sign-off's own timing annotates those 791 nets has not been checked.
- A router started on a routed database kept its violations unchanged through two iterations (run R18), so a
  top route cannot be split over sessions, and it needs about 30 GB: beside a sign-off run on the 47 GB
  machine it was killed for memory (run R19).
- The layout pictures are drawn by `flow/layout_image.py` from the database, because the GUI image writer does not
  run headless here.
- The finish stage's threshold-voltage repair can cost setup with its hold swaps, since two cells of one path may
  take a slower threshold voltage in the same pass (R34: -1.4 ps on one endpoint), and it cannot mend the
  ingress hold paths whose hold and port buffers already have the slowest threshold voltage.
- The flow marks `scan_en`'s own paths false, so their hold is never repaired, and flat timing in the shift mode
  misses hold into the core reset synchronizer's first flop (-46.7 ps on R34). Timing them in the flow would
  change `flow/constraints.tcl`, which both levels read, and so rebuild the slice too.

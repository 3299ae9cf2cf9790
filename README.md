# Hagfish-RQC

Hagfish-RQC is the ray-queue write combiner of one graphics cluster of a path-tracing GPU. It takes hit records from two
traversal units over credit-based ingress ports, four records per cycle each, appends them to 32 material queues, and
writes each queue to memory as structure-of-arrays lines over one AXI4 write master (512-bit data, 40-bit address).
A four-phase register port on its own clock gives each queue its ring and reports counts and status. The block is
built on ASAP7 for 1.06 GHz at the slow corner (SS, 0.63 V, 100 C) as a top level `rqc` that holds four hardened
copies of the slice `rqc_slice`, with 41 SRAM macros in all.

![routed slice](runs/images/rqc_slice_routed.png)

The routed, signed-off slice (run R6, commit 0cbcaa7; fillers not drawn): the eight staging macros stand in a row
along the north edge as four facing pairs, and the data flows from the record pins on the west edge to the line
pins on the east edge.

## Status

Revision A0 is not signed off. `make signoff` has run at every level (run S9, commit e8db3f4): the slice gives
SIGNOFF PASS (27 checks) and passes the project's own checks, and the top is routed and streamed to GDS (run
R20) but fails sign-off. The top's routing stops after five iterations with 906 router violations beside the
slices' pin edges, which the routing, LVS (79 shorts) and DRC (32 markers in the sampled windows) checks
then report. On its extracted wires setup misses by 186.0 ps at SS on a scan-port path (-149.7 ps between
registers), hold by 54.1 ps at SS and 44.1 ps at FF on the ingress inputs, slew at 1,591 pins, the clock
window at 47 of 1,772 port registers, and IR drop is 1.93% against the top's 1.0%; 22 checks pass, among
them the bench, equivalence, gate-level simulation, crossings, coverage, mutants, power (337.5 mW) and the
constraint checks. Of the project's own checks the scan shift through all 83 chains, the four-state check,
the slice's floorplan and clock checks and the top's fast-corner clock report pass; the top's slow-corner
clock skew (103.0 ps against 90 ps) and flat timing (setup -199.9 ps, hold -39.1 ps at the slow corner) fail,
and the top's floorplan check, which failed in S9 on a trace depth in its script, passes on the same database
since that script was mended. The RTL is frozen (specification, section RTL freeze). Each miss stands in
`signoff/pending` with its figure, and the top's sign-off run again with that list (run S10) gives SIGNOFF
OPEN with the same figures. Figures come from the runs named in the table; the records are in `runs/`,
whose table gives each run's commit (the slice's R6 on 0cbcaa7, S6 on dc7e89b and S9 on e8db3f4; the top's P15
on 7c2abde's flow, R20 on 12725bc, S9 on e8db3f4 and S10 on 30f1f6d).

![routed top](runs/images/rqc_routed_R20.png)

The routed top (run R20, drawn from its database; fillers not drawn): the four slices stand in a column
between the west strip on the ingress side and the east strip on the AXI side, beside the column of nine
write-data macros.

| target | limit | measured | run |
|---|---|---|---|
| records per cycle, workload | at least 4.0 | 4.000 | testbench workload, S9 |
| lines per cycle, workload | at least 1.0 | 1.000 | testbench workload, S9 |
| records per cycle, one queue from both ports | 4.0 | 4.000 | testbench single_tag, S9 |
| mutants caught, all and control, top | 85% and 70% | 96.7% and 95.0% | S9 |
| mutants caught, all and control, slice | 85% and 70% | 93% and 90% | S9 |
| scan shift through every slice chain | pass | 14 chains pass, final netlist | S9 |
| no unknown control output after reset | pass | pass | S9, CI four-state check |
| slice cells at synthesis | planned 26,000, at most 78,000 | 30,526 | S6 |
| top logic cells at synthesis | planned 32,000, at most 48,000 | 47,848 | S7 |
| slice utilization at placement, after routing | 56% | 55.7%, 64.1% | P3, R6 |
| slice setup and hold, sign-off | 0 ps or better | +22.4 ps, +5.6 ps | S9 (as S6) |
| slice transition, capacitance, port buffers | sign-off limits | pass | S9 |
| slice clock skew, port registers, clock slew | sign-off limits | pass | S9 |
| slice coverage, lines and branches | at least 90% | 100% and 100% | S9 |
| top coverage, lines and branches | at least 90% | 99.5% and 98.8% | S9 |
| slice IR drop, power | at most 1.5% | 0.57%, 65.1 mW | S9 |
| slice DRC, LVS | pass | pass | S9 |
| slice insertion delay and skew, own report | at most 400 ps and 90 ps | 306.9 to 363.8 ps, 56.9 ps | S9 (clock report on R6) |
| top setup WNS at placement, slow corner, ideal clocks | at least -47 ps | -33.8 ps | P14 |
| top clock tree, registers | skew within sign-off's windows | 696 to 734 ps, 724 ps long | C8 |
| top setup and hold after the tree | 0 ps or better | -83.8 ps, -23.6 ps (fast -37.6 ps) | R15 |
| SLVT share, slice, top and flat | at most 35% | 0.4%, 1.2% and 0.7% | R6, S9 |
| top global routing | no overflow | 0 | R15 |
| top setup and hold on global-route wires | 0 ps or better | -204.1 ps, -30.1 ps (fast -41.7 ps) | P15 |
| top transition | at most 120 ps | 1,591 pins over at SS, up to 1.074 ns | S9 |
| top detailed routing | no violations | 906 after five iterations | R20 |
| top sign-off of the routed top | sign-off limits | SIGNOFF FAIL: 22 checks pass; routing, lvs (79 shorts), drc (32 markers), slack, electrical, clocks, ir fail | S9 |
| top setup and hold, sign-off | 0 ps or better | -186.0 ps (scan port; -149.7 ps between registers), -54.1 ps SS, -44.1 ps FF | S9 |
| top clock window and clock slew, sign-off | sign-off limits | 47 of 1,772 port registers beyond (51.8 ps against 47.2 ps), 11 clock pins over 60 ps (77.4 ps) | S9 |
| top IR drop, power | at most 1.0% | 1.72% VDD, 1.93% VSS; 337.5 mW | S9 |
| top insertion delay and skew, own report | skew at most 90 ps | 702.7 to 805.8 ps, 103.0 ps (fast corner 52.5 ps) | S9 |
| top flat timing, slow and fast corner | 0 ps or better | setup -199.9 ps slow, +144.8 ps fast; hold -39.1 ps slow, -32.8 ps fast (shift -66.0 ps, -41.8 ps) | S9 |
| scan shift through every top and slice chain | pass | 83 chains pass, final netlist | S9 |
| floorplan check, slice and top | pass | pass (the top's after its script was mended) | S9, by hand on R20 |

The run names refer to `runs/runs.rst`, which gives each run's commit and record.

## Building

The project needs these installed tools: `signoff` (the sign-off command that judges every level), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with docutils. The ASAP7 platform
is read in place from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make -j4 ci` after a tool check |
| `make ci` | function checks (lock, design, bench, mutants) of both levels, the slice to placement with its stage, floorplan and scan checks, the four-state check, and the early sign-off runs of both levels |
| `make` | both levels to GDS: the slice first, then the top on the routed slice's views |
| `make signoff` | `make`, then `signoff run` in full on the slice (beside the top's last stages) and on the top (beside the project's own checks of the routed databases: floorplan, clocks and SLVT share, scan shift through every chain of both levels, the four-state check), then flat timing at both corners on the sign-off run's parasitics; `build/signoff/summary.txt` lists each with its verdict |
| `make slice-STAGE`, `make top-STAGE` | one level up to a stage: `synth`, `floorplan`, `pdn`, `global-place`, `resize`, `place`, `cts`, `global-route`, `detail-route-start` (the first iterations of detailed routing as a stage of their own, which no level uses now), `detail-route`, `final` (database and GDS) or `abstract` (LEF and one Liberty view a corner) |
| `make scan-check-slice` | the scan shift simulation through every chain of the placed slice |
| `make xcheck` | the four-state simulation: no control output unknown after both resets |
| `make -f flow/level.mk LEVEL=rqc paths STAGE=global_place` | worst setup paths of one stage's database |

From the top's global routing, `make top-detail-route THREADS=14` and then `make signoff THREADS=14
SIGNOFF_JOBS=12` took 1 h 44 min and 1 h 41 min (runs R20 and S9). The top's detailed routing holds up to
31 GB, so nothing large may run beside it on a 47 GB machine.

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
| `scripts/` | the floorplan, scan, clock, flat-timing and four-state checks, and the report excerpt, congestion tile and routing violation tile generators |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, their records, report excerpts and layout pictures |

## Known weaknesses

- At power-up the register domain must leave reset before the core, because the core samples the register
  front end's request as soon as it leaves reset (design review DR19). A synchronized copy of `reg_rst_n` in the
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
- The top's logic cells at synthesis are 152 below the ceiling of 48,000 (sign-off's size check, run S7), so
  any RTL change that adds logic to the top needs room made elsewhere first.
- The top's clock tree is about 724 ps long (run C8), although a trunk now carries the clock to the middle
  channel: the balancing delays every register to the 99th percentile of the arrivals, which the gated
  registers below the west strip's six-level tree set. With the 5% derates each input port's hold then needs
  about 70 ps of delay, and the delay cells tried in run R11 also delayed a path from `axi_wready` into a
  clock gate's enable, which is clocked about 270 ps before the registers.
- The top's detailed routing has the most trouble in the strips next to the slices' pin edges, where only the
  1.08 um halo round each slice is kept free of cells: run R16 had 1,482 violations in one 20 um tile, and the
  906 that run R20 leaves stand in about ten tiles at those edges. Those open violations are the shorts that
  LVS reports and the markers that DRC finds (run S9).
- Two-pin nets that cross the slice column are buffered only at its two sides, because the channels hold no
  rows, and on routed wires their far ends reach 580 ps of slew (run R13). The top's repair on routed wires
  is skipped, because it ran 40 minutes without finishing a pass (run R12).
- Runs P14 and R15 ran on 2 threads, beside run R14 on 14, and R13, R14, R16, P15 and R20 (the routed
  top's placement and routing) on 14, while `make` uses 8 unless `THREADS` is given, so a rebuild from a clean
  checkout with the default does not repeat those databases exactly; a rebuild with `THREADS=14` from a clean
  checkout has not been tried. The same holds for run C8 (6 threads).
- The slice carries 7,275 hold buffers, about 17% of its instances (run R6), most of them on scan-in paths
  and on input ports.
- A router started on a routed database kept its violations unchanged through two iterations (run R18), so a
  top route cannot be split over sessions, and it needs about 30 GB: beside a sign-off run on the 47 GB
  machine it was killed for memory (run R19).
- Sign-off reads the top's IR drop at the four slices' centres (trial S8 and run S9), each slice counting as one instance of 65.05 mW,
  so where the drop arises between the top's M7 straps and the slices' M6 pins has not been analysed.
- The scan ports' paths to the slices' scan pins run along the rowless channels from the middle of each
  slice's south edge (trial S8: -314.7 ps; run S9 on routed wires: -186.0 ps); the slices' scan pins would need another place, or the channels
  buffer sites, and neither is built.
- The layout pictures are drawn by `flow/layout_image.py` from the database, because the GUI image writer does not
  run headless here.

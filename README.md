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

Revision A0 is not signed off, and B0 is not built. The slice was rebuilt once with every change that the top
needed from it (run R23): its scan pins moved to the south end of its west edge, its pins stand two tracks
apart, register-fed inputs are budgeted for hold at 20 ps, and its chains are stitched by clock-gate branch.
Its hold buffers fell from 7,275 to 1,870 (2.23% of its cell area), and the project's floorplan, scan shift
and clock checks pass on it. Its sign-off run S13 (commit 8da8c5d, recorded) gives SIGNOFF PASS with 28
checks: setup +8.9 ps at SS, hold +7.7 ps at FF, IR drop 0.56% against the slice's 1.0%, 65.0 mW, and the
die-area goal met at 14,119 um2.

The top was rebuilt on that slice with rows for repeaters in the channels and cell-free bands beside the
slices' pins (runs P17, C11, R24). Global routing has no overflow, and on its wires setup misses by 69.4 ps
between registers (108 endpoints, against 277 and -149.7 ps in sign-off run S9), 101 pins exceed the slew
limit (1,591 in S9), and hold misses by 35.7 ps at the fast corner on the slices' outputs into the
arbiter's boundary registers, while the ingress inputs now meet it. Detailed routing (run R25) was
stopped at the end of the working session after three iterations with 27,319 violations, more than run R20
had at that point (15,916), and the top was not finished or signed off. The
top's clock tree is 746 to 778 ps long after balancing, above the specification's 700 ps, because the
write-data buffer's gated subtree sets the balancing target (design review DR21). The top's last sign-off run
is S9 (commit e8db3f4, on run R20's database, which this rebuild replaces): SIGNOFF FAIL, with each miss in
`signoff/pending`. The B0 ECO scripts are in `eco/` and were tried once on the slice of run R21 (below), not on
a database that `make` builds now.

Every stage now runs on 12 threads (`flow/platform.mk`), and every run recorded since R21 used that count, but
for the two clock trials C9 and C10. The top's floorplan, placement and clock tree read the views of run R22,
whose LEF equals R23's and whose timing differs only where R23 mended the three scan outputs (runs/), so a clean
checkout, which places the top on R23's views, will not repeat runs P17 to R25 exactly. The top's floorplan
script still says its pins are four tracks apart "as in the slice", which no longer holds for the slice.

![placed top](runs/images/rqc_placed_P17.png)

The placed top (run P17, drawn from its database): the four slices stand in a column between the west strip
on the ingress side and the east strip on the AXI side, beside the column of nine write-data macros. Repeaters
stand in the channels between the slices, and the rows beside the slices' pin spans are cut back.

| target | limit | measured | run |
|---|---|---|---|
| records per cycle, workload | at least 4.0 | 4.000 | testbench workload, S13 |
| lines per cycle, workload | at least 1.0 | 1.000 | testbench workload, S13 |
| mutants caught, all and control, slice | 85% and 70% | 93.3% and 90.0% | S13 |
| mutants caught, all and control, top | 85% and 70% | 96.7% and 95.0% | S9 |
| slice outline | at most 14,200 um2 | 14,119 um2 (166.5 by 84.8 um) | R23 |
| top outline | at most 110,200 um2 | 110,099 um2 (288.8 by 381.2 um) | P17 |
| slice cells at synthesis | at most 78,000 | 30,526 | S6 |
| top logic cells at synthesis | at most 135,000 (target 90,000) | 47,848 | S7 |
| slice setup and hold, finish stage | 0 ps or better | +14.2 ps SS, +7.7 ps FF | R23 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; setup +8.9 ps, hold +7.7 ps | S13 |
| slice IR drop | at most 1.0% | 0.56% (3.9 mV), 65.0 mW | S13 |
| slice hold buffers, share of cell area | B0 under 8% | 1,870, 2.23% | R23 |
| slice insertion delay and skew, own report | at most 400 ps and 90 ps | 299.3 to 381.7 ps, 82.4 ps | R23 |
| scan shift through every slice chain | pass | 14 chains pass, final netlist | R23 |
| top setup at placement, ideal clocks | 0 ps or better | -0.8 ps | P17 |
| top clock tree, slow corner | at most 700 ps, skew 90 ps | 745.8 to 778.1 ps on placement estimates | C11 |
| top global routing | no overflow | 0 | R24 |
| top setup between registers, global routing | 0 ps or better | -69.4 ps (108 endpoints) | R24 |
| top setup at the scan ports, functional mode | 0 ps or better | -321.1 ps (scan_out[19]) | R24 |
| top hold, global routing | 0 ps or better | -9.8 ps SS, -35.7 ps FF | R24 |
| top transition, global routing | at most 120 ps | 101 pins over, up to 740 ps | R24 |
| top hold buffers, share of cell area | B0 under 8% | 8,606, 4.52% | R24 |
| top detailed routing | no violations | 27,319 after iterations 0 to 2, stopped (R20: 15,916) | R25 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 22 checks pass (R20's database) | S9 |
| top IR drop | at most 1.5% | 1.72% VDD, 1.93% VSS (R20's database) | S9 |
| top flat timing | 0 ps or better | setup -199.9 ps, hold -39.1 ps SS, -32.8 ps FF (R20's database) | S9 |
| B0 slice trial: hold at 10 ps, transition 90 ps | met | hold +4.3 ps FF; 3 scan outputs at up to 128.2 ps | ECO trial on R21 |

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

Every stage runs on 12 threads (`THREADS` in `flow/platform.mk`), since global placement and detailed routing
repeat exactly only at one count. The top's detailed routing took 1 h 44 min on 14 threads in run R20 and holds
up to 31 GB, so nothing large may run beside it on a 47 GB machine; `make signoff` then took 1 h 41 min (run
S9). The slice builds in about an hour and its sign-off takes 7 to 20 minutes.

`make slice-b0` and `make top-b0` run the B0 ECO (`eco/eco.tcl`) on each level's routed A0 database, and
`make slice-b0-checks` and `make top-b0-checks` time B0 with its limits (`eco/b0.sdc`), prove its netlist
equivalent to A0's (`scripts/netlist_equivalence.py`), count the instances that moved
(`scripts/moved_instances.py`) and the hold buffers' share of cell area (`scripts/hold_buffer_share.py`).
`make` and `make signoff` do not build B0 yet.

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
| `scripts/` | the floorplan, scan, clock, flat-timing and four-state checks, the hold-buffer share, moved-instance and netlist equivalence checks of the ECO, and the report excerpt, congestion tile and routing violation tile generators |
| `eco/` | the B0 ECO: its script, its SDC additions and its make rules |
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
- The top's clock tree is 746 to 778 ps long after balancing (run C11), above the specification's 700 ps.
  Before balancing the west strip's registers arrive at about 465 ps and the write-data buffer's gated
  subtree, 519 flops along the macro column, at up to 778 ps, which sets the 99th-percentile target for every
  other register. Two restructurings of the trunk (runs C9 and C10) did not make it earlier (design review
  DR21), and the tree is balanced on placement estimates only (DR23). The slice pins are balanced at the slow
  corner, and at the fast corner the slices' outputs then miss hold into the top by up to 35.7 ps (run R24).
- The channel blockages are soft from the resize stage on, and the detailed placer ignores soft blockages, so
  23 logic cells stand in channel rows of the placed top (run P17), which the floorplan check fails (DR24).
- The slice's 20 ps hold budget on register-fed inputs assumes the top's launching register and the slice pin
  on their targets; where they are not, hold delay moves into the top's west strip (DR25). The slice's own
  skew rose from 56.9 to 82.4 ps with this rebuild (limit 90 ps).
- The pin keep-out bands beside the slices are 4.5 um, sized from every vertical track; the usable tracks
  would ask about 5.4 um (DR26).
- The top's own scan chains are cut into bands across the whole die, and the chains of the east strip end
  up to 250 um from their scan ports below the west strip; in the functional mode those paths miss their tenth
  of the period by up to 321.1 ps on global-route wires (run R24).
- The top's floorplan, placement and clock tree read the slice views of run R22 and the slice is that of run
  R23, whose LEF is the same; the slice's stages were kept, not rebuilt, when later script changes touched only
  the top's code (runs/slice-pins-for-the-top.rst). A clean checkout rebuilds both from the committed scripts.
- Sign-off reads the top's IR drop at the slices' centres, each slice counting as one instance of 65.05 mW,
  and the top's 1.72% and 1.93% (run S9) exceed the new 1.5%; where the drop arises between the top's M7
  straps and the slices' M6 pins has not been analysed (DR22).
- The B0 ECO was tried only on the slice of run R21, whose scan outputs were unrepaired: hold at 10 ps and
  setup are met, but three scan outputs stay at up to 128.2 ps against 90 ps, and each of its three rounds
  reroutes the whole slice (1 h 48 min on 4 threads). The 90 ps limit cannot be set in the B0 sign-off
  configurations beside the locked 120 ps, so it is carried by `eco/b0.sdc`, and the moved-instance count and
  the hold-buffer share are the project's own scripts. In the ECO's own timing, 770 gated clock nets of the
  slice whose names hold an escaped `/` were not annotated from sign-off's SPEF; whether sign-off's own timing
  annotates them has not been checked.
- A router started on a routed database kept its violations unchanged through two iterations (run R18), so a
  top route cannot be split over sessions, and it needs about 30 GB: beside a sign-off run on the 47 GB
  machine it was killed for memory (run R19).
- The layout pictures are drawn by `flow/layout_image.py` from the database, because the GUI image writer does not
  run headless here.

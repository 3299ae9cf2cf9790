SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/level.mk

STAGES = synth floorplan pdn global_place resize place cts global_route detail_route_start detail_route final abstract
SLICE_TARGETS = $(addprefix slice-,$(subst _,-,$(STAGES)))
TOP_TARGETS = $(addprefix top-,$(subst _,-,$(STAGES)))

.PHONY: all signoff signoff-own-checks signoff-slice-b0 signoff-top-b0 signoff-b0-own-checks $(SLICE_TARGETS) $(TOP_TARGETS) ci ci-function ci-slice-function ci-scan ci-flow ci-early ci-early-slice ci-early-top floorplan-check clean

all: top-final top-abstract b0

# the slice from synthesis to its GDS and hand-off views
$(SLICE_TARGETS): slice-%:
	$(LEVEL_MAKE) LEVEL=rqc_slice $(subst -,_,$*)

# the top floorplans and places the slice from the routed slice's views
top-synth:
	$(LEVEL_MAKE) LEVEL=rqc synth

$(filter-out top-synth,$(TOP_TARGETS)): top-%: slice-abstract slice-final
	$(LEVEL_MAKE) LEVEL=rqc $(subst -,_,$*)

# The full sign-off: every level rebuilt to GDS, the sign-off command in full on the slice (while the top is
# finished, since it reads only the routed slice) and then on the top, and the project's own checks. B0 follows
# A0 at each level, since its ECO reads the parasitics of the A0 sign-off run. Every step runs whatever the others
# gave, and build/signoff/summary.txt lists each with its verdict.
SUMMARY = build/signoff/summary.txt
SIGNOFF_JOBS ?= 8
SIGNOFF_CORNER_slow = SS
SIGNOFF_CORNER_fast = FF
CLOCK_REPORT = $(LEVEL_MAKE) script SCRIPT=scripts/clock_report.tcl
FLAT_TIMING = sta -no_init -no_splash -exit scripts/flat_timing.tcl
define newline


endef
package_size = $(shell sed -n 's/.*localparam int $(1) *= *\([0-9]*\);.*/\1/p' rtl/rqc_pkg.sv)
TOP_CHAINS = $(call package_size,TOP_SCAN_CHAINS)
SLICE_CHAINS = $(call package_size,SLICE_SCAN_CHAINS)
# the top's chain 0 shifts on reg_clk (SCAN_CLOCK_CHAINS), so the shift simulation clocks both
TOP_SCAN_CLOCKS = core_clk reg_clk
step = ( $(2) ) > build/signoff/$(1).log 2>&1; echo "$(1) $$([ $$? -eq 0 ] && echo PASS || echo FAIL)" >> $(SUMMARY)
# A sign-off run is recorded by its verdict line, because SIGNOFF OPEN and SIGNOFF PARTIAL also exit with 0.
signoff_step = ( $(2) ) > build/signoff/$(1).log 2>&1; verdict=$$(tail -n 1 build/signoff/$(1).log); \
  echo "$(1) $$([ "$$verdict" = "SIGNOFF PASS" ] && echo PASS || echo "FAIL ($$verdict)")" >> $(SUMMARY)

# flat timing of one revision at both corners: its name, the top and slice levels (their netlists from the flow, their
# parasitics from their sign-off runs, which write no netlist), and any SDC added
flat_timing = $(foreach corner,slow fast,$(call step,flat_timing_$(1)_$(corner),CORNER=$(corner) \
  REPORT_DIR=build/signoff/flat_timing_$(1) TOP_NETLIST=build/$(2)/final.v \
  SLICE_NETLIST=build/$(3)/final.v TOP_SPEF=build/signoff/$(2)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef \
  SLICE_SPEF=build/signoff/$(3)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef $(4) $(FLAT_TIMING))$(newline))

signoff:
	$(MAKE) --no-print-directory slice-final slice-abstract
	mkdir -p build/signoff
	rm -f $(SUMMARY)
	{ $(call signoff_step,signoff_rqc_slice,signoff run signoff/rqc_slice.toml -j $(SIGNOFF_JOBS) --record); } & slice=$$!; \
	  $(MAKE) --no-print-directory top-final top-abstract; status=$$?; wait $$slice; exit $$status
	{ $(call signoff_step,signoff_rqc,signoff run signoff/rqc.toml -j $(SIGNOFF_JOBS) --record); } & top=$$!; \
	  $(MAKE) --no-print-directory signoff-own-checks signoff-slice-b0; status=$$?; wait $$top; exit $$status
	$(call step,ir_rqc,$(LEVEL_MAKE) LEVEL=rqc ir_check SIGNOFF_DIR=build/signoff/rqc SLICE_SIGNOFF_DIR=build/signoff/rqc_slice)
	$(MAKE) --no-print-directory signoff-top-b0
	$(call flat_timing,a0,rqc,rqc_slice)
	$(call flat_timing,b0,rqc_b0,rqc_slice_b0,EXTRA_SDC=eco/b0.sdc)
	cat $(SUMMARY)
	! grep -q FAIL $(SUMMARY)

# B0 of each level from the parasitics of its A0 sign-off run, with the ECO's own checks, then its sign-off
signoff-slice-b0:
	$(call step,b0_rqc_slice,$(MAKE) --no-print-directory slice-b0 slice-b0-checks \
	  A0_PARASITICS_rqc_slice=build/signoff/rqc_slice/parasitics)
	$(call signoff_step,signoff_rqc_slice_b0,signoff run signoff/rqc_slice_b0.toml -j $(SIGNOFF_JOBS) --record)

signoff-top-b0:
	$(call step,b0_rqc,$(MAKE) --no-print-directory top-b0 top-b0-checks \
	  A0_PARASITICS_rqc=build/signoff/rqc/parasitics A0_PARASITICS_rqc_slice=build/signoff/rqc_slice/parasitics)
	{ $(call signoff_step,signoff_rqc_b0,signoff run signoff/rqc_b0.toml -j $(SIGNOFF_JOBS) --record); } & top=$$!; \
	  $(MAKE) --no-print-directory signoff-b0-own-checks; status=$$?; wait $$top; exit $$status
	$(call step,ir_rqc_b0,$(LEVEL_MAKE) LEVEL=rqc ir_check BUILD_DIR=build/rqc_b0 SLICE_DIR=build/rqc_slice_b0 \
	  SIGNOFF_DIR=build/signoff/rqc_b0 SLICE_SIGNOFF_DIR=build/signoff/rqc_slice_b0)

# The project's checks that read only the routed databases, run beside the top's sign-off run; the flat timing
# reads the sign-off run's extracted parasitics and waits for it.
signoff-own-checks:
	$(call step,floorplan_rqc_slice,openroad -python -exit scripts/check_floorplan.py rqc_slice build/rqc_slice/final.odb)
	$(call step,floorplan_rqc,openroad -python -exit scripts/check_floorplan.py rqc build/rqc/final.odb)
	$(foreach corner,slow fast,$(call step,clocks_rqc_slice_$(corner),$(CLOCK_REPORT) LEVEL=rqc_slice CORNER=$(corner) \
	  DATABASE=build/rqc_slice/final.odb SPEF=build/rqc_slice/final.spef)$(newline))
	$(foreach corner,slow fast,$(call step,clocks_rqc_$(corner),$(CLOCK_REPORT) LEVEL=rqc CORNER=$(corner) \
	  DATABASE=build/rqc/final.odb SPEF=build/rqc/final.spef SLICE_DATABASE=build/rqc_slice/final.odb)$(newline))
	$(call step,scan_rqc_slice,python3 scripts/scan_check.py rqc_slice build/rqc_slice/final.odb \
	  --chains build/rqc_slice/scan_chains.txt --out build/signoff/scan)
	$(call step,scan_rqc,python3 scripts/scan_check.py rqc build/rqc/final.odb --chains build/rqc/scan_chains.txt \
	  $(foreach slice,0 1 2 3,--chains build/rqc_slice/scan_chains.txt@$(shell expr $(TOP_CHAINS) + $(SLICE_CHAINS) \* $(slice))) \
	  --verilog build/rqc_slice/final.v --clocks $(TOP_SCAN_CLOCKS) --out build/signoff/scan)
	$(call step,xcheck,python3 scripts/xcheck.py)
	$(call step,metal_spacing_rqc_slice,$(call metal_spacing,rqc_slice,rqc_slice,$(SLICE_METALS)))
	$(call step,metal_spacing_rqc,$(call metal_spacing,rqc,rqc,$(TOP_METALS)))

# Sign-off's drc reads a sample of a large die's windows, and its deck's M1 to M3 spacing rules miss gaps between
# wires of the smallest width, so the whole GDS is also searched for gaps below each layer's smallest spacing.
# Arguments: the build folder, the top cell and the layers.
SLICE_METALS = M1 M2 M3 M4 M5 M6
TOP_METALS = M1 M2 M3 M4 M5 M6 M7
metal_spacing = python3 scripts/metal_spacing.py build/$(1)/final.gds --top $(2) --layers $(3) \
  --report build/signoff/metal_spacing/$(1).txt

# the floorplan and scan shift of the B0 databases, whose hold buffers stand in the chains
signoff-b0-own-checks:
	$(call step,floorplan_rqc_slice_b0,openroad -python -exit scripts/check_floorplan.py rqc_slice build/rqc_slice_b0/final.odb)
	$(call step,floorplan_rqc_b0,openroad -python -exit scripts/check_floorplan.py rqc build/rqc_b0/final.odb)
	$(call step,scan_rqc_slice_b0,python3 scripts/scan_check.py rqc_slice build/rqc_slice_b0/final.odb \
	  --chains build/rqc_slice/scan_chains.txt --out build/signoff/scan_b0)
	$(call step,scan_rqc_b0,python3 scripts/scan_check.py rqc build/rqc_b0/final.odb --chains build/rqc/scan_chains.txt \
	  $(foreach slice,0 1 2 3,--chains build/rqc_slice/scan_chains.txt@$(shell expr $(TOP_CHAINS) + $(SLICE_CHAINS) \* $(slice))) \
	  --verilog build/rqc_slice_b0/final.v --clocks $(TOP_SCAN_CLOCKS) --out build/signoff/scan_b0)
	$(call step,metal_spacing_rqc_slice_b0,$(call metal_spacing,rqc_slice_b0,rqc_slice,$(SLICE_METALS)))
	$(call step,metal_spacing_rqc_b0,$(call metal_spacing,rqc_b0,rqc,$(TOP_METALS)))

# CI: the function checks of both levels beside the flow; run with make -j4 ci
ci: ci-function ci-slice-function ci-early ci-scan xcheck reg-port-check metal-spacing-cases

ci-scan: ci-flow
	$(MAKE) --no-print-directory scan-check-slice

ci-function:
	mkdir -p build/ci
	signoff run signoff/rqc.toml --only lock,design,bench,mutants,coverage -j 5 --out build/ci/rqc

ci-slice-function:
	mkdir -p build/ci
	signoff run signoff/rqc_slice.toml --only lock,design,bench,mutants,coverage -j 3 --out build/ci/rqc_slice

# CI: the slice through global placement with its stage checks, then legalized for the floorplan and scan
# check, and the early sign-off runs of the placed slice and the synthesized top
ci-flow:
	$(LEVEL_MAKE) LEVEL=rqc_slice stage_check
	$(LEVEL_MAKE) LEVEL=rqc_slice place
	openroad -python -exit scripts/check_floorplan.py rqc_slice build/rqc_slice/placed.odb

ci-early: ci-early-slice ci-early-top

ci-early-slice: ci-flow
	signoff run signoff/rqc_slice.toml --early build/rqc_slice/placed.odb --out build/signoff_early_slice

ci-early-top: ci-flow top-synth
	$(LEVEL_MAKE) LEVEL=rqc_slice placed_views
	signoff run signoff/rqc.toml --early build/rqc/synth.v -D slice_views=build/rqc_slice/placed_views \
	  --out build/signoff_early_top

floorplan-check:
	openroad -python -exit scripts/check_floorplan.py rqc_slice build/rqc_slice/placed.odb
	openroad -python -exit scripts/check_floorplan.py rqc build/rqc/placed.odb

clean:
	rm -rf build/rqc_slice build/rqc

# scan shift through every chain of the placed slice, in Icarus
.PHONY: scan-check-slice xcheck
scan-check-slice:
	python3 scripts/scan_check.py rqc_slice build/rqc_slice/placed.odb --chains build/rqc_slice/scan_chains.txt

# no unknown control output after both resets, in Icarus
xcheck:
	python3 scripts/xcheck.py $(XCHECK_ARGS)

# the whole-GDS spacing search on its two cases: one with four gaps under 18 nm, which it must report, and one
# with every gap at 18 nm, which it must pass
.PHONY: metal-spacing-cases
SPACING_CASES = build/metal_spacing_cases
metal-spacing-cases:
	python3 tests/cases/metal_spacing_cases.py $(SPACING_CASES)
	! python3 scripts/metal_spacing.py $(SPACING_CASES)/below.gds --top below --layers M2 M3 --report $(SPACING_CASES)/below.txt
	grep -qx 'M2: 2 gaps below 18 nm' $(SPACING_CASES)/below.txt
	grep -qx 'M3: 2 gaps below 18 nm' $(SPACING_CASES)/below.txt
	python3 scripts/metal_spacing.py $(SPACING_CASES)/at_floor.gds --top at_floor --layers M2 M3 --report $(SPACING_CASES)/at_floor.txt

# the register front end and core alone, across core and reg_clk resets
.PHONY: reg-port-check
REG_PORT_BUILD = build/reg_port
reg-port-check:
	mkdir -p $(REG_PORT_BUILD)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
	  --top-module rqc_reg_port_tb --Mdir $(REG_PORT_BUILD) rtl/rqc_pkg.sv rtl/rqc_synchronizer.sv rtl/rqc_reg_front.sv \
	  rtl/rqc_reg_core.sv tb/rqc_reg_port_tb.sv
	$(REG_PORT_BUILD)/Vrqc_reg_port_tb

# the B0 ECO of both levels
include eco/eco.mk
include flow/handoff.mk

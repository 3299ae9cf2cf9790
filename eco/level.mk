SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR = /tmp

LEVEL ?= rqc_slice
export DESIGN = $(LEVEL)
include flow/platform.mk
include flow/$(LEVEL)/config.mk

# the routed A0 level, and the B0 level made from it
export BASE_DIR = build/$(LEVEL)
export BUILD_DIR = build/$(LEVEL)_b0
LOGS = $(BUILD_DIR)/logs
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
ODB_PYTHON = openroad -python -exit

# content and settings stamps, as in the flow
include flow/stamps.mk

# The ECO starts from the parasitics that sign-off extracts from the A0 layout. By default they are extracted here by
# the sign-off command's own parasitics check. A0_PARASITICS_rqc_slice and A0_PARASITICS_rqc may name the parasitics
# folder of a whole A0 sign-off run of each level instead. They are set by level, since the top's B0 makes the
# slice's B0 first in a make of its own, which inherits the command line's settings.
A0_PARASITICS_$(LEVEL) ?= $(BUILD_DIR)/a0_signoff/parasitics
export ECO_SPEF_SLOW = $(A0_PARASITICS_$(LEVEL))/SS.spef
export ECO_SPEF_FAST = $(A0_PARASITICS_$(LEVEL))/FF.spef

$(BUILD_DIR)/a0_signoff/parasitics/SS%spef $(BUILD_DIR)/a0_signoff/parasitics/FF%spef: $(BASE_DIR)/final.odb $(BASE_DIR)/final.gds
	mkdir -p $(LOGS)
	signoff run signoff/$(LEVEL).toml --only parasitics --out $(BUILD_DIR)/a0_signoff > $(LOGS)/a0_parasitics.log 2>&1 \
	  || (tail $(LOGS)/a0_parasitics.log; false)
	test -s $(@D)/SS.spef && test -s $(@D)/FF.spef

# B0 repair settings, against the limits in eco/b0.sdc
# Unchanged nets are timed on their extracted wires, so the slew margin only covers the placement estimate of the
# nets that a round makes. At 20% the slice's first round changed 717 nets that already met 90 ps and routed 1,918
# again, and global routing took nets across the bank macros up to 93 um out of their way. At 5% it changes 33.
export ECO_SLEW_MARGIN = 5
export ECO_CAP_MARGIN = 10
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 3
export ECO_HOLD_BUFFER_PCT = 5
# The slice's rounds stop at the first that finds every limit met, three at most. The top runs one round, and its
# finish repair below mends what the round leaves.
ECO_ROUNDS_rqc_slice = 3
ECO_ROUNDS_rqc = 1
ECO_ROUNDS = $(ECO_ROUNDS_$(LEVEL))
# The global route of a round's changed nets (eco/eco.tcl): incremental in the slice, a plain route of the nets
# without wires at the top.
ECO_GLOBAL_ROUTE_rqc_slice = incremental
ECO_GLOBAL_ROUTE_rqc = unwired
export ECO_GLOBAL_ROUTE = $(ECO_GLOBAL_ROUTE_$(LEVEL))
# The detailed router routes the changed nets and stops at its level's flow's last iteration. When it stops on a
# pin without access point (DRT-1231), the nets that it names lose their wires too and it runs again, up to this
# many times in all (eco/eco.tcl).
export ECO_ROUTE_ATTEMPTS = 4
# A bound on wire length buffers long wires whose routed slew the placement estimate misses: the slice's scan
# outputs to its west edge, and at the top the nets that cross the slice column through the channels' repeater rows.
ECO_MAX_WIRE_LENGTH_rqc_slice = 100
ECO_MAX_WIRE_LENGTH_rqc = 100
export ECO_MAX_WIRE_LENGTH = $(ECO_MAX_WIRE_LENGTH_$(LEVEL))
# The slice's routes across the macro columns run on M5 and M6, where A0's detailed routes already use the tracks
# that the flow's global route holds back. The rounds route with their full capacity, which took the nets routed
# 20 um or more out of their way from 16 to 5 (trial T1).
ifeq ($(LEVEL),rqc_slice)
export ROUTING_ADJUSTMENTS = M2 0.30 M3 0.20 M4 0.10 M5 0 M6 0
endif

# Supply stripes cut clear of the slices' edges, with the nets of the slice pins beside them routed again: the
# layer, the clearance and the pins' reach in y, in um (eco/supply_clearance.tcl). The top's A0 grid now keeps that
# clearance itself (SLICE_GRID_HALO), so neither level sets it. A top built before the halo, such as run R34, took
# M6 0.25 0.15.
ECO_SUPPLY_CLEARANCE_rqc_slice =
ECO_SUPPLY_CLEARANCE_rqc =
export ECO_SUPPLY_CLEARANCE = $(ECO_SUPPLY_CLEARANCE_$(LEVEL))

# The top's round leaves what its placement estimates missed, so the finished top is mended as A0's is, by
# threshold-voltage swaps on its extracted wires, which change no wire (flow/finish_repair.tcl), against the B0 limits.
ECO_FINISH_REPAIR_rqc_slice =
ECO_FINISH_REPAIR_rqc = flow/finish_repair.tcl
ECO_FINISH_REPAIR = $(ECO_FINISH_REPAIR_$(LEVEL))

# Macro and slice clock pins that their LEF does not mark USE CLOCK, as MASTER/PIN patterns. eco/eco.tcl freezes
# the nets above them with the rest of the tree, and scripts/clock_wires.py compares their wires with A0's.
export CLOCK_SINK_PINS = $(foreach master,$(EARLY_CLOCK_MASTERS),$(master)/wclk $(master)/rclk) \
  $(addsuffix /core_clk,$(SLICE_CLOCK_MASTERS))

# The top's database keeps the A0 slice's abstract, so the B0 slice's pins and outline must be A0's. Its timing is
# read from the B0 slice's Liberty views through SLICE_DIR.
ifeq ($(LEVEL),rqc)
SLICE_BASE_LEF = build/rqc_slice/rqc_slice.lef
SLICE_VIEWS = $(SLICE_DIR)/rqc_slice.lef $(foreach corner,slow fast,$(SLICE_DIR)/rqc_slice_$(corner).lib)
lef_pins = sed -n -e '/^ *SIZE /p' -e '/^  PIN /,/^  END /p' $(1)
endif

# each step's own files
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT)
ECO_FILES = eco/eco.tcl flow/eco_steps.tcl eco/supply_clearance.tcl eco/finish.tcl $(ECO_FINISH_REPAIR) eco/b0.sdc scripts/unannotated.tcl \
  flow/corners.tcl flow/constraints.tcl flow/report.tcl flow/corner_report.tcl flow/port_buffers.tcl flow/channels.tcl \
  $(SDC_FILES)
VIEWS_FILES = flow/abstract.tcl flow/libraries.tcl $(SDC_FILES)
TIMING_FILES = eco/timing.tcl eco/b0.sdc flow/corners.tcl flow/report.tcl flow/corner_report.tcl $(SDC_FILES)
$(foreach step,eco views timing,$(eval $(call settings_stamp,$(step),$($(shell echo $(step) | tr a-z A-Z)_FILES))))

# Each round runs in a session of its own, and the rounds stop at the first that finds every limit met.
$(BUILD_DIR)/final.odb: $(BASE_DIR)/final.odb $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) $(call inputs,ECO,eco) $(SLICE_VIEWS)
	mkdir -p $(LOGS)
ifeq ($(LEVEL),rqc)
	diff <($(call lef_pins,$(SLICE_BASE_LEF))) <($(call lef_pins,$(SLICE_DIR)/rqc_slice.lef)) > $(LOGS)/slice_pins.diff \
	  || (echo "the B0 slice's pins or size differ from A0's, see $(LOGS)/slice_pins.diff"; false)
endif
	rm -f $(BUILD_DIR)/eco_round_* $(BUILD_DIR)/eco_final_summary.txt
	for round in $$(seq $(ECO_ROUNDS)); do \
	  ECO_ROUND=$$round $(OPENROAD) -log $(LOGS)/eco_round_$$round.log eco/eco.tcl || exit 1; \
	  if grep -qx met $(BUILD_DIR)/eco_round_$$round.txt; then break; fi; \
	done
	$(OPENROAD) -log $(LOGS)/eco_finish.log eco/finish.tcl
ifneq ($(ECO_FINISH_REPAIR),)
	EXTRA_SDC=eco/b0.sdc $(OPENROAD) -log $(LOGS)/finish_repair.log $(ECO_FINISH_REPAIR)
endif
	cat $(BUILD_DIR)/eco_final_summary.txt

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb
	test -s $@

# the GDS as A0's, with the cells streamed from the kit's GDS and absolute LEF paths in the KLayout technology
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(KLAYOUT_TECH) \
  $(call stamps,eco/level.mk flow/platform.mk $(filter build/%,$(CELL_GDS)))
	$(stream_gds)

# hand-off views, each corner in a session of its own
$(BUILD_DIR)/$(LEVEL).lef: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(call inputs,VIEWS,views)
	for corner in slow typical fast; do \
	  ABSTRACT_SOURCE=final VIEW_DIR=$(@D) CORNER=$$corner $(OPENROAD) -log $(LOGS)/abstract_$$corner.log flow/abstract.tcl; \
	done

# each mode at both corners on the B0 wires, with the B0 limits
$(BUILD_DIR)/b0_%_summary.txt: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(call inputs,TIMING,timing)
	ECO_MODE=$* $(OPENROAD) -log $(LOGS)/timing_$*.log eco/timing.tcl
	cat $@

# Hold buffers, A0's included, against 8% of the standard-cell area, with the ECO's own beside them.
$(BUILD_DIR)/hold_buffer_share.txt: $(BUILD_DIR)/final.odb $(BASE_DIR)/final.odb $(call stamps,scripts/hold_buffer_share.py)
	$(ODB_PYTHON) scripts/hold_buffer_share.py $< --base $(BASE_DIR)/final.odb --out $@.new > /dev/null
	awk '$$1 == "hold_buffer_share_pct" { found = 1; if ($$2 >= 8) { print "hold buffers over 8% of cell area"; exit 1 } } \
	  END { if (!found) exit 1 }' $@.new
	mv $@.new $@
	cat $@

# at most 2% of the A0 instances moved
$(BUILD_DIR)/moved_instances.txt: $(BUILD_DIR)/final.odb $(BASE_DIR)/final.odb $(call stamps,scripts/moved_instances.py)
	$(ODB_PYTHON) scripts/moved_instances.py $(BASE_DIR)/final.odb $< --max-pct 2 --out $@.new
	mv $@.new $@

# every clock net's wires as A0's
$(BUILD_DIR)/clock_wires.txt: $(BUILD_DIR)/final.odb $(BASE_DIR)/final.odb $(call stamps,scripts/clock_wires.py)
	$(ODB_PYTHON) scripts/clock_wires.py $(BASE_DIR)/final.odb $< --sink-pins $(CLOCK_SINK_PINS) --out $@.new
	mv $@.new $@

# B0's netlist against A0's, with the registers, clock gates, macros and blocks as cut points
SEQUENTIAL_LIBS = $(foreach lib,$(SLOW_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib)))
LOGIC_LIBS = $(filter-out $(SEQUENTIAL_LIBS),$(SLOW_LIBS))
$(BUILD_DIR)/equivalence/result.txt: $(BASE_DIR)/final.v $(BUILD_DIR)/final.v $(call stamps,scripts/netlist_equivalence.py)
	python3 scripts/netlist_equivalence.py $(BASE_DIR)/final.v $(BUILD_DIR)/final.v --top $(LEVEL) \
	  --lib $(LOGIC_LIBS) --cut-lib $(SEQUENTIAL_LIBS) $(subst CORNER,slow,$(MACRO_LIBS)) --out $(@D)

.PHONY: b0 views timing checks hold_share moved clock_wires equivalence
b0: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef
views: $(BUILD_DIR)/$(LEVEL).lef
timing: $(BUILD_DIR)/b0_func_summary.txt $(BUILD_DIR)/b0_shift_summary.txt
hold_share: $(BUILD_DIR)/hold_buffer_share.txt
moved: $(BUILD_DIR)/moved_instances.txt
clock_wires: $(BUILD_DIR)/clock_wires.txt
equivalence: $(BUILD_DIR)/equivalence/result.txt
checks: timing hold_share moved clock_wires equivalence

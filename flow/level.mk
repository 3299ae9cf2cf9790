SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR = /tmp

LEVEL ?= rqc_slice
export DESIGN = $(LEVEL)
export BUILD_DIR = build/$(LEVEL)

include flow/platform.mk
include flow/$(LEVEL)/config.mk

LOGS = $(BUILD_DIR)/logs
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

include flow/stamps.mk

# each stage's own files
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT)
SYNTH_FILES = $(RTL_FILES) flow/synth.tcl
FLOORPLAN_FILES = flow/floorplan.tcl flow/scan_swap.tcl flow/libraries.tcl flow/$(LEVEL)/floorplan.tcl $(SDC_FILES)
PDN_FILES = flow/pdn.tcl flow/libraries.tcl flow/$(LEVEL)/pdn.tcl
GLOBAL_PLACE_FILES = flow/global_place.tcl flow/port_buffers.tcl flow/libraries.tcl flow/hold_space.tcl flow/scan_stitch.tcl flow/scan_ports.tcl $(SDC_FILES)
RESIZE_FILES = flow/resize.tcl flow/port_buffers.tcl flow/libraries.tcl $(SDC_FILES)
DETAIL_PLACE_FILES = flow/detail_place.tcl flow/channels.tcl flow/libraries.tcl flow/hold_space.tcl flow/report.tcl $(SDC_FILES)
POST_PLACE_FILES = flow/corners.tcl flow/constraints.tcl flow/report.tcl flow/corner_report.tcl $(SDC_FILES)
CTS_FILES = flow/cts.tcl flow/hold_repair.tcl flow/channels.tcl flow/port_buffers.tcl flow/clock_balance.tcl flow/slice_clock.tcl flow/clock_trunk.tcl $(POST_PLACE_FILES)
GLOBAL_ROUTE_FILES = flow/global_route.tcl flow/hold_repair.tcl flow/channels.tcl flow/port_buffers.tcl $(POST_PLACE_FILES)
DETAIL_ROUTE_FILES = flow/detail_route.tcl
DETAIL_ROUTE_START_FILES = flow/detail_route_start.tcl
CLOSING_ECO_FILES = $(if $(CLOSING_ECO),$(CLOSING_ECO) flow/closing_reroute.tcl flow/eco_steps.tcl flow/clock_balance.tcl flow/hold_repair.tcl \
  flow/port_buffers.tcl flow/channels.tcl)
FINISH_FILES = flow/finish.tcl $(FINISH_REPAIR) $(CLOSING_ECO_FILES) $(POST_PLACE_FILES)
ABSTRACT_FILES = flow/abstract.tcl flow/libraries.tcl $(SDC_FILES)

$(foreach stage,synth floorplan pdn global_place resize detail_place cts global_route detail_route_start detail_route finish abstract,\
  $(eval $(call settings_stamp,$(stage),$($(shell echo $(stage) | tr a-z A-Z)_FILES))))

$(BUILD_DIR)/synth.v: $(call inputs,SYNTH,synth)
	mkdir -p $(LOGS)
	yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl
	cat $(BUILD_DIR)/synth_counts.txt

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(call inputs,FLOORPLAN,floorplan) $(FLOORPLAN_VIEWS)
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb $(call inputs,PDN,pdn)
	$(OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/pdn.odb $(call inputs,GLOBAL_PLACE,global_place)
	$(OPENROAD) -log $(LOGS)/global_place.log flow/global_place.tcl

$(BUILD_DIR)/resized.odb: $(BUILD_DIR)/global_place.odb $(call inputs,RESIZE,resize)
	$(OPENROAD) -log $(LOGS)/resize.log flow/resize.tcl

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/resized.odb $(call inputs,DETAIL_PLACE,detail_place)
	$(OPENROAD) -log $(LOGS)/detail_place.log flow/detail_place.tcl
	openroad -python -exit flow/layout_image.py $@ $(BUILD_DIR)/placed.png 1200 > /dev/null 2>&1
	cat $(BUILD_DIR)/detail_place_summary.txt

# hand-off views of the routed level, each corner in a session of its own, since with several corners loaded
# the fast view would get the slow clock-to-output delays
$(BUILD_DIR)/$(LEVEL).lef: $(BUILD_DIR)/final.odb $(call inputs,ABSTRACT,abstract)
	for corner in slow typical fast; do \
	  ABSTRACT_SOURCE=final VIEW_DIR=$(@D) CORNER=$$corner $(OPENROAD) -log $(LOGS)/abstract_$$corner.log flow/abstract.tcl; \
	done

# views of the placed level, with ideal clocks and estimated wires, for the top's early checks
$(BUILD_DIR)/placed_views/$(LEVEL).lef: $(BUILD_DIR)/placed.odb $(call inputs,ABSTRACT,abstract)
	mkdir -p $(@D)
	for corner in slow typical fast; do \
	  ABSTRACT_SOURCE=placed VIEW_DIR=$(@D) CORNER=$$corner $(OPENROAD) -log $(LOGS)/placed_abstract_$$corner.log flow/abstract.tcl; \
	done

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/placed.odb $(call inputs,CTS,cts) $(CTS_VIEWS)
	$(OPENROAD) -log $(LOGS)/cts.log flow/cts.tcl
	cat $(BUILD_DIR)/cts_summary.txt

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/cts.odb $(call inputs,GLOBAL_ROUTE,global_route)
	$(OPENROAD) -log $(LOGS)/global_route.log flow/global_route.tcl
	cat $(BUILD_DIR)/global_route_summary.txt

# A level that sets ROUTE_START_END_ITERATION routes in two stages, the iterations up to it and then the rest, each
# with its database. The second stage keeps the first stage's wires but did not repair them (run R18), so no
# level sets it now.
ifneq ($(ROUTE_START_END_ITERATION),)
export DETAIL_ROUTE_INPUT = detail_route_start
else
export DETAIL_ROUTE_INPUT = global_route
endif

$(BUILD_DIR)/detail_route_start.odb: $(BUILD_DIR)/global_route.odb $(call inputs,DETAIL_ROUTE_START,detail_route_start)
	$(OPENROAD) -log $(LOGS)/detail_route_start.log flow/detail_route_start.tcl

$(BUILD_DIR)/detail_route.odb: $(BUILD_DIR)/$(DETAIL_ROUTE_INPUT).odb $(call inputs,DETAIL_ROUTE,detail_route)
	$(OPENROAD) -log $(LOGS)/detail_route.log flow/detail_route.tcl
	cat $(BUILD_DIR)/detail_route_summary.txt

# A level that sets FINISH_REPAIR mends the finished level on its extracted wires with that script, and one that
# sets CLOSING_ECO then mends what is left with that script, routes again the nets of any violations that its
# route left (flow/closing_reroute.tcl), and repairs again.
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/detail_route.odb $(call inputs,FINISH,finish)
	$(OPENROAD) -log $(LOGS)/finish.log flow/finish.tcl
	cat $(BUILD_DIR)/finish_summary.txt
ifneq ($(FINISH_REPAIR),)
	$(OPENROAD) -log $(LOGS)/finish_repair.log $(FINISH_REPAIR)
	cat $(BUILD_DIR)/finish_repair_summary.txt
endif
ifneq ($(CLOSING_ECO),)
	$(OPENROAD) -log $(LOGS)/closing_eco.log $(CLOSING_ECO)
	cat $(BUILD_DIR)/closing_eco_summary.txt
	REPAIR_STAGE=closing_repair $(OPENROAD) -log $(LOGS)/closing_repair.log $(FINISH_REPAIR)
	cat $(BUILD_DIR)/closing_repair_summary.txt
	$(OPENROAD) -log $(LOGS)/closing_reroute.log flow/closing_reroute.tcl
	cat $(BUILD_DIR)/closing_reroute_summary.txt
	REPAIR_STAGE=reroute_repair $(OPENROAD) -log $(LOGS)/reroute_repair.log $(FINISH_REPAIR)
	cat $(BUILD_DIR)/reroute_repair_summary.txt
endif

# the cells streamed from the kit's GDS, and a slice's GDS read at the top (flow/platform.mk)
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(KLAYOUT_TECH) $(call stamps,flow/level.mk flow/platform.mk $(filter build/%,$(CELL_GDS)))
	$(stream_gds)

.PHONY: synth floorplan pdn global_place resize place abstract placed_views stage_check cts global_route detail_route_start detail_route final
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
global_place: $(BUILD_DIR)/global_place.odb
resize: $(BUILD_DIR)/resized.odb
place: $(BUILD_DIR)/placed.odb
abstract: $(BUILD_DIR)/$(LEVEL).lef
placed_views: $(BUILD_DIR)/placed_views/$(LEVEL).lef
cts: $(BUILD_DIR)/cts.odb
global_route: $(BUILD_DIR)/global_route.odb
detail_route_start: $(BUILD_DIR)/detail_route_start.odb
detail_route: $(BUILD_DIR)/detail_route.odb
final: $(BUILD_DIR)/final.gds

stage_check: $(BUILD_DIR)/global_place.odb flow/stage_check.tcl
	$(OPENROAD) -log $(LOGS)/stage_check.log flow/stage_check.tcl

# any script in this level's settings, for inspection
script:
	$(OPENROAD) $(SCRIPT)

# worst paths of a stage's database, for example STAGE=global_place
paths:
	STAGE=$(STAGE) $(OPENROAD) -log $(LOGS)/paths_$(STAGE).log flow/paths.tcl

# Static IR drop of the top with each slice's current drawn along its supply pins, at the workload power of the
# sign-off run in SIGNOFF_DIR and the slices' own power from theirs (SLICE_SIGNOFF_DIR). The slices' stripes are cut
# at the pitch of the slice's M5 straps, which take the current off them. Sign-off joins a block's whole current to
# the middle of each supply stripe (the pending list's ir row).
ifeq ($(LEVEL),rqc)
SLICE_STRAP_PITCH = $(shell sed -n 's/^export GRID_M5_PITCH = //p' flow/rqc_slice/config.mk)
IR_LIMIT_PCT = $(shell sed -n 's/^ir_drop_pct = //p' signoff/rqc.limits.toml)
MACRO_POWER_MW = $(shell sed -n '/^\[power.macro_mw\]/,/^\[/s/^\([A-Za-z0-9_]*\) = \([0-9.]*\)$$/\1 \2/p' signoff/rqc.limits.toml)
slice_power_mw = python3 -c 'import json; import sys; print(json.load(open(sys.argv[1]))["checks"]["power"]["figures"]["power_mw"]["value"])'
ir_check: $(BUILD_DIR)/final.def scripts/ir_block_pins.tcl
	status=0; slice_mw=$$($(slice_power_mw) $(SLICE_SIGNOFF_DIR)/report.json) || exit 1; \
	for net in VDD VSS; do \
	  NET=$$net DEF=$(BUILD_DIR)/final.def LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_64_LEF)" BLOCK_LEF=$(SLICE_DIR)/rqc_slice.lef \
	  BLOCK_MW="rqc_slice $$slice_mw" MACRO_MW="$(MACRO_POWER_MW)" POWER_REPORT=$(SIGNOFF_DIR)/power/instances.tsv \
	  SUPPLY_V=0.7 LIMIT_PCT=$(IR_LIMIT_PCT) PIECE_UM=$(SLICE_STRAP_PITCH) REPORT_DIR=$(SIGNOFF_DIR)_ir \
	  $(OPENROAD) -log $(LOGS)/ir_$$net.log scripts/ir_block_pins.tcl || status=1; \
	done; exit $$status
endif

# synthesis
export RTL_FILES = rtl/rqc_pkg.sv $(wildcard rtl/rqc_slice*.sv) rtl/rqc_sram_128x64.sv rtl/rqc_clock_gate.sv
export SYNTH_BLACKBOXES =
export SYNTH_MACRO_LIBS = $(SRAM_128_LIB)
export SYNTH_KEEP_COST = 4000
export SYNTH_LOAD_FF = 3.9
export CLOCK_PERIOD_PS = 943

# constraints
export SDC_FUNC = constraints/rqc_slice_func.sdc
export SDC_SHIFT = constraints/rqc_slice_shift.sdc

# floorplan
export MACRO_LEFS = $(SRAM_128_LEF)
export MACRO_LIBS = $(SRAM_128_LIB)
export UTILIZATION = 56
export ASPECT_RATIO = 0.5
export PLACED_AREA_GROWTH = 1.04
export CORE_WIDTH =
export CORE_MARGIN = 1.08
export BANK_MACROS = g_bank??0??.u_bank.u_low.* g_bank??0??.u_bank.u_high.* \
	g_bank??1??.u_bank.u_low.* g_bank??1??.u_bank.u_high.* \
	g_bank??2??.u_bank.u_low.* g_bank??2??.u_bank.u_high.* \
	g_bank??3??.u_bank.u_low.* g_bank??3??.u_bank.u_high.*
export MACRO_HALO = 1.08
export MACRO_SNAP = 0.048
export PIN_LAYERS_HORIZONTAL = M4 M6
export PIN_LAYERS_VERTICAL = M5
export PIN_SPACING_TRACKS = 2
export SCAN_PIN_SPAN = 6
export TAP_DISTANCE = 25

# scan
export SCAN_CLOCK_CHAINS =
export SCAN_NO_END = *_sync?first_stage*
export SCAN_PORTS_AT_CHAINS = 0

# power grid
export GRID_TOP_LAYER = M6
export GRID_M5_PITCH = 4.32
export GRID_M6_PITCH = 4.32

# placement
export PLACE_DENSITY = 0.62
export PLACE_ROUTABILITY = 1
export HOLD_SPACE_SITES = 4
export SLEW_MARGIN = 35
export CAP_MARGIN = 10
export SETUP_MARGIN = 10
export REPAIR_TNS_PCT = 100
export ROUTING_LAYERS = M2-M6
export CLOCK_ROUTING_LAYERS = M4-M6
export SLVT_SHARE_MAX = 35

# clock tree
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export EARLY_CLOCK_MASTERS = fakeregfile_128x64
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export MACRO_WRITE_PIN = wdata_in[0]
export MACRO_CLOCK_GROUP_SPAN =
export MACRO_CLOCK_GROUP_BUFFER =
export CLOCK_WIRE_LAYER = M5
export CTS_OPTIONS =
export CLOCK_TRUNK_BUFFER =
export SLICE_CLOCK_MASTERS =
export CLOCK_BALANCE_TOLERANCE =
# an output port farther than this from its driver gets a buffer at its pin
export PORT_FAR_DISTANCE = 40
export HOLD_MARGIN = 15
export HOLD_BUFFER_PCT = 20
# The signed-off slice repairs hold with BUFx2 alone. The kit's hold buffers, as the top uses them, wait for its
# next rebuild.
export HOLD_CELLS =

# global route
export GLOBAL_ROUTE_REPAIR = 1
export ROUTING_ADJUSTMENTS = M2 0.30 M3 0.20 M4 0.10 M5 0.10 M6 0.10
export ANTENNA_ITERATIONS = 5

# detailed route
export ROUTE_END_ITERATION = 64

# finish, then setup and hold mended on the extracted wires by threshold-voltage swaps, as at the top (run R35 ended
# at -2.4 ps on the functional budget of a scan output)
export FINISH_REPAIR = flow/finish_repair.tcl
export FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export GDS_ALLOW_EMPTY = fake.*
export CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The top is routed alone on the machine, so it takes more threads than the slice.
export THREADS = 14

# synthesis
export RTL_FILES = rtl/rqc_pkg.sv $(filter-out rtl/rqc_pkg.sv,$(wildcard rtl/rqc*.sv))
export SYNTH_BLACKBOXES = rqc_slice
export SYNTH_MACRO_LIBS = $(SRAM_64_LIB) $(SRAM_128_LIB)
export SYNTH_KEEP_COST = 4000
export SYNTH_LOAD_FF = 3.9
export CLOCK_PERIOD_PS = 943

# constraints
export SDC_FUNC = constraints/rqc_func.sdc
export SDC_SHIFT = constraints/rqc_shift.sdc

# slice views
SLICE_DIR = build/rqc_slice
FLOORPLAN_VIEWS = $(SLICE_DIR)/rqc_slice.lef $(SLICE_DIR)/rqc_slice_slow.lib

# floorplan
export MACRO_LEFS = $(SRAM_64_LEF) $(SLICE_DIR)/rqc_slice.lef
export MACRO_LIBS = $(SRAM_64_LIB) $(SLICE_DIR)/rqc_slice_CORNER.lib
export CORE_MARGIN = 1.08
export WEST_STRIP = 60
export INGRESS_PIN_SPAN = 200
export EAST_STRIP = 60
export EAST_EDGE_GAP = 14
export SCAN_PIN_SPAN = 40
# place_macro's track snap can widen a channel by up to 0.1 um, and the channels must stay within 10 um
export SLICE_CHANNEL = 9.9
export SOUTH_CHANNEL = 10
export SLICES = u_slice0 u_slice1 u_slice2 u_slice3
export WRITE_BUFFER_MACROS = u_write_buffer.g_macro??%d??.*
export DESCRIPTOR_MACRO = u_descriptor_table.*
export MACRO_HALO = 1.08
export PIN_KEEPOUT = 4.5
export MACRO_SNAP = 0.2
export PIN_LAYERS_HORIZONTAL = M4 M6
export PIN_LAYERS_VERTICAL = M5 M7
export TAP_DISTANCE = 25

# scan
export SCAN_CLOCK_CHAINS = reg_clk:0
export SCAN_NO_END = *_sync?first_stage*
# the top's own chains end near the south edge, with their scan pins below them (flow/scan_ports.tcl)
export SCAN_PORTS_AT_CHAINS = 1

# power grid
export GRID_TOP_LAYER = M7
export GRID_M5_PITCH = 4.32
export GRID_M6_PITCH = 4.32
export GRID_M7_PITCH = 8.64
# the core grid's clearance from the slices, left, bottom, right and top in um (flow/rqc/pdn.tcl)
export SLICE_GRID_HALO = 0.25 0 0.25 0

# placement
# every input port reaches a buffer, even one that meets a flop, as sign-off asks of the reset pins (trial S8)
export PORT_BUFFER_INPUTS = 1
export PLACE_DENSITY = 0.60
export PLACE_ROUTABILITY = 0
export HOLD_SPACE_SITES = 4
export SLEW_MARGIN = 35
export CAP_MARGIN = 10
export SETUP_MARGIN = 10
export REPAIR_TNS_PCT = 100
export ROUTING_LAYERS = M2-M7
export CLOCK_ROUTING_LAYERS = M4-M7
export SLVT_SHARE_MAX = 35

# clock tree
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export EARLY_CLOCK_MASTERS = fakeregfile_64x64
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export MACRO_WRITE_PIN = wdata_in[0]
# The write-data buffer's eight macro buffers, 205 um apart, get a driver of their own. A BUFx12 there gave its
# two farthest loads 91.5 ps of slew at SS on global-route wires (over B0's 90 ps), and a BUFx16f 83.5 ps at the
# clock stage (trial T3).
export MACRO_CLOCK_GROUP_SPAN = 100
export MACRO_CLOCK_GROUP_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
# The slices' clock pins get branches of their own, balanced against the insertion delay in the routed
# slice's slow Liberty view (flow/slice_clock.tcl).
export CTS_OPTIONS =
# the top's own trunk up the west strip to the middle channel (flow/clock_trunk.tcl)
export CLOCK_TRUNK_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_TRUNK_SPACING = 60
# a clock gate of at most this many registers drives them without a tree of its own (flow/cts.tcl)
export CLOCK_GATE_DIRECT_SINKS = 8
# The gated and free-running registers are then balanced by delay buffers ahead of the earliest subtrees
# (flow/clock_balance.tcl).
export CLOCK_BALANCE_PERCENTILE = 0.99
export CLOCK_BALANCE_TOLERANCE = 10
export CLOCK_BALANCE_STEP = 28
export CLOCK_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_PASSES = 8
export SLICE_CLOCK_MASTERS = rqc_slice
export SLICE_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SLICE_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export SLICE_CLOCK_SPACING = 60
export SLICE_CLOCK_TOLERANCE = 8
export SLICE_INSERTION_VIEW = $(SLICE_DIR)/rqc_slice_slow.lib
CTS_VIEWS = $(SLICE_INSERTION_VIEW)
# an output port farther than this from its driver gets a buffer at its pin
export PORT_FAR_DISTANCE = 40
export HOLD_MARGIN = 10
export HOLD_BUFFER_PCT = 20
# the kit's hold buffers, for hold repair alone (flow/hold_repair.tcl)
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# global route
# Slew and setup are repaired on the routed wires, and hold after them, with a smaller margin than the clock stage's
# estimates need. Mending hold alone here left 302 pins over the slew limit and -163.9 ps of setup (run R28), where
# this order leaves 11 pins and -10.4 ps (run R31).
export GLOBAL_ROUTE_REPAIR = hold_last
export GLOBAL_ROUTE_HOLD_MARGIN = 5
export GLOBAL_ROUTE_REROUTE = full
# As in the slice on M2 and M3. With the ingress pins one track apart, 10% held back on M4 and M6 had left global
# routing 44 tracks short at the west edge (run R10); four tracks apart they route with these (run R15).
export ROUTING_ADJUSTMENTS = M2 0.30 M3 0.20 M4 0.05 M5 0.05 M6 0.05 M7 0.05
export ANTENNA_ITERATIONS = 5

# Detailed routing in one run: started again on a database of its first three iterations, the router kept the
# same 18,360 violations through its next two iterations (run R18), so it goes on from global routing. Run R40
# still fell from 165 to 81 violations in its iteration 7, the last then allowed, and what it left stood in the
# GDS as spacing faults, so the router may go on to its iteration 10 and stops earlier once it is clean.
export ROUTE_END_ITERATION = 10

# finish, with the routed slice's layout merged in, then setup and hold mended on the extracted wires by threshold
# voltage swaps, which change no wire (trial T4 met R32's setup mostly by such swaps)
export FINISH_REPAIR = flow/finish_repair.tcl
export FINISH_SETUP_MARGIN = 5
# Then the closing ECO mends what swaps cannot on the extracted wires (flow/closing_eco.tcl), and the swaps run
# once more on its wires. Clock pins are held 5 ps under sign-off's 60 ps at the typical corner, port registers
# 8 ps inside its clock window, and hold gets 5 ps, since this stage's extraction read R42's worst hold path
# 5.0 ps slower than sign-off's.
export CLOSING_ECO = flow/closing_eco.tcl
export CLOSING_CLOCK_SLEW = 55
export CLOSING_PORT_MARGIN = 8
export CLOSING_PORT_PASSES = 4
export CLOSING_PORT_EXCLUDED = core_clk reg_clk core_rst_n reg_rst_n scan_en
export CLOSING_SLEW_MARGIN = 5
export CLOSING_HOLD_MARGIN = 5
export CLOSING_SETUP_MARGIN = 5
export ECO_ROUTE_ATTEMPTS = 4
export CLOSING_REROUTE_ROUNDS = 2
export FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export GDS_ALLOW_EMPTY = fake.*
export CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SLICE_DIR)/final.gds

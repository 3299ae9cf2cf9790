include = "signoff/rqc_slice.limits.toml"
design = "designs/rqc_slice.json"

# B0 is an ECO on the routed A0 slice with no change of function, so A0's synthesis stays the reference
[files]
synth = "build/rqc_slice/synth.v"
odb = "build/rqc_slice_b0/final.odb"
gds = "build/rqc_slice_b0/final.gds"

# Hold repair may add buffers and resize data-path cells. Placement is not listed, because resized cells may move
# in legalization: the project's moved-instance check holds that to 2% of the instances, and macros to none.
# clock_tree compares the tree's cells, places and sinks but not its wires, which the project's clock-wire check
# compares with A0's, net by net.
[frozen]
start = "build/rqc_slice/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# the slice is tested where it stands, so the top's write-data buffer and descriptor table need their model too
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# the A0 constraints of each mode, then the B0 hold uncertainty and transition limit
[[mode]]
name = "func"
sdc = ["constraints/rqc_slice_func.sdc", "eco/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqc_slice_shift.sdc", "eco/b0.sdc"]

# B0 hold uncertainty, which tightens the specification's entry for every clock
[[timing.clock]]
name = ["core_clk"]
uncertainty_ns = [0.010, 0.030]

# Partition ports are registered on both sides, and the slice side takes at most 40% of the period. An input
# that a top register drives holds for at least that register's clock-to-output, 20 ps or 2.12% of the
# functional period. The scan inputs come from top ports and keep no such budget.
[[timing.port]]
name = "*"
input_pct = [2.12, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis and are stitched into chains after placement, where the RTL ties scan_out low"

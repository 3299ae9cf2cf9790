include = "signoff/rqc_slice.limits.toml"
design = "designs/rqc_slice.json"

[files]
synth = "build/rqc_slice/synth.v"
odb = "build/rqc_slice/final.odb"
gds = "build/rqc_slice/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# the slice is tested where it stands, so the top's write-data buffer and descriptor table need their model too
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rqc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqc_slice_shift.sdc"]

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

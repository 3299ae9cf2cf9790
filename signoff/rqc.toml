include = "signoff/rqc.limits.toml"
design = "design.json"
# the top carries the four slices' layout, so its decks and flat checks take several times a slice's time
patience = 3

# the routed slice's hand-off views; the early run takes those of the placed slice
[vars]
slice_views = "build/rqc_slice"

[files]
synth = "build/rqc/synth.v"
odb = "build/rqc/final.odb"
gds = "build/rqc/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rqc_slice"
lef = "$slice_views/rqc_slice.lef"
gds = "build/rqc_slice/final.gds"
lib = { slow = "$slice_views/rqc_slice_slow.lib", typical = "$slice_views/rqc_slice_typical.lib", fast = "$slice_views/rqc_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rqc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqc_shift.sdc"]

# scan ports carry no data in the functional mode, where scan_en holds every flop on D, so they take a
# tenth of the period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.094]
output_ns = [0.0, 0.094]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer of its own clock and then used as a synchronous reset"

# in shift the synchronizer flops are chain stages, so their first stage also feeds the next SI
[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers are scan chain stages in shift, and the chains are tested by the scan shift simulation"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request", "u_reg_core.done"]
reason = "four-phase register handshake, request into core_clk and done back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.held_write", "u_reg_front.held_addr", "u_reg_front.held_wdata", "u_reg_core.rdata"]
reason = "held stable from request to done and sampled only after the synchronized request or done"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis and are stitched into chains after placement, where the RTL ties the top chains' scan_out low"

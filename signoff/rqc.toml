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

[[crossing]]
scheme = "synchroniser"
# The flat netlist names a register of a flattened module by the top-level net that it drives, so the register
# front end's request and probe and the register core's done, echo and read data go by the names of the nets
# between them.
from = ["request", "done", "probe", "probe_echo"]
reason = "four-phase register handshake, request into core_clk and done back into reg_clk, and the probe that the register front end sends round the core after its reset, into core_clk and its echo back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["held_write", "held_addr", "held_wdata", "core_rdata"]
reason = "the held fields are stable from the rise of request until done is seen and the read data from the rise of done until request falls, across a reset of either domain, and each is sampled only after the synchronized request or done"

# the interface's constant AXI fields (interface, AXI4 write master) and the line address's six low bits, zero
# for 64-byte lines
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
         "axi_awlen", "axi_awsize", "axi_awburst", "axi_awid", "axi_awcache", "axi_awprot"]
reason = "AXI fields that the interface fixes: length 0, size 64 bytes, INCR, ID 0, cache 4'b0011, prot 0, and a 64-byte aligned address"

[[allow]]
what = "unread_input"
names = ["axi_bid"]
reason = "every write uses ID 0, so the interface ignores the response ID"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis and are stitched into chains after placement, where the RTL ties the top chains' scan_out low"

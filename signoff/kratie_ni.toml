include = "signoff/kratie_ni.limits.toml"
design = "design.json"
# aclk is divided from clk outside the block with their rising edges aligned, and the two are timed as synchronous
related_clocks = [["aclk", "clk"]]
# the single-threaded audit of the 4,147 port registers ran past the 60-minute time-out in run 11, so every
# time-out is tripled
patience = 3

[files]
synth = "build/flow/synth/kratie_ni.v"
def = "build/flow/final/kratie_ni.def"
gds = "build/flow/final/kratie_ni.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/kratie_ni.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kratie_ni.sdc"]

# the tester's scan interface takes 40% of the period on each side, in both modes
[[timing.port]]
name = "scan_*"
modes = ["shift", "func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# in shift mode the functional ports keep their functional budgets against the 10 ns clocks
[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "slc_*"
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# scan flops replace the plain flops after the floorplan and are stitched after global placement, so the RTL
# has the scan ports with its outputs tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

# each reset enters a two-flop synchronizer of its own domain, whose output resets that domain's control flops
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_clk.reset_hold", "u_reset_clk.reset_meta"]
reason = "rst_n is asynchronous and active low, and drives only the asynchronous set of the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_reset_aclk.reset_hold", "u_reset_aclk.reset_meta"]
reason = "aresetn is asynchronous and active low, and drives only the asynchronous set of the aclk reset synchronizer, whose output resets the domain through two more flops"

[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "the tile number is strapped and static from power-up on"

# registers are 32 bits wide and word aligned, so address bits 1:0 are ignored, and only the named fields take
# writes: ADMIT bits 5:0 and 11:8 and ERROR bit 0, so the other data bits and the strobes of bytes 2 and 3 are unread
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[6]",
         "s_axi_wdata[7]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
         "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]",
         "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
         "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
         "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the register map ignores address bits 1:0, and only ADMIT bits 5:0 and 11:8 and ERROR bit 0 take writes"

# header bits 15 and 47 belong to the ring slot, so the block ignores them in the flits that the slice injects
# and sends the slot's own bits instead
[[allow]]
what = "unread_input"
names = ["slc_inj_flit[15]", "slc_inj_flit[47]"]
reason = "header bits 15 and 47 are the slot's reservation and mark bits, which the slot gives"

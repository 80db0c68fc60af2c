# Sign-off of tcd_eco1: release 1.0 (1.5 GHz) with functional ECO 1, the row limit, made on the routed database of tcd.
# The base grade's locked limits hold unchanged. The frozen table and its exceptions are in signoff/tcd_eco1_frozen.toml,
# written by the ECO's record (make frozen-check GRADE=tcd_eco1).
include = ["signoff/tcd.limits.toml", "signoff/tcd_eco1_frozen.toml"]
design = "design_tcd_eco1.json"

[files]
synth = "build/tcd_eco1/synth/synth.v"
def = "build/tcd_eco1/final.def"
gds = "build/tcd_eco1/tcd.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcd_shift.sdc"]

# Scan ports in the functional mode: half a period of the clock of the chain's end, as while shifting
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset input is asserted asynchronously and released through the two-flop reset synchronizer of its own clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched by location after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.req", "u_reg_bridge.ack", "u_core_reset.rst"]
reason = "the request and acknowledge levels of the register handshake, and the core's reset state seen by the ring node, each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_addr", "u_ring_node.access_wdata", "u_regs.reg_status", "u_regs.reg_rdata"]
reason = "the access and its result are held until the request or acknowledge level that takes them has passed its synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where the scan chain passes from clk to ring_clk flops; it is transparent while clk is low and holds the last clk bit for the ring_clk edge"

[[allow]]
what = "constant_output"
names = ["det_tdata[42]", "det_tdata[43]", "det_tdata[44]", "det_tdata[45]", "det_tdata[46]", "det_tdata[47]", "det_tdata[48]", "det_tdata[49]", "det_tdata[50]", "det_tdata[51]", "det_tdata[52]", "det_tdata[53]", "det_tdata[54]", "det_tdata[55]", "det_tdata[56]", "det_tdata[57]", "det_tdata[58]", "det_tdata[59]", "det_tdata[60]", "det_tdata[61]", "det_tdata[62]", "det_tdata[63]"]
reason = "bits 63 to 42 of the detection word are reserved and always zero"


# The ECO's own targets, from its record
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_resized"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500

include = "signoff/debander.limits.toml"
design = "design.json"
related_clocks = [["clk", "reg_clk"]]

[vars]
synthesis = "build/flow/synth"
layout    = "build/flow/final"

[files]
synth = "$synthesis/debander.v"
def   = "$layout/debander.def"
gds   = "$layout/debander.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.v"]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func"]
reason = "asynchronous resets from the chip, each taken through a two-flop synchronizer on clk"

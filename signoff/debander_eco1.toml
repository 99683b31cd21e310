# Revision 1.1: the split-screen ECO on the routed database of release 1.0
include = "signoff/debander.limits.toml"
design = "build/slave/eco1/src/design.json"
related_clocks = [["clk", "reg_clk"]]

[vars]
synthesis = "build/slave/eco1/synth"
layout    = "build/slave/eco1/final"

[files]
synth = "$synthesis/debander.v"
def   = "$layout/debander.def"
gds   = "$layout/debander.gds"

[frozen]
start  = "build/flow/final/debander.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the neighbours and the chip top are built around the floorplan, pins, outline and placement of release 1.0"

[[goal]]
figure = "cells_added"
max = 467

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["capture"]
reason = "capture mode keeps the functional reset path: each reset pin still enters only its two-flop synchronizer on clk"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every write and read is answered with OKAY, as the interface description states"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are whole 32-bit words, so address bits 1 and 0 are ignored, as the interface description states"

[[rebuilt]]
committed = "handoff/1.1/debander.lef"
built     = "build/eco1/handoff/debander.lef"

[[rebuilt]]
committed = "handoff/1.1/debander_*.lib"
built     = "build/eco1/handoff/debander_*.lib"

[[rebuilt]]
committed = "handoff/1.1/debander_*_*.sdc"
built     = "build/eco1/handoff/debander_*_*.sdc"

[[rebuilt]]
committed = "handoff/1.1/clock_report_*.txt"
built     = "build/eco1/handoff/clock_report_*.txt"

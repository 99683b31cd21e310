# ----------------------------------------------------------------------------
# debander_l2.toml  Sign-off of the two-level derivative
# ----------------------------------------------------------------------------

include = "signoff/debander_l2.limits.toml"
design = "build/slave/l2/src/design.json"
related_clocks = [["clk", "reg_clk"]]

[vars]
synthesis = "build/slave/l2/synth"
layout    = "build/slave/l2/final"

[files]
synth = "$synthesis/debander.v"
def   = "$layout/debander.def"
gds   = "$layout/debander.gds"

# The AXI slave mend adds three cells to the derivative's routed database
# and moves no other.
[frozen]
start  = "build/l2/final/debander.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the chip floorplan is built around the outline, pins and placement of the derivative of release 1.3"

[[goal]]
figure = "cells_added"
max    = 3

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.v"]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings and structure
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------

[[fault]]
name    = "moved_clock_pin"
build   = "python3 tests/faults/move_clk_pin.py build/l2/handoff/debander.lef"
command = "make l2-check-abstract"
says    = "pin clk: shape differs from the DEF"
needs   = ["build/slave/l2/final/debander.def"]

[[fault]]
name    = "shifted_model_arc"
build   = "tclsh tests/faults/shift_arc.tcl build/l2/handoff/debander_slow.lib"
command = "make l2-check-timing-model"
says    = "FAIL  pix_in_de            setup slow"

[[fault]]
name    = "unannotated_clock_net"
build   = "python3 tests/faults/drop_spef_nets.py build/l2/handoff_work/clock_slow.spef build/l2/handoff_work/clock_slow.spef _00001_"
command = "make l2-check-clock-report HANDOFF_CORNERS=slow CLOCK_SPEF_IN=build/l2/handoff_work/clock_slow.spef"
says    = "drives a clock net"
needs   = ["build/l2/handoff_work/clock_slow.spef", "build/l2/orfs/results/asap7/debander/l2_slave/6_final.odb"]
release = true

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/l2/debander.lef"
built     = "build/l2/handoff/debander.lef"

[[rebuilt]]
committed = "handoff/l2/debander_*.lib"
built     = "build/l2/handoff/debander_*.lib"

[[rebuilt]]
committed = "handoff/l2/debander_*_*.sdc"
built     = "build/l2/handoff/debander_*_*.sdc"

[[rebuilt]]
committed = "handoff/l2/clock_report_*.txt"
built     = "build/l2/handoff/clock_report_*.txt"

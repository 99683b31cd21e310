# ----------------------------------------------------------------------------
# debander_165hz.toml  Sign-off of the 165 Hz speed grade
# ----------------------------------------------------------------------------

include = "signoff/debander_165hz.limits.toml"
design = "build/slave/grade165/src/design.json"
related_clocks = [["clk", "reg_clk"]]

[vars]
synthesis = "build/slave/grade165/synth"
layout    = "build/slave/grade165/final"

[files]
synth = "$synthesis/debander.v"
def   = "$layout/debander.def"
gds   = "$layout/debander.gds"

# The base layers of the grade are frozen at the chip, so the AXI slave mend
# is made in the metal layers alone, from spare cells.  The grade's outline,
# pins and pin order are those of revision 1.1, which it replaces in the chip
# floorplan.
[frozen]
start  = "build/grade165/final/debander.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the chip has frozen the base layers, the outline and the pins of the 165 Hz grade of release 1.4"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/grade165/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade165/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/grade165/capture.sdc"]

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
build   = "python3 tests/faults/move_clk_pin.py build/grade165/handoff/debander.lef"
command = "make grade165-check-abstract"
says    = "pin clk: shape differs from the DEF"
needs   = ["build/slave/grade165/final/debander.def"]

[[fault]]
name    = "shifted_model_arc"
build   = "tclsh tests/faults/shift_arc.tcl build/grade165/handoff/debander_slow.lib"
command = "make grade165-check-timing-model"
says    = "FAIL  pix_in_de            setup slow"

[[fault]]
name    = "unannotated_clock_net"
build   = "python3 tests/faults/drop_spef_nets.py build/grade165/handoff_work/clock_slow.spef build/grade165/handoff_work/clock_slow.spef"
command = "make grade165-check-clock-report HANDOFF_CORNERS=slow CLOCK_SPEF_IN=build/grade165/handoff_work/clock_slow.spef"
says    = "drives a clock net"
needs   = ["build/grade165/handoff_work/clock_slow.spef", "build/grade165/orfs/results/asap7/debander/grade165_slave/6_final.odb"]
release = true

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/165hz/debander.lef"
built     = "build/grade165/handoff/debander.lef"

[[rebuilt]]
committed = "handoff/165hz/debander_*.lib"
built     = "build/grade165/handoff/debander_*.lib"

[[rebuilt]]
committed = "handoff/165hz/debander_*_*.sdc"
built     = "build/grade165/handoff/debander_*_*.sdc"

[[rebuilt]]
committed = "handoff/165hz/clock_report_*.txt"
built     = "build/grade165/handoff/clock_report_*.txt"

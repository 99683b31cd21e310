# ----------------------------------------------------------------------------
# config.mk  Layout settings of the debander
# ----------------------------------------------------------------------------

export DESIGN_NAME     = debander
export DESIGN_NICKNAME = debander
export PLATFORM        = asap7
export FLOW_VARIANT    = base

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/synth/debander.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/flow.sdc
export DEBANDER_SDC        = $(PROJECT_DIR)/constraints/flow.sdc

# LVT first and RVT beside it.  SLVT is taken by repair only.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 2.16 um is a multiple of the row, the site and the M4 pitch, so that the
# south macro row, flush with the core, sits on all three grids.
export FLOORPLAN_UTILIZATION = 62
export FLOORPLAN_ASPECT      = 3
export DIE_MARGIN            = 2.16
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan_size.tcl
export FOOTPRINT_TCL         = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macro_placement.tcl
export TAPCELL_TCL           = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/resize_timing.tcl
export PLACE_SETUP_MARGIN     = 0
export SCAN_CHAINS            = 16

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# LVT clock buffers: with the RVT ones the tool took by itself, the tree's
# latency at SS was 398 to 420 ps against a limit of 380.
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                      BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/layer_rc.tcl

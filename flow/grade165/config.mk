# ----------------------------------------------------------------------------
# config.mk  Layout settings of the 165 Hz speed grade
# ----------------------------------------------------------------------------

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../config.mk

export FLOW_VARIANT = grade165

G165_FLOW_DIR := $(FLOW_DIR)grade165

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/grade165/synth/debander.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/grade165/flow.sdc
export DEBANDER_SDC        = $(PROJECT_DIR)/constraints/grade165/flow.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline of release 1.0, so that the grade drops into its place in the
# chip.  Its utilization is reported, not set.
export FLOORPLAN_DIE_AREA  = 0 0 659.286 222.750
export FLOORPLAN_CORE_AREA = 2.160 2.160 657.126 220.590
export PRE_FLOORPLAN_TCL   = $(G165_FLOW_DIR)/floorplan_size.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Spare cells for metal-only changes, fixed after the scan chains are
# stitched.  The place stage drops the flow's halo settings, so the rows'
# halo is passed on under a name of its own.
export POST_GLOBAL_PLACE_TCL = $(G165_FLOW_DIR)/global_place.tcl
export SPARE_ROW_HALO        = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Routing took up to 30 ps from the half-cycle paths into the macros after
# the tree's repair had met them, so repair aims above them.
export SETUP_SLACK_MARGIN = 20

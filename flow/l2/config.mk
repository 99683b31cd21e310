# ----------------------------------------------------------------------------
# config.mk  Layout settings of the two-level derivative
# ----------------------------------------------------------------------------

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../config.mk

export FLOW_VARIANT = l2

L2_FLOW_DIR := $(FLOW_DIR)l2

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/l2/synth/debander.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The strip height of the three-level block (809 rows, a die of 222.75 um),
# and the width that gives the starting utilization.
export FLOORPLAN_UTILIZATION = 62
export FLOORPLAN_CORE_HEIGHT = 218.43
export DIE_MARGIN            = 2.16
export FLOORPLAN_DIE_AREA_GOAL = 66900 67800
export MACRO_PAIRS           = 3
export PRE_FLOORPLAN_TCL     = $(L2_FLOW_DIR)/floorplan_size.tcl
export FOOTPRINT_TCL         = $(L2_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL   = $(L2_FLOW_DIR)/macro_placement.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60
export SCAN_CHAINS   = 16

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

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

# A 3:1 strip, as the requirements' outline, at the starting utilization
export FLOORPLAN_UTILIZATION   = 62
export FLOORPLAN_DIE_ASPECT    = 3
export DIE_MARGIN              = 2.16
export FLOORPLAN_DIE_AREA_GOAL = 66900 67800
export MACRO_LAYOUT            = one_row
export MACRO_PAIRS             = 6
export PRE_FLOORPLAN_TCL       = $(L2_FLOW_DIR)/floorplan_size.tcl
export FOOTPRINT_TCL           = $(L2_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL     = $(L2_FLOW_DIR)/macro_placement.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60
export SCAN_CHAINS   = 16

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The level-0 write word reaches macros in two pin channels 74 um apart in
# half a cycle, and the first layout of the strip fell 1.1 ps short on it
# after routing.  Repair aims 20 ps above it.
export SETUP_SLACK_MARGIN = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Makefile  Synthesis, layout, checks and hand-off of the debander
# ----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk
include tools/equivalence.mk
include eco/slave/paths.mk

# frozen_start TOML: the database that a sign-off configuration holds its ECO
# to, read from start in the [frozen] table.  Each sign-off target names it as
# a prerequisite, so that the sign-off command finds it in a clean checkout.
frozen_start = $(shell sed -n '/^\[frozen\]/,/^\[/s/^start *= *"\([^"]*\)".*/\1/p' $(1))

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FLOW_SDC   = constraints/flow.sdc
SDC_FILES  = $(wildcard constraints/*.sdc)

BUILD_DIR   = build/flow
SYNTH_DIR   = $(BUILD_DIR)/synth
STAMP_DIR   = $(BUILD_DIR)/stamps
DEF_DIR     = $(BUILD_DIR)/def
FINAL_DIR   = $(BUILD_DIR)/final
FLOW_WORK   = $(CURDIR)/$(BUILD_DIR)/orfs
RESULTS_DIR = $(FLOW_WORK)/results/asap7/debander/base
NETLIST     = $(SYNTH_DIR)/debander.v

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
            $(FLOW_TOOL_VARS)

FLOOR_HOOKS = flow/config.mk flow/geometry.tcl flow/floorplan_size.tcl flow/pins.tcl \
              flow/scan_cells.tcl flow/scan_replace.tcl flow/macro_placement.tcl \
              flow/tapcell.tcl flow/pdn.tcl
PLACE_HOOKS = flow/config.mk flow/scan_stitch.tcl flow/resize_timing.tcl
CTS_HOOKS   = flow/config.mk flow/post_cts.tcl
ROUTE_HOOKS = flow/config.mk
FINISH_HOOKS = flow/config.mk flow/layer_rc.tcl

.PHONY: all synth synth-levels2 floorplan place cts route finish image timing check check-route early base-signoff \
        equivalence paths signoff ci clean FORCE
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes: each stamp
# holds their hashes and keeps its date while they stay the same.
define content_stamp
$(STAMP_DIR)/$(1).sha: FORCE $(2)
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call content_stamp,synth,,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl))
$(eval $(call content_stamp,floorplan,$(NETLIST),$(SDC_FILES) $(FLOOR_HOOKS)))
$(eval $(call content_stamp,place,$(RESULTS_DIR)/2_floorplan.odb,$(RESULTS_DIR)/2_floorplan.sdc $(PLACE_HOOKS)))
$(eval $(call content_stamp,cts,$(RESULTS_DIR)/3_place.odb,$(RESULTS_DIR)/3_place.sdc $(CTS_HOOKS) $(SDC_FILES)))
$(eval $(call content_stamp,route,$(RESULTS_DIR)/4_cts.odb,$(RESULTS_DIR)/4_cts.sdc $(ROUTE_HOOKS)))
$(eval $(call content_stamp,finish,$(RESULTS_DIR)/5_route.odb,$(RESULTS_DIR)/5_route.sdc $(FINISH_HOOKS)))

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(STAMP_DIR)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Synthesis at 2 levels
# ----------------------------------------------------------------------------

# Sizing figures only, with the script and settings of synth. The logic area
# is the total less the macros at their 33.25 x 84 um outline.
LEVELS2_SYNTH_DIR = build/levels2/synth
MACRO_OUTLINE_AREA = 2793.0

synth-levels2:
	@mkdir -p $(LEVELS2_SYNTH_DIR)
	SYNTH_PARAMETERS=PYRAMID_LEVELS=2 $(SYNTH_RUN) $(LEVELS2_SYNTH_DIR) $(FLOW_SDC) $(RTL_FILES) \
	  > $(LEVELS2_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(LEVELS2_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(LEVELS2_SYNTH_DIR)/synth.log
	@macros=$$(grep -c '^ *fakeram7_256x256 ' $(LEVELS2_SYNTH_DIR)/debander.v); \
	area=$$(awk '$$1 == "area" { print $$2; exit }' $(LEVELS2_SYNTH_DIR)/synth.log); \
	echo "macros $$macros"; \
	awk -v area=$$area -v macros=$$macros 'BEGIN { printf "logic area %.1f um2\n", area - macros * $(MACRO_OUTLINE_AREA) }'

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# stage_def ODB DEF: the stage's database as DEF, for the open tools
define stage_def
	@mkdir -p $(DEF_DIR)
	STAGE_ODB=$(1) STAGE_DEF=$(2) $(PNR_RUN) flow/write_def.tcl > $(2).log 2>&1
endef

floorplan: $(DEF_DIR)/2_floorplan.def

$(RESULTS_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	$(FLOW_MAKE) do-yosys do-1_synth do-floorplan

$(DEF_DIR)/2_floorplan.def: $(RESULTS_DIR)/2_floorplan.odb
	$(call stage_def,$<,$@)

place: $(DEF_DIR)/3_place.def

$(RESULTS_DIR)/3_place.odb: $(STAMP_DIR)/place.sha
	$(FLOW_MAKE) do-place

$(DEF_DIR)/3_place.def: $(RESULTS_DIR)/3_place.odb
	$(call stage_def,$<,$@)

cts: $(DEF_DIR)/4_cts.def

$(RESULTS_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sha
	$(FLOW_MAKE) do-cts

$(DEF_DIR)/4_cts.def: $(RESULTS_DIR)/4_cts.odb
	$(call stage_def,$<,$@)

route: $(DEF_DIR)/5_route.def

$(RESULTS_DIR)/5_route.odb: $(STAMP_DIR)/route.sha
	$(FLOW_MAKE) do-route

$(DEF_DIR)/5_route.def: $(RESULTS_DIR)/5_route.odb
	$(call stage_def,$<,$@)

finish: $(FINAL_DIR)/debander.def $(FINAL_DIR)/debander.gds

$(RESULTS_DIR)/6_final.odb: $(STAMP_DIR)/finish.sha
	$(FLOW_MAKE) do-finish

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb
	$(FLOW_MAKE) gds

$(DEF_DIR)/6_final.def: $(RESULTS_DIR)/6_final.odb
	$(call stage_def,$<,$@)

$(FINAL_DIR)/debander.def: $(DEF_DIR)/6_final.def
	@mkdir -p $(FINAL_DIR)
	cp $< $@

$(FINAL_DIR)/debander.gds: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(FINAL_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

IMAGE_STAGE ?= 6_final

image: runs/debander.png

runs/debander.png: $(DEF_DIR)/$(IMAGE_STAGE).def flow/image.tcl
	@mkdir -p runs
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ $(VIEW_RUN) flow/image.tcl > $(BUILD_DIR)/image.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/image.log; exit 1; }

timing: $(DEF_DIR)/3_place.def
	@mkdir -p $(BUILD_DIR)/reports
	STAGE_ODB=$(RESULTS_DIR)/3_place.odb STAGE_SDC=$(RESULTS_DIR)/3_place.sdc \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) flow/report_timing.tcl > $(BUILD_DIR)/reports/3_place_timing.rpt 2>&1
	@grep '^timing:' $(BUILD_DIR)/reports/3_place_timing.rpt

check: $(DEF_DIR)/3_place.def
	CHECK_STAGE=floorplan CHECK_ODB=$(RESULTS_DIR)/2_floorplan.odb FLOW_CONFIG=flow/config.mk \
	  $(PNR_RUN) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_ODB=$(RESULTS_DIR)/3_place.odb FLOW_CONFIG=flow/config.mk \
	  $(PNR_RUN) scripts/check_floorplan.tcl

check-route: $(DEF_DIR)/5_route.def
	status=0; for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_ODB=$(RESULTS_DIR)/5_route.odb CHECK_NAME=$@ CHECK_SDC=$(FLOW_SDC) \
	  DRC_REPORT=$(FLOW_WORK)/reports/asap7/debander/base/5_route_drc.rpt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) scripts/check_route.tcl || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Own sign-off checks and hand-off views
# ----------------------------------------------------------------------------

include tools/simulation.mk
include flow/handoff.mk
include formal/proofs.mk
include eco/eco.mk
include l2/source.mk
include l2/layout.mk
include grade165/source.mk
include grade165/layout.mk
include eco/clamp/clamp.mk
include eco/slave/slave.mk

# The netlist runs read the placed netlist, and the clock report the final
# database, each rebuilt first when the layout changed.
scan-shift four-state: $(BUILD_DIR)/3_place.v
clock-report: $(SLAVE_base_RESULTS)/6_final.odb

# The hand-off views and their checks come first, since the sign-off
# command compares the committed views with them.  Every check runs, so that
# one failure hides no other.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=
BASE_SIGNOFF_FLAGS ?=

signoff:
	status=0; \
	$(MAKE) --no-print-directory base-signoff || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory l2-signoff || status=1; \
	$(MAKE) --no-print-directory grade165-signoff || status=1; \
	$(MAKE) --no-print-directory clamp-signoff || status=1; \
	exit $$status

# Release 1.0 alone
base-signoff: slave-base slave-base-synth slave-base-src $(call frozen_start,signoff/debander.toml)
	status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run signoff/debander.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(BASE_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SLAVE_base_ROUTED) || status=1; \
	$(MAKE) --no-print-directory four-state \
	  FOUR_STATE_NETLISTS="synth=$(SLAVE_base_NETLIST) final=$(SLAVE_base_ROUTED)" || status=1; \
	$(MAKE) --no-print-directory paths FINAL_DIR=$(SLAVE_base_FINAL) || status=1; \
	exit $$status

# A stage's netlist without taps and fill
$(BUILD_DIR)/%.v: $(RESULTS_DIR)/%.odb
	STAGE_ODB=$< STAGE_NETLIST=$@ $(PNR_RUN) flow/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# Worst func paths of the final layout, timed with the parasitics of a
# sign-off run at one corner a session
PATHS_SIGNOFF ?= build/signoff/debander
PATHS_RUNS     = slow:func fast:func
PATHS_SDC_DIR ?= constraints

paths:
	@mkdir -p $(BUILD_DIR)/reports
	status=0; for run in $(PATHS_RUNS); do \
	  corner=$${run%%:*}; mode=$${run##*:}; spef=$$( [ $$corner = slow ] && echo SS || echo FF ); \
	  PATHS_DEF=$(FINAL_DIR)/debander.def PATHS_CORNER=$$corner PATHS_MODE=$$mode PATHS_SDC_DIR=$(PATHS_SDC_DIR) \
	    PATHS_SPEF=$(PATHS_SIGNOFF)/parasitics/$$spef.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(VIEW_RUN) scripts/worst_paths.tcl > $(BUILD_DIR)/reports/paths_$${corner}_$$mode.log 2>&1 || status=1; \
	  grep -v '^\[WARNING STA-1212\]' $(BUILD_DIR)/reports/paths_$${corner}_$$mode.log \
	    > $(BUILD_DIR)/reports/paths_$${corner}_$$mode.rpt; \
	  grep -q '^worst_paths: done' $(BUILD_DIR)/reports/paths_$${corner}_$$mode.rpt \
	    || { echo "paths: $$corner $$mode incomplete"; status=1; }; \
	done; exit $$status

EQUIV_STAGE ?= 3_place

equivalence: $(BUILD_DIR)/$(EQUIV_STAGE).v
	$(call equivalence_job,$<)

early: $(DEF_DIR)/3_place.def
	signoff run signoff/debander.toml --early $<

# Every check runs, so that one failure hides no other.
# The function checks of revision 1.5 need only its sources, and run beside
# the layouts.
CI_CLAMP_FUNCTION_LOG = build/clamp_ci_function.log

ci: route slave-base-src slave-base-synth
	status=0; \
	mkdir -p build; \
	$(MAKE) --no-print-directory clamp-ci-function > $(CI_CLAMP_FUNCTION_LOG) 2>&1 & function_job=$$!; \
	signoff run signoff/debander.toml -j 8 --only lock,design,bench,coverage,mutants || status=1; \
	$(MAKE) --no-print-directory check || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory levels2 || status=1; \
	$(MAKE) --no-print-directory check-route || status=1; \
	$(MAKE) --no-print-directory early || status=1; \
	$(MAKE) --no-print-directory equivalence EQUIV_STAGE=5_route || status=1; \
	$(MAKE) --no-print-directory eco-ci || status=1; \
	$(MAKE) --no-print-directory l2-ci || status=1; \
	$(MAKE) --no-print-directory grade165-ci || status=1; \
	$(MAKE) --no-print-directory clamp-ci || status=1; \
	$(MAKE) --no-print-directory slave-ci || status=1; \
	wait $$function_job || status=1; \
	cat $(CI_CLAMP_FUNCTION_LOG); \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

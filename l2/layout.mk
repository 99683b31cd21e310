# ----------------------------------------------------------------------------
# layout.mk  Two-level derivative: synthesis and layout
# ----------------------------------------------------------------------------

L2_SYNTH_DIR = $(L2_DIR)/synth
L2_NETLIST   = $(L2_SYNTH_DIR)/debander.v

.PHONY: l2-synth

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The script and settings of release 1.0, on the derivative's copy.
$(eval $(call content_stamp,l2_synth,$(L2_SRC)/design.json,$(L2_SRC)/rtl/*.v $(SDC_FILES) tools/synth.tcl))

l2-synth: $(L2_NETLIST)

$(L2_NETLIST): $(STAMP_DIR)/l2_synth.sha
	@mkdir -p $(L2_SYNTH_DIR)
	$(SYNTH_RUN) $(L2_SYNTH_DIR) $(FLOW_SDC) $$(ls $(L2_SRC)/rtl/*.v | sort) > $(L2_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(L2_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(L2_SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# The derivative's own flow variant and work folder, with the common hooks
# of release 1.0 and its own floorplan scripts.
L2_CONFIG    = flow/l2/config.mk
L2_FLOW_WORK = $(CURDIR)/$(L2_DIR)/orfs
L2_RESULTS   = $(L2_FLOW_WORK)/results/asap7/debander/l2
L2_REPORTS   = $(L2_FLOW_WORK)/reports/asap7/debander/l2
L2_DEF_DIR   = $(L2_DIR)/def
L2_FINAL     = $(L2_DIR)/final

L2_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/$(L2_CONFIG) WORK_HOME=$(L2_FLOW_WORK) \
               $(FLOW_TOOL_VARS)

L2_FLOOR_HOOKS  = $(L2_CONFIG) flow/config.mk flow/l2/strip_geometry.tcl flow/l2/floorplan_size.tcl \
                  flow/l2/pins.tcl flow/l2/macro_placement.tcl flow/scan_cells.tcl \
                  flow/scan_replace.tcl flow/tapcell.tcl flow/pdn.tcl
L2_PLACE_HOOKS  = $(L2_CONFIG) flow/config.mk flow/scan_stitch.tcl flow/resize_timing.tcl
L2_CTS_HOOKS    = $(L2_CONFIG) flow/config.mk flow/post_cts.tcl
L2_ROUTE_HOOKS  = $(L2_CONFIG) flow/config.mk
L2_FINISH_HOOKS = $(L2_CONFIG) flow/config.mk flow/layer_rc.tcl

.PHONY: l2-floorplan l2-place l2-cts l2-route l2-finish l2

$(eval $(call content_stamp,l2_floorplan,$(L2_NETLIST),$(SDC_FILES) $(L2_FLOOR_HOOKS)))
$(eval $(call content_stamp,l2_place,$(L2_RESULTS)/2_floorplan.odb,$(L2_RESULTS)/2_floorplan.sdc $(L2_PLACE_HOOKS)))
$(eval $(call content_stamp,l2_cts,$(L2_RESULTS)/3_place.odb,$(L2_RESULTS)/3_place.sdc $(L2_CTS_HOOKS) $(SDC_FILES)))
$(eval $(call content_stamp,l2_route,$(L2_RESULTS)/4_cts.odb,$(L2_RESULTS)/4_cts.sdc $(L2_ROUTE_HOOKS)))
$(eval $(call content_stamp,l2_finish,$(L2_RESULTS)/5_route.odb,$(L2_RESULTS)/5_route.sdc $(L2_FINISH_HOOKS)))

l2-floorplan: $(L2_DEF_DIR)/2_floorplan.def

$(L2_RESULTS)/2_floorplan.odb: $(STAMP_DIR)/l2_floorplan.sha
	$(L2_FLOW_MAKE) do-yosys do-1_synth do-floorplan

$(L2_DEF_DIR)/2_floorplan.def: $(L2_RESULTS)/2_floorplan.odb
	@mkdir -p $(L2_DEF_DIR)
	$(call stage_def,$<,$@)

l2-place: $(L2_DEF_DIR)/3_place.def

$(L2_RESULTS)/3_place.odb: $(STAMP_DIR)/l2_place.sha
	$(L2_FLOW_MAKE) do-place

$(L2_DEF_DIR)/3_place.def: $(L2_RESULTS)/3_place.odb
	@mkdir -p $(L2_DEF_DIR)
	$(call stage_def,$<,$@)

l2-cts: $(L2_DEF_DIR)/4_cts.def

$(L2_RESULTS)/4_cts.odb: $(STAMP_DIR)/l2_cts.sha
	$(L2_FLOW_MAKE) do-cts

$(L2_DEF_DIR)/4_cts.def: $(L2_RESULTS)/4_cts.odb
	@mkdir -p $(L2_DEF_DIR)
	$(call stage_def,$<,$@)

l2-route: $(L2_DEF_DIR)/5_route.def

$(L2_RESULTS)/5_route.odb: $(STAMP_DIR)/l2_route.sha
	$(L2_FLOW_MAKE) do-route

$(L2_DEF_DIR)/5_route.def: $(L2_RESULTS)/5_route.odb
	@mkdir -p $(L2_DEF_DIR)
	$(call stage_def,$<,$@)

l2-finish: $(L2_FINAL)/debander.def $(L2_FINAL)/debander.gds

$(L2_RESULTS)/6_final.odb: $(STAMP_DIR)/l2_finish.sha
	$(L2_FLOW_MAKE) do-finish

# do-gds, since the flow's gds target would run the earlier stages again.
$(L2_RESULTS)/6_final.gds: $(L2_RESULTS)/6_final.odb
	$(L2_FLOW_MAKE) do-gds
	cp $(L2_RESULTS)/6_1_merged.gds $@

$(L2_DEF_DIR)/6_final.def: $(L2_RESULTS)/6_final.odb
	@mkdir -p $(L2_DEF_DIR)
	$(call stage_def,$<,$@)

$(L2_FINAL)/debander.def: $(L2_DEF_DIR)/6_final.def
	@mkdir -p $(L2_FINAL)
	cp $< $@

$(L2_FINAL)/debander.gds: $(L2_RESULTS)/6_final.gds
	@mkdir -p $(L2_FINAL)
	cp $< $@

$(L2_DIR)/%.v: $(L2_RESULTS)/%.odb
	STAGE_ODB=$< STAGE_NETLIST=$@ $(PNR_RUN) flow/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

l2: l2-finish $(L2_DIR)/6_final.v

# ----------------------------------------------------------------------------
# Checks of the layout
# ----------------------------------------------------------------------------

.PHONY: l2-check l2-check-route l2-timing l2-image

l2-check: $(L2_DEF_DIR)/3_place.def
	status=0; \
	CHECK_STAGE=floorplan CHECK_ODB=$(L2_RESULTS)/2_floorplan.odb FLOW_CONFIG=$(L2_CONFIG) \
	  $(PNR_RUN) scripts/check_floorplan.tcl || status=1; \
	CHECK_STAGE=placed CHECK_ODB=$(L2_RESULTS)/3_place.odb FLOW_CONFIG=$(L2_CONFIG) \
	  $(PNR_RUN) scripts/check_floorplan.tcl || status=1; \
	exit $$status

l2-check-route: $(L2_DEF_DIR)/5_route.def
	status=0; for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_ODB=$(L2_RESULTS)/5_route.odb CHECK_NAME=$@ CHECK_SDC=$(FLOW_SDC) \
	  DRC_REPORT=$(L2_REPORTS)/5_route_drc.rpt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) scripts/check_route.tcl || status=1; \
	done; exit $$status

l2-timing: $(L2_DEF_DIR)/3_place.def
	@mkdir -p $(L2_DIR)/reports
	STAGE_ODB=$(L2_RESULTS)/3_place.odb STAGE_SDC=$(L2_RESULTS)/3_place.sdc \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) flow/report_timing.tcl > $(L2_DIR)/reports/3_place_timing.rpt 2>&1
	@grep '^timing:' $(L2_DIR)/reports/3_place_timing.rpt

L2_IMAGE_STAGE ?= 6_final

l2-image: runs/debander_l2.png

runs/debander_l2.png: $(L2_DEF_DIR)/$(L2_IMAGE_STAGE).def flow/image.tcl
	@mkdir -p runs
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ $(VIEW_RUN) flow/image.tcl > $(L2_DIR)/image.log 2>&1 \
	  || { tail -20 $(L2_DIR)/image.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence, scan shift and four-state runs
# ----------------------------------------------------------------------------

.PHONY: l2-equivalence l2-equivalence-job l2-scan-shift l2-four-state

# The reference is the derivative's RTL copy, with its synthesis as hints.
L2_EQUIV_STAGE ?= 5_route

l2-equivalence: $(L2_DIR)/$(L2_EQUIV_STAGE).v $(L2_NETLIST)
	$(MAKE) --no-print-directory l2-equivalence-job L2_EQUIV_NETLIST=$< \
	  RTL_FILES="$$(ls $(L2_SRC)/rtl/*.v | sort | tr '\n' ' ')" SYNTH_DIR=$(L2_SYNTH_DIR) \
	  EQUIV_DIR=$(realpath build)/l2/equivalence

l2-equivalence-job:
	$(call equivalence_job,$(L2_EQUIV_NETLIST))

L2_SCAN_NETLIST ?= $(SLAVE_l2_ROUTED)

l2-scan-shift: $(L2_SCAN_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(L2_SCAN_NETLIST) \
	  SCAN_STITCH_LOG=$(L2_FLOW_WORK)/logs/asap7/debander/l2/3_3_place_gp.log

l2-four-state: $(L2_SCAN_NETLIST) $(SLAVE_l2_NETLIST)
	$(MAKE) --no-print-directory four-state \
	  FOUR_STATE_NETLISTS="synth=$(SLAVE_l2_NETLIST) final=$(L2_SCAN_NETLIST)"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views name the run that gave them and the last commit that changed an
# input of the derivative's database.
L2_HANDOFF_RUN_NAME ?= r30
L2_MODEL_WAIVERS    ?= l2/model_waivers.txt
L2_LAYOUT_INPUTS     = $(RTL_FILES) $(ECO_PATCHES) $(SDC_FILES) tools/synth.tcl tools/tools.mk \
                       flow/write_def.tcl l2/source.mk \
                       $(sort $(L2_FLOOR_HOOKS) $(L2_PLACE_HOOKS) $(L2_CTS_HOOKS) $(L2_ROUTE_HOOKS) $(L2_FINISH_HOOKS)) \
                       $(SLAVE_LAYOUT_INPUTS)
L2_HANDOFF_COMMIT   ?= $(shell git log -1 --format=%H -- $(L2_LAYOUT_INPUTS) | cut -c1-10)
L2_HANDOFF_VARS      = HANDOFF_ODB=$(SLAVE_l2_RESULTS)/6_final.odb HANDOFF_DIR=$(L2_DIR)/handoff MODEL_WAIVERS=$(L2_MODEL_WAIVERS) \
                       HANDOFF_WORK=$(L2_DIR)/handoff_work ABSTRACT_DEF=$(SLAVE_l2_FINAL)/debander.def \
                       HANDOFF_COMMIT=$(L2_HANDOFF_COMMIT) HANDOFF_RUN_NAME=$(L2_HANDOFF_RUN_NAME)

.PHONY: l2-handoff l2-clock-report

l2-handoff: slave-l2
	$(MAKE) --no-print-directory handoff $(L2_HANDOFF_VARS)

l2-clock-report: $(SLAVE_l2_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory clock-report $(L2_HANDOFF_VARS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# As for the other databases, every check runs, so that one failure hides
# no other.  L2_SIGNOFF_FLAGS adds flags to this configuration's run alone.
L2_PATHS_SIGNOFF  = build/signoff/debander_l2
L2_SIGNOFF_FLAGS ?=

.PHONY: l2-signoff l2-paths l2-ci

l2-signoff: slave-l2 slave-l2-synth slave-l2-src $(call frozen_start,signoff/debander_l2.toml)
	status=0; \
	$(MAKE) --no-print-directory l2-handoff || status=1; \
	signoff run signoff/debander_l2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(L2_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory l2-check || status=1; \
	$(MAKE) --no-print-directory l2-scan-shift || status=1; \
	$(MAKE) --no-print-directory l2-four-state || status=1; \
	$(MAKE) --no-print-directory l2-paths || status=1; \
	exit $$status

l2-paths:
	$(MAKE) --no-print-directory paths FINAL_DIR=$(SLAVE_l2_FINAL) \
	  PATHS_SIGNOFF=$(L2_PATHS_SIGNOFF) BUILD_DIR=$(L2_DIR)

# The checks of the views, on the files as they stand
.PHONY: l2-check-abstract l2-check-timing-model l2-check-clock-report l2-check-handoff-sdc

l2-check-abstract l2-check-timing-model l2-check-clock-report l2-check-handoff-sdc:
	$(MAKE) --no-print-directory $(@:l2-%=%) $(L2_HANDOFF_VARS)

# The derivative's function checks, its flow through detailed routing with
# the routed gate, its early sign-off and the equivalence of its routed
# netlist.  Every check runs, so that one failure hides no other.
l2-ci: l2-route
	status=0; \
	$(MAKE) --no-print-directory l2-ci-function || status=1; \
	$(MAKE) --no-print-directory l2-check || status=1; \
	$(MAKE) --no-print-directory l2-check-route || status=1; \
	signoff run signoff/debander_l2.toml --early $(L2_DEF_DIR)/3_place.def --out build/signoff/debander_l2_early || status=1; \
	$(MAKE) --no-print-directory l2-equivalence || status=1; \
	exit $$status

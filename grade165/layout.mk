# ----------------------------------------------------------------------------
# layout.mk  165 Hz speed grade: synthesis, layout and hand-off
# ----------------------------------------------------------------------------

G165_SYNTH_DIR = $(G165_DIR)/synth
G165_NETLIST   = $(G165_SYNTH_DIR)/debander.v
G165_SDC_FILES = $(sort $(wildcard constraints/grade165/*.sdc)) constraints/debander.sdc
G165_FLOW_SDC  = constraints/grade165/flow.sdc

.PHONY: grade165-synth

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,g165_synth,$(G165_SRC)/design.json,$(G165_SRC)/rtl/*.v $(G165_SDC_FILES) tools/synth.tcl))

grade165-synth: $(G165_NETLIST)

$(G165_NETLIST): $(STAMP_DIR)/g165_synth.sha
	@mkdir -p $(G165_SYNTH_DIR)
	$(SYNTH_RUN) $(G165_SYNTH_DIR) $(G165_FLOW_SDC) $$(ls $(G165_SRC)/rtl/*.v | sort) > $(G165_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(G165_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(G165_SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# The grade's own flow variant and work folder, in the outline and with the
# pins of release 1.0
G165_CONFIG    = flow/grade165/config.mk
G165_FLOW_WORK = $(CURDIR)/$(G165_DIR)/orfs
G165_RESULTS   = $(G165_FLOW_WORK)/results/asap7/debander/grade165
G165_REPORTS   = $(G165_FLOW_WORK)/reports/asap7/debander/grade165
G165_LOGS      = $(G165_FLOW_WORK)/logs/asap7/debander/grade165
G165_DEF_DIR   = $(G165_DIR)/def
G165_FINAL     = $(G165_DIR)/final

G165_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/$(G165_CONFIG) WORK_HOME=$(G165_FLOW_WORK) \
                 $(FLOW_TOOL_VARS)

G165_FLOOR_HOOKS  = $(G165_CONFIG) flow/config.mk $(sort $(wildcard flow/grade165/*.tcl)) \
                    flow/geometry.tcl flow/pins.tcl flow/scan_cells.tcl flow/scan_replace.tcl \
                    flow/macro_placement.tcl flow/tapcell.tcl flow/pdn.tcl
G165_PLACE_HOOKS  = $(G165_CONFIG) flow/config.mk flow/scan_stitch.tcl flow/resize_timing.tcl \
                    $(sort $(wildcard flow/grade165/*.tcl))
G165_CTS_HOOKS    = $(G165_CONFIG) flow/config.mk flow/post_cts.tcl
G165_ROUTE_HOOKS  = $(G165_CONFIG) flow/config.mk
G165_FINISH_HOOKS = $(G165_CONFIG) flow/config.mk flow/layer_rc.tcl

.PHONY: grade165-floorplan grade165-place grade165-cts grade165-route grade165-finish grade165

$(eval $(call content_stamp,g165_floorplan,$(G165_NETLIST),$(G165_SDC_FILES) $(G165_FLOOR_HOOKS)))
$(eval $(call content_stamp,g165_place,$(G165_RESULTS)/2_floorplan.odb,$(G165_RESULTS)/2_floorplan.sdc $(G165_PLACE_HOOKS)))
$(eval $(call content_stamp,g165_cts,$(G165_RESULTS)/3_place.odb,$(G165_RESULTS)/3_place.sdc $(G165_CTS_HOOKS) $(G165_SDC_FILES)))
$(eval $(call content_stamp,g165_route,$(G165_RESULTS)/4_cts.odb,$(G165_RESULTS)/4_cts.sdc $(G165_ROUTE_HOOKS)))
$(eval $(call content_stamp,g165_finish,$(G165_RESULTS)/5_route.odb,$(G165_RESULTS)/5_route.sdc $(G165_FINISH_HOOKS)))

grade165-floorplan: $(G165_DEF_DIR)/2_floorplan.def

$(G165_RESULTS)/2_floorplan.odb: $(STAMP_DIR)/g165_floorplan.sha
	$(G165_FLOW_MAKE) do-yosys do-1_synth do-floorplan

$(G165_DEF_DIR)/2_floorplan.def: $(G165_RESULTS)/2_floorplan.odb
	@mkdir -p $(G165_DEF_DIR)
	$(call stage_def,$<,$@)

grade165-place: $(G165_DEF_DIR)/3_place.def

$(G165_RESULTS)/3_place.odb: $(STAMP_DIR)/g165_place.sha
	$(G165_FLOW_MAKE) do-place

$(G165_DEF_DIR)/3_place.def: $(G165_RESULTS)/3_place.odb
	@mkdir -p $(G165_DEF_DIR)
	$(call stage_def,$<,$@)

grade165-cts: $(G165_DEF_DIR)/4_cts.def

$(G165_RESULTS)/4_cts.odb: $(STAMP_DIR)/g165_cts.sha
	$(G165_FLOW_MAKE) do-cts

$(G165_DEF_DIR)/4_cts.def: $(G165_RESULTS)/4_cts.odb
	@mkdir -p $(G165_DEF_DIR)
	$(call stage_def,$<,$@)

grade165-route: $(G165_DEF_DIR)/5_route.def

$(G165_RESULTS)/5_route.odb: $(STAMP_DIR)/g165_route.sha
	$(G165_FLOW_MAKE) do-route

$(G165_DEF_DIR)/5_route.def: $(G165_RESULTS)/5_route.odb
	@mkdir -p $(G165_DEF_DIR)
	$(call stage_def,$<,$@)

grade165-finish: $(G165_FINAL)/debander.def $(G165_FINAL)/debander.gds

$(G165_RESULTS)/6_final.odb: $(STAMP_DIR)/g165_finish.sha
	$(G165_FLOW_MAKE) do-finish

# do-gds, since the flow's gds target would run the earlier stages again.
$(G165_RESULTS)/6_final.gds: $(G165_RESULTS)/6_final.odb
	$(G165_FLOW_MAKE) do-gds
	cp $(G165_RESULTS)/6_1_merged.gds $@

$(G165_DEF_DIR)/6_final.def: $(G165_RESULTS)/6_final.odb
	@mkdir -p $(G165_DEF_DIR)
	$(call stage_def,$<,$@)

$(G165_FINAL)/debander.def: $(G165_DEF_DIR)/6_final.def
	@mkdir -p $(G165_FINAL)
	cp $< $@

$(G165_FINAL)/debander.gds: $(G165_RESULTS)/6_final.gds
	@mkdir -p $(G165_FINAL)
	cp $< $@

$(G165_DIR)/%.v: $(G165_RESULTS)/%.odb
	STAGE_ODB=$< STAGE_NETLIST=$@ $(PNR_RUN) flow/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

grade165: grade165-finish $(G165_DIR)/6_final.v

# ----------------------------------------------------------------------------
# Checks of the layout
# ----------------------------------------------------------------------------

.PHONY: grade165-check grade165-check-route grade165-check-spares grade165-spare-table \
        grade165-timing grade165-image

grade165-check: $(G165_DEF_DIR)/3_place.def
	status=0; \
	CHECK_STAGE=floorplan CHECK_ODB=$(G165_RESULTS)/2_floorplan.odb FLOW_CONFIG=$(G165_CONFIG) \
	  $(PNR_RUN) scripts/check_floorplan.tcl || status=1; \
	CHECK_STAGE=placed CHECK_ODB=$(G165_RESULTS)/3_place.odb FLOW_CONFIG=$(G165_CONFIG) \
	  $(PNR_RUN) scripts/check_floorplan.tcl || status=1; \
	exit $$status

grade165-check-route: $(G165_DEF_DIR)/5_route.def
	status=0; for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_ODB=$(G165_RESULTS)/5_route.odb CHECK_NAME=$@ CHECK_SDC=$(G165_FLOW_SDC) \
	  DRC_REPORT=$(G165_REPORTS)/5_route_drc.rpt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) scripts/check_route.tcl || status=1; \
	done; exit $$status

# Spare cells of the final database, or of G165_SPARE_ODB if given, with
# G165_SPARES_USED set where an ECO has taken some
G165_SPARE_ODB    ?= $(G165_RESULTS)/6_final.odb
G165_SPARES_USED  ?=
G165_SPARE_CONFIG  = $(G165_CONFIG) flow/config.mk

grade165-check-spares: $(G165_SPARE_ODB)
	CHECK_ODB=$(G165_SPARE_ODB) FLOW_CONFIG="$(G165_SPARE_CONFIG)" SPARES_USED=$(G165_SPARES_USED) \
	  $(PNR_RUN) scripts/check_spare_cells.tcl

grade165-spare-table: $(G165_DIR)/spare_cells.rst

$(G165_DIR)/spare_cells.rst: $(G165_RESULTS)/6_final.odb scripts/spare_table.tcl
	TABLE_ODB=$< TABLE_RST=$@ $(PNR_RUN) scripts/spare_table.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	@tail -1 $@.log

G165_TIMING_STAGE ?= 3_place

grade165-timing: $(G165_DEF_DIR)/$(G165_TIMING_STAGE).def
	@mkdir -p $(G165_DIR)/reports
	STAGE_ODB=$(G165_RESULTS)/$(G165_TIMING_STAGE).odb STAGE_SDC=$(G165_RESULTS)/$(G165_TIMING_STAGE).sdc \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) flow/report_timing.tcl > $(G165_DIR)/reports/$(G165_TIMING_STAGE)_timing.rpt 2>&1
	@grep '^timing:' $(G165_DIR)/reports/$(G165_TIMING_STAGE)_timing.rpt

G165_IMAGE_STAGE ?= 6_final

grade165-image: runs/debander_165hz.png

runs/debander_165hz.png: $(G165_DEF_DIR)/$(G165_IMAGE_STAGE).def flow/image.tcl
	@mkdir -p runs
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ $(VIEW_RUN) flow/image.tcl > $(G165_DIR)/image.log 2>&1 \
	  || { tail -20 $(G165_DIR)/image.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence, scan shift and four-state runs
# ----------------------------------------------------------------------------

.PHONY: grade165-equivalence grade165-equivalence-job grade165-scan-shift grade165-four-state

# The reference is the grade's RTL copy, with its synthesis as hints.
G165_EQUIV_STAGE ?= 5_route

grade165-equivalence: $(G165_DIR)/$(G165_EQUIV_STAGE).v $(G165_NETLIST)
	$(MAKE) --no-print-directory grade165-equivalence-job G165_EQUIV_NETLIST=$< \
	  RTL_FILES="$$(ls $(G165_SRC)/rtl/*.v | sort | tr '\n' ' ')" SYNTH_DIR=$(G165_SYNTH_DIR) \
	  EQUIV_DIR=$(realpath build)/grade165/equivalence

grade165-equivalence-job:
	$(call equivalence_job,$(G165_EQUIV_NETLIST))

G165_SCAN_NETLIST ?= $(SLAVE_grade165_ROUTED)

grade165-scan-shift: $(G165_SCAN_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(G165_SCAN_NETLIST) \
	  SCAN_STITCH_LOG=$(G165_LOGS)/3_3_place_gp.log

grade165-four-state: $(G165_SCAN_NETLIST) $(SLAVE_grade165_NETLIST)
	$(MAKE) --no-print-directory four-state \
	  FOUR_STATE_NETLISTS="synth=$(SLAVE_grade165_NETLIST) final=$(G165_SCAN_NETLIST)"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views name the run that gave them and the last commit that changed an
# input of the grade's database.
G165_HANDOFF_RUN_NAME ?= r26
G165_LAYOUT_INPUTS     = $(RTL_FILES) $(ECO_PATCHES) $(G165_PATCHES) $(G165_SDC_FILES) tools/synth.tcl tools/tools.mk \
                         flow/write_def.tcl grade165/source.mk \
                         $(sort $(G165_FLOOR_HOOKS) $(G165_PLACE_HOOKS) $(G165_CTS_HOOKS) $(G165_ROUTE_HOOKS) $(G165_FINISH_HOOKS)) \
                         $(SLAVE_LAYOUT_INPUTS)
G165_HANDOFF_COMMIT   ?= $(shell git log -1 --format=%H -- $(G165_LAYOUT_INPUTS) | cut -c1-10)
G165_HANDOFF_VARS      = HANDOFF_ODB=$(SLAVE_grade165_RESULTS)/6_final.odb HANDOFF_DIR=$(G165_DIR)/handoff \
                         HANDOFF_WORK=$(G165_DIR)/handoff_work ABSTRACT_DEF=$(SLAVE_grade165_FINAL)/debander.def \
                         HANDOFF_SDC_DIR=constraints/grade165 HANDOFF_SDC_FILES="$(G165_SDC_FILES)" HANDOFF_GRADE=165 \
                         MODEL_WAIVERS=grade165/model_waivers.txt \
                         HANDOFF_ENDPOINT_LIST=constraints/grade165/unconstrained_endpoints.txt \
                         HANDOFF_COMMIT=$(G165_HANDOFF_COMMIT) HANDOFF_RUN_NAME=$(G165_HANDOFF_RUN_NAME)

.PHONY: grade165-handoff grade165-clock-report

grade165-handoff: slave-grade165
	$(MAKE) --no-print-directory handoff $(G165_HANDOFF_VARS)

grade165-clock-report: $(SLAVE_grade165_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory clock-report $(G165_HANDOFF_VARS)

# The checks of the views, on the files as they stand
.PHONY: grade165-check-abstract grade165-check-timing-model grade165-check-clock-report grade165-check-handoff-sdc

grade165-check-abstract grade165-check-timing-model grade165-check-clock-report grade165-check-handoff-sdc:
	$(MAKE) --no-print-directory $(@:grade165-%=%) $(G165_HANDOFF_VARS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every check runs, so that one failure hides no other.  G165_SIGNOFF_FLAGS
# adds flags to this configuration's run alone.
G165_PATHS_SIGNOFF  = build/signoff/debander_165hz
G165_SIGNOFF_FLAGS ?=

.PHONY: grade165-signoff grade165-paths grade165-ci

grade165-signoff: grade165 slave-grade165 slave-grade165-synth slave-grade165-src \
                  $(call frozen_start,signoff/debander_165hz.toml)
	status=0; \
	$(MAKE) --no-print-directory grade165-handoff || status=1; \
	signoff run signoff/debander_165hz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(G165_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade165-check || status=1; \
	$(MAKE) --no-print-directory grade165-check-spares G165_SPARE_ODB=$(SLAVE_grade165_RESULTS)/6_final.odb G165_SPARES_USED=1 || status=1; \
	$(MAKE) --no-print-directory grade165-scan-shift || status=1; \
	$(MAKE) --no-print-directory grade165-four-state || status=1; \
	$(MAKE) --no-print-directory grade165-paths || status=1; \
	exit $$status

grade165-paths:
	$(MAKE) --no-print-directory paths FINAL_DIR=$(SLAVE_grade165_FINAL) \
	  PATHS_SIGNOFF=$(G165_PATHS_SIGNOFF) PATHS_SDC_DIR=constraints/grade165 BUILD_DIR=$(G165_DIR)

# The grade's function checks, its flow through detailed routing with the
# routed gate, its early sign-off and the equivalence of its routed netlist.
grade165-ci: grade165-route
	status=0; \
	$(MAKE) --no-print-directory grade165-ci-function || status=1; \
	$(MAKE) --no-print-directory grade165-check || status=1; \
	$(MAKE) --no-print-directory grade165-check-route || status=1; \
	signoff run signoff/debander_165hz.toml --early $(G165_DEF_DIR)/3_place.def --out build/signoff/debander_165hz_early || status=1; \
	$(MAKE) --no-print-directory grade165-equivalence || status=1; \
	exit $$status

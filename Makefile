# ----------------------------------------------------------------------------
# Makefile  Synthesis, layout, checks and hand-off of the debander
# ----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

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

.PHONY: all synth floorplan place cts route finish image timing check check-route early \
        equivalence scan-shift four-state clock-report signoff handoff ci clean FORCE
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
	  CHECK_CORNER=$$corner CHECK_ODB=$(RESULTS_DIR)/5_route.odb \
	  DRC_REPORT=$(FLOW_WORK)/reports/asap7/debander/base/5_route_drc.rpt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) scripts/check_route.tcl || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Own sign-off checks
# ----------------------------------------------------------------------------

SIM_DIR    = $(BUILD_DIR)/sim
CELL_MODELS = $(SIM_DIR)/cells/cells_L.v $(SIM_DIR)/cells/cells_R.v $(SIM_DIR)/cells/cells_SL.v
FINAL_NETLIST = $(RESULTS_DIR)/6_final.v

$(CELL_MODELS):
	sh scripts/cell_models.sh $(SIM_DIR)/cells

scan-shift: $(DEF_DIR)/6_final.def $(CELL_MODELS)
	tclsh scripts/scan_chains.tcl $(FLOW_WORK)/logs/asap7/debander/base/3_3_place_gp.log \
	  $(FINAL_NETLIST) > $(SIM_DIR)/scan_plusargs.txt
	$(SIM_GATE_RUN) --timescale 1ns/1ps $(CELL_MODELS) tb/fakeram7_256x256.v $(FINAL_NETLIST) \
	  tb/scan_shift_tb.sv --top scan_shift_tb $$(cat $(SIM_DIR)/scan_plusargs.txt) \
	  > $(SIM_DIR)/scan_shift.log 2>&1 || { tail -20 $(SIM_DIR)/scan_shift.log; exit 1; }
	@tail -1 $(SIM_DIR)/scan_shift.log

# The RTL needs the kit's model of its clock gate cell.
four-state: $(DEF_DIR)/6_final.def $(CELL_MODELS)
	status=0; \
	$(SIM_RUN) $(SIM_DIR)/cells/cells_L.v $(RTL_FILES) tb/fakeram7_256x256.v tb/four_state_tb.sv \
	  --top four_state_tb +netlist=rtl > $(SIM_DIR)/four_state_rtl.log 2>&1 || status=1; \
	$(SIM_GATE_RUN) $(CELL_MODELS) tb/fakeram7_256x256.v $(NETLIST) tb/four_state_tb.sv \
	  --top four_state_tb +netlist=synth > $(SIM_DIR)/four_state_synth.log 2>&1 || status=1; \
	$(SIM_GATE_RUN) $(CELL_MODELS) tb/fakeram7_256x256.v $(FINAL_NETLIST) tb/four_state_tb.sv \
	  --top four_state_tb +netlist=final > $(SIM_DIR)/four_state_final.log 2>&1 || status=1; \
	for run in rtl synth final; do tail -1 $(SIM_DIR)/four_state_$$run.log; done; \
	exit $$status

clock-report: $(DEF_DIR)/6_final.def
	@mkdir -p $(BUILD_DIR)/reports
	status=0; for corner in slow fast; do \
	  REPORT_ODB=$(RESULTS_DIR)/6_final.odb REPORT_CORNER=$$corner \
	  REPORT_SPEF=$(BUILD_DIR)/reports/6_final_$$corner.spef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) scripts/clock_report.tcl || status=1; \
	done; exit $$status

# The sign-off command and the project's own checks, all run before a verdict
signoff: finish
	status=0; \
	signoff run signoff/debander.toml || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR = $(BUILD_DIR)/handoff

# view_session KIND CORNER SDC: one session of flow/write_views.tcl
define view_session
	VIEW_KIND=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(3) VIEW_DIR=$(HANDOFF_DIR) \
	  VIEW_ODB=$(RESULTS_DIR)/6_final.odb VIEW_SPEF=$(RESULTS_DIR)/6_final.spef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) flow/write_views.tcl > $(HANDOFF_DIR)/$(1)_$(2)_$(notdir $(3)).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(1)_$(2)_$(notdir $(3)).log; exit 1; }
endef

handoff: finish
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/debander.gds $(FINAL_NETLIST) $(RESULTS_DIR)/6_final.spef $(HANDOFF_DIR)/
	mv $(HANDOFF_DIR)/6_final.v $(HANDOFF_DIR)/debander.v
	mv $(HANDOFF_DIR)/6_final.spef $(HANDOFF_DIR)/debander.spef
	$(call view_session,abstract,slow,constraints/model.sdc)
	$(call view_session,model,slow,constraints/model.sdc)
	$(call view_session,model,fast,constraints/model.sdc)
	$(call view_session,sdc,slow,constraints/func.sdc)
	$(call view_session,sdc,slow,constraints/shift.sdc)
	$(call view_session,sdc,slow,constraints/capture.sdc)
	@ls $(HANDOFF_DIR)

EQUIV_STAGE ?= 3_place

equivalence: $(DEF_DIR)/$(EQUIV_STAGE).def
	STAGE_ODB=$(RESULTS_DIR)/$(EQUIV_STAGE).odb STAGE_NETLIST=$(BUILD_DIR)/$(EQUIV_STAGE).v \
	  $(PNR_RUN) flow/write_netlist.tcl > $(BUILD_DIR)/$(EQUIV_STAGE).v.log 2>&1
	$(call equivalence_job,$(BUILD_DIR)/$(EQUIV_STAGE).v)

early: $(DEF_DIR)/3_place.def
	signoff run signoff/debander.toml --early $<

# Every check runs, so that one failure hides no other.
ci: route
	status=0; \
	signoff run signoff/debander.toml --only lock,design,bench,mutants || status=1; \
	$(MAKE) --no-print-directory check || status=1; \
	$(MAKE) --no-print-directory check-route || status=1; \
	$(MAKE) --no-print-directory early || status=1; \
	$(MAKE) --no-print-directory equivalence EQUIV_STAGE=5_route || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# clamp.mk  Revision 1.5: the output clamp as a metal-only ECO on the grade
# ----------------------------------------------------------------------------

CLAMP_DIR     = build/clamp
CLAMP_SRC     = $(CLAMP_DIR)/src
CLAMP_PATCHES = $(wildcard eco/clamp/rtl.patch eco/clamp/model.patch eco/clamp/tb.patch)
CLAMP_CASES   = $(sort $(wildcard eco/clamp/cases/*/*))

.PHONY: clamp-src clamp-synth clamp-ci-function

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The copy holds the grade's sources with the patches applied in order and
# the vectors of revision 1.5 over those of the grade.
$(eval $(call content_stamp,clamp_src,$(G165_SRC)/design.json,$(G165_SRC)/rtl/*.v $(G165_SRC)/tb/*.sv \
  $(G165_SRC)/tb/*.v $(G165_SRC)/model/*.py $(CLAMP_PATCHES) $(CLAMP_CASES) eco/clamp/clamp.mk))

clamp-src: $(CLAMP_SRC)/design.json

$(CLAMP_SRC)/design.json: $(STAMP_DIR)/clamp_src.sha
	rm -rf $(CLAMP_SRC) && mkdir -p $(CLAMP_SRC)
	cp -r $(G165_SRC)/. $(CLAMP_SRC)/
	for patch in $(CLAMP_PATCHES); do patch -s -p1 --forward -d $(CLAMP_SRC) < $$patch || exit 1; done
	if [ -d eco/clamp/cases ]; then cp -r eco/clamp/cases/. $(CLAMP_SRC)/tests/cases/; fi
	find $(CLAMP_SRC) -name '*.orig' -delete
	sed -i -e 's#"$(G165_SRC)/#"$(CLAMP_SRC)/#' $@
	grep -q '"period_ns": 0.612' $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The reference of the equivalence checks, with the grade's script and
# constraints.  It is not laid out.
CLAMP_SYNTH_DIR = $(CLAMP_DIR)/synth
CLAMP_NETLIST   = $(CLAMP_SYNTH_DIR)/debander.v

$(eval $(call content_stamp,clamp_synth,$(CLAMP_SRC)/design.json,$(CLAMP_SRC)/rtl/*.v $(G165_SDC_FILES) tools/synth.tcl))

clamp-synth: $(CLAMP_NETLIST)

$(CLAMP_NETLIST): $(STAMP_DIR)/clamp_synth.sha
	@mkdir -p $(CLAMP_SYNTH_DIR)
	$(SYNTH_RUN) $(CLAMP_SYNTH_DIR) $(G165_FLOW_SDC) $$(ls $(CLAMP_SRC)/rtl/*.v | sort) > $(CLAMP_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(CLAMP_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(CLAMP_SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# ECO on the routed database of the grade
# ----------------------------------------------------------------------------

# The ECO script rewires spare cells and existing pins and routes the touched
# nets globally; the flow's own steps of variant clamp then route in detail
# and write the final views.  No cell is added, removed, moved or resized.
CLAMP_RESULTS   = $(G165_FLOW_WORK)/results/asap7/debander/clamp
CLAMP_REPORTS   = $(G165_FLOW_WORK)/reports/asap7/debander/clamp
CLAMP_LOGS      = $(G165_FLOW_WORK)/logs/asap7/debander/clamp
CLAMP_FLOW_MAKE = $(G165_FLOW_MAKE) FLOW_VARIANT=clamp
CLAMP_FINAL     = $(CLAMP_DIR)/final

.PHONY: clamp clamp-eco clamp-route

$(eval $(call content_stamp,clamp_layout,$(G165_RESULTS)/6_final.odb,$(G165_RESULTS)/6_final.sdc \
  flow/clamp/eco_clamp.tcl $(G165_SDC_FILES)))

clamp-eco: $(CLAMP_RESULTS)/5_1_grt.odb

$(CLAMP_RESULTS)/5_1_grt.odb: $(STAMP_DIR)/clamp_layout.sha
	rm -rf $(CLAMP_RESULTS) $(CLAMP_LOGS) $(CLAMP_REPORTS)
	@mkdir -p $(CLAMP_RESULTS) $(CLAMP_DIR)
	ECO_START_ODB=$(G165_RESULTS)/6_final.odb ECO_SDC=$(G165_FLOW_SDC) ECO_OUT_ODB=$@ \
	  ECO_REPORT=$(CLAMP_DIR)/eco_clamp.txt ECO_TABLE=$(CLAMP_DIR)/clamp_spares.rst \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PNR_RUN) flow/clamp/eco_clamp.tcl > $(CLAMP_DIR)/eco_clamp.log 2>&1 \
	  || { tail -30 $(CLAMP_DIR)/eco_clamp.log; exit 1; }
	cp $(G165_RESULTS)/6_final.sdc $(CLAMP_RESULTS)/5_1_grt.sdc
	@grep '^eco_clamp: ' $(CLAMP_DIR)/eco_clamp.log | tail -8

clamp-route: $(CLAMP_RESULTS)/5_route.odb

$(CLAMP_RESULTS)/5_route.odb: $(CLAMP_RESULTS)/5_1_grt.odb
	$(CLAMP_FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(CLAMP_RESULTS)/6_final.odb: $(CLAMP_RESULTS)/5_route.odb
	$(CLAMP_FLOW_MAKE) do-finish

# do-gds, since the flow's gds target would rebuild the variant's earlier
# stages, which it does not have.
$(CLAMP_RESULTS)/6_final.gds: $(CLAMP_RESULTS)/6_final.odb
	$(CLAMP_FLOW_MAKE) do-gds
	cp $(CLAMP_RESULTS)/6_1_merged.gds $@

$(CLAMP_FINAL)/debander.def: $(CLAMP_RESULTS)/6_final.odb
	@mkdir -p $(CLAMP_FINAL)
	$(call stage_def,$<,$@)

$(CLAMP_FINAL)/debander.gds: $(CLAMP_RESULTS)/6_final.gds
	@mkdir -p $(CLAMP_FINAL)
	cp $< $@

$(CLAMP_DIR)/%.v: $(CLAMP_RESULTS)/%.odb
	STAGE_ODB=$< STAGE_NETLIST=$@ $(PNR_RUN) flow/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

clamp: $(CLAMP_FINAL)/debander.def $(CLAMP_FINAL)/debander.gds $(CLAMP_DIR)/6_final.v

# ----------------------------------------------------------------------------
# Checks of the ECO
# ----------------------------------------------------------------------------

.PHONY: clamp-check clamp-check-route clamp-check-spares clamp-spare-table clamp-equivalence \
        clamp-equivalence-job clamp-scan-shift clamp-four-state clamp-image

clamp-check-route: $(CLAMP_RESULTS)/5_route.odb
	status=0; for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_ODB=$(CLAMP_RESULTS)/5_route.odb CHECK_NAME=$@ CHECK_SDC=$(G165_FLOW_SDC) \
	  DRC_REPORT=$(CLAMP_REPORTS)/5_route_drc.rpt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) scripts/check_route.tcl || status=1; \
	done; exit $$status

# The floorplan check of the grade, on the ECO's final database, names the
# spare flops that the ECO took out of the spare set.
clamp-check: $(SLAVE_clamp_RESULTS)/6_final.odb
	CHECK_STAGE=placed CHECK_ODB=$(SLAVE_clamp_RESULTS)/6_final.odb FLOW_CONFIG=$(G165_CONFIG) \
	  $(PNR_RUN) scripts/check_floorplan.tcl

clamp-check-spares: $(SLAVE_clamp_RESULTS)/6_final.odb
	CHECK_ODB=$(SLAVE_clamp_RESULTS)/6_final.odb FLOW_CONFIG="$(G165_SPARE_CONFIG)" SPARES_USED=1 \
	  $(PNR_RUN) scripts/check_spare_cells.tcl

clamp-spare-table: $(CLAMP_DIR)/spare_cells.rst

$(CLAMP_DIR)/spare_cells.rst: $(CLAMP_RESULTS)/6_final.odb scripts/spare_table.tcl
	TABLE_ODB=$< TABLE_RST=$@ $(PNR_RUN) scripts/spare_table.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	@tail -1 $@.log

# The routed netlist of revision 1.5 carries the AXI slave mend, so the
# reference is the mended copy, with its synthesis as hints.
CLAMP_EQUIV_STAGE ?= 5_route
CLAMP_EQUIV_DIR    = $(realpath build)/clamp/equivalence

clamp-equivalence: $(SLAVE_clamp_DIR)/$(CLAMP_EQUIV_STAGE).v $(SLAVE_clamp_NETLIST)
	$(MAKE) --no-print-directory clamp-equivalence-job CLAMP_EQUIV_NETLIST=$< \
	  RTL_FILES="$$(ls $(SLAVE_clamp_SRC)/rtl/*.v | sort | tr '\n' ' ')" SYNTH_DIR=$(dir $(SLAVE_clamp_NETLIST)) \
	  EQUIV_DIR=$(CLAMP_EQUIV_DIR)

clamp-equivalence-job:
	$(call equivalence_job,$(CLAMP_EQUIV_NETLIST))

CLAMP_SCAN_NETLIST ?= $(SLAVE_clamp_ROUTED)

clamp-scan-shift: $(CLAMP_SCAN_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(CLAMP_SCAN_NETLIST) \
	  SCAN_STITCH_LOG=$(G165_LOGS)/3_3_place_gp.log

clamp-four-state: $(CLAMP_SCAN_NETLIST) $(SLAVE_clamp_NETLIST)
	$(MAKE) --no-print-directory four-state \
	  FOUR_STATE_NETLISTS="synth=$(SLAVE_clamp_NETLIST) eco=$(CLAMP_SCAN_NETLIST)"

clamp-image: runs/debander_1.5.png

runs/debander_1.5.png: $(CLAMP_FINAL)/debander.def flow/image.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ $(VIEW_RUN) flow/image.tcl > $(CLAMP_DIR)/image.log 2>&1 \
	  || { tail -20 $(CLAMP_DIR)/image.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views name the run that gave them and the last commit that changed an
# input of the ECO database.
CLAMP_HANDOFF_RUN_NAME ?= r27
CLAMP_LAYOUT_INPUTS     = $(G165_LAYOUT_INPUTS) flow/clamp/eco_clamp.tcl
CLAMP_HANDOFF_COMMIT   ?= $(shell git log -1 --format=%H -- $(CLAMP_LAYOUT_INPUTS) | cut -c1-10)
CLAMP_HANDOFF_VARS      = HANDOFF_ODB=$(SLAVE_clamp_RESULTS)/6_final.odb HANDOFF_DIR=$(CLAMP_DIR)/handoff \
                          HANDOFF_WORK=$(CLAMP_DIR)/handoff_work ABSTRACT_DEF=$(SLAVE_clamp_FINAL)/debander.def \
                          HANDOFF_SDC_DIR=constraints/grade165 HANDOFF_SDC_FILES="$(G165_SDC_FILES)" HANDOFF_GRADE=165 \
                          MODEL_WAIVERS=eco/clamp/model_waivers.txt \
                          HANDOFF_ENDPOINT_LIST=constraints/grade165/unconstrained_endpoints.txt \
                          HANDOFF_COMMIT=$(CLAMP_HANDOFF_COMMIT) HANDOFF_RUN_NAME=$(CLAMP_HANDOFF_RUN_NAME)

.PHONY: clamp-handoff clamp-check-abstract clamp-check-timing-model clamp-check-clock-report clamp-check-handoff-sdc

clamp-handoff: slave-clamp
	$(MAKE) --no-print-directory handoff $(CLAMP_HANDOFF_VARS)

clamp-check-abstract clamp-check-timing-model clamp-check-clock-report clamp-check-handoff-sdc:
	$(MAKE) --no-print-directory $(@:clamp-%=%) $(CLAMP_HANDOFF_VARS)

# ----------------------------------------------------------------------------
# Sign-off and continuous integration of revision 1.5
# ----------------------------------------------------------------------------

# Every check runs, so that one failure hides no other.  CLAMP_SIGNOFF_FLAGS
# adds flags to this configuration's run alone.
CLAMP_PATHS_SIGNOFF  = build/signoff/debander_165hz_eco1
CLAMP_SIGNOFF_FLAGS ?=

.PHONY: clamp-signoff clamp-paths clamp-ci

clamp-signoff: clamp slave-clamp slave-clamp-synth slave-clamp-src $(call frozen_start,signoff/debander_165hz_eco1.toml)
	status=0; \
	$(MAKE) --no-print-directory clamp-handoff || status=1; \
	signoff run signoff/debander_165hz_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(CLAMP_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory clamp-check || status=1; \
	$(MAKE) --no-print-directory clamp-check-spares || status=1; \
	$(MAKE) --no-print-directory clamp-scan-shift || status=1; \
	$(MAKE) --no-print-directory clamp-four-state || status=1; \
	$(MAKE) --no-print-directory clamp-paths || status=1; \
	exit $$status

clamp-paths:
	PATHS_ECO_CELLS='spare_*' $(MAKE) --no-print-directory paths FINAL_DIR=$(SLAVE_clamp_FINAL) \
	  PATHS_SIGNOFF=$(CLAMP_PATHS_SIGNOFF) PATHS_SDC_DIR=constraints/grade165 BUILD_DIR=$(CLAMP_DIR)

CLAMP_FUNCTION_SIGNOFF = build/signoff/debander_165hz_eco1_function

clamp-ci-function: clamp-src clamp-synth slave-clamp-src slave-clamp-synth
	signoff run signoff/debander_165hz_eco1.toml -j 4 --only lock,design,bench,coverage,mutants \
	  --out $(CLAMP_FUNCTION_SIGNOFF)

# The ECO runs on the grade's routed database, and its routed result is held
# to the gate of the flow, with the equivalence of its netlist.  The
# equivalence search finds no relation between the registers once spare
# flops hold the clamp's registers under other names, so it has a budget of
# its own.  Of its failures only the undecided verdict in the checker's
# report stands, and only while signoff/pending lists it.  The old report is
# removed first, so that a failed prerequisite leaves none to be read.  make
# ci runs clamp-ci-function beside the layouts.
CLAMP_EQUIV_BUDGET ?= 300

clamp-ci: grade165-finish
	status=0; \
	$(MAKE) --no-print-directory clamp-check-route || status=1; \
	rm -f $(CLAMP_EQUIV_DIR)/report.json; \
	$(MAKE) --no-print-directory clamp-equivalence EQUIV_BUDGET=$(CLAMP_EQUIV_BUDGET) || { \
	  if ! $(EQUIV_VERDICT) $(CLAMP_EQUIV_DIR)/report.json undecided; then \
	    status=1; \
	  elif grep -q '^clamp-equivalence ' signoff/pending; then \
	    echo "clamp-equivalence: undecided, listed in signoff/pending"; \
	  else \
	    echo "clamp-equivalence: undecided, and signoff/pending does not list it"; status=1; \
	  fi; }; \
	exit $$status

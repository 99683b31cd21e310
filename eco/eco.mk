# ----------------------------------------------------------------------------
# eco.mk  Revision 1.1: patched copy, its synthesis and the split-screen ECO
# ----------------------------------------------------------------------------

ECO_DIR     = build/eco1
ECO_SRC     = $(ECO_DIR)/src
ECO_STAMPS  = $(ECO_DIR)/stamps
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_CASES   = $(sort $(wildcard eco/cases/*/*))
ECO_SOURCES = $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.v model/*.py)) design.json \
              $(sort $(wildcard tests/cases/*/*))

.PHONY: eco-src

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The copy holds the sources of release 1.0 with the patches applied in
# order, and the vectors of the new runs.  Its design.json names files in
# the copy, since sign-off reads every path from the project root.
$(eval $(call content_stamp,eco_src,,$(ECO_SOURCES) $(ECO_PATCHES) $(ECO_CASES) eco/eco.mk))

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(STAMP_DIR)/eco_src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	if [ -d eco/cases ]; then cp -r eco/cases/. $(ECO_SRC)/tests/cases/; fi
	sed -i -e 's#"\(rtl\|tb\|tests\|model\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json
	find $(ECO_SRC) -name '*.orig' -delete

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The reference of the equivalence check, with the script of release 1.0.
# It is not laid out.
ECO_SYNTH_DIR = $(ECO_DIR)/synth

$(eval $(call content_stamp,eco_synth,$(ECO_SRC)/design.json,$(ECO_SRC)/rtl/*.v $(SDC_FILES) tools/synth.tcl))

eco-synth: $(ECO_SYNTH_DIR)/debander.v

$(ECO_SYNTH_DIR)/debander.v: $(STAMP_DIR)/eco_synth.sha
	@mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_RUN) $(ECO_SYNTH_DIR) $(FLOW_SDC) $$(ls $(ECO_SRC)/rtl/*.v | sort) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(ECO_SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# ECO on the routed 1.0 database
# ----------------------------------------------------------------------------

# The ECO script edits, places and globally routes; the flow's own steps of
# variant eco1 then route in detail, fill and write the final views.
ECO_RESULTS   = $(FLOW_WORK)/results/asap7/debander/eco1
ECO_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco1
ECO_FINAL     = $(ECO_DIR)/final

.PHONY: eco eco-synth eco-route eco-check-route eco-equivalence eco-scan-shift eco-four-state \
        eco-handoff eco-paths eco-signoff eco-image

$(eval $(call content_stamp,eco_layout,$(RESULTS_DIR)/5_route.odb,$(RESULTS_DIR)/5_route.sdc \
  flow/eco_split.tcl flow/scan_cells.tcl $(SDC_FILES)))

$(ECO_RESULTS)/5_1_grt.odb: $(STAMP_DIR)/eco_layout.sha
	rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/debander/eco1 $(FLOW_WORK)/reports/asap7/debander/eco1
	@mkdir -p $(ECO_RESULTS) $(ECO_DIR)
	ECO_START_ODB=$(RESULTS_DIR)/5_route.odb ECO_SDC=$(FLOW_SDC) ECO_OUT_ODB=$@ \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PNR_RUN) flow/eco_split.tcl > $(ECO_DIR)/eco_split.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco_split.log; exit 1; }
	cp $(RESULTS_DIR)/5_route.sdc $(ECO_RESULTS)/5_1_grt.sdc
	@grep '^eco_split: .*\(added\|again\)' $(ECO_DIR)/eco_split.log

eco-route: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_1_grt.odb
	$(ECO_FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW_MAKE) do-finish

# do-gds, since the flow's gds target would rebuild the variant's earlier
# stages, which it does not have.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_FLOW_MAKE) do-gds
	cp $(ECO_RESULTS)/6_1_merged.gds $@

$(ECO_FINAL)/debander.def: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(ECO_FINAL)
	$(call stage_def,$<,$@)

$(ECO_FINAL)/debander.gds: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_FINAL)
	cp $< $@

$(ECO_DIR)/%.v: $(ECO_RESULTS)/%.odb
	STAGE_ODB=$< STAGE_NETLIST=$@ $(PNR_RUN) flow/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

eco: $(ECO_FINAL)/debander.def $(ECO_FINAL)/debander.gds $(ECO_DIR)/6_final.v

# ----------------------------------------------------------------------------
# Checks of the ECO
# ----------------------------------------------------------------------------

eco-check-route: $(ECO_RESULTS)/5_route.odb
	status=0; for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_ODB=$(ECO_RESULTS)/5_route.odb CHECK_NAME=$@ CHECK_SDC=$(FLOW_SDC) \
	  DRC_REPORT=$(FLOW_WORK)/reports/asap7/debander/eco1/5_route_drc.rpt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_RUN) scripts/check_route.tcl || status=1; \
	done; exit $$status

# The equivalence job takes the patched RTL and its synthesis as hints.  It
# runs in a make of its own, so that the overrides reach nothing else.
ECO_EQUIV_STAGE ?= 5_route

eco-equivalence: $(ECO_DIR)/$(ECO_EQUIV_STAGE).v $(ECO_SYNTH_DIR)/debander.v
	$(MAKE) --no-print-directory eco-equivalence-job ECO_EQUIV_NETLIST=$< \
	  RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.v | sort | tr '\n' ' ')" SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  EQUIV_DIR=$(realpath build)/eco1/equivalence

eco-equivalence-job:
	$(call equivalence_job,$(ECO_EQUIV_NETLIST))

ECO_SCAN_NETLIST ?= $(SLAVE_eco1_ROUTED)

eco-scan-shift: $(ECO_SCAN_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_SCAN_NETLIST) \
	  SCAN_STITCH_LOG=$(ECO_DIR)/eco_split.log

eco-four-state: $(ECO_SCAN_NETLIST) $(SLAVE_eco1_NETLIST)
	$(MAKE) --no-print-directory four-state \
	  FOUR_STATE_NETLISTS="synth=$(SLAVE_eco1_NETLIST) eco=$(ECO_SCAN_NETLIST)"

# ----------------------------------------------------------------------------
# Hand-off views of the ECO database
# ----------------------------------------------------------------------------

# The views name the run that gave them and the last commit that changed an
# input of its database.
ECO_HANDOFF_RUN_NAME ?= r29
ECO_LAYOUT_INPUTS     = $(LAYOUT_INPUTS) flow/eco_split.tcl
ECO_HANDOFF_COMMIT   ?= $(shell git log -1 --format=%H -- $(ECO_LAYOUT_INPUTS) | cut -c1-10)
ECO_HANDOFF_VARS      = HANDOFF_ODB=$(SLAVE_eco1_RESULTS)/6_final.odb HANDOFF_DIR=$(ECO_DIR)/handoff \
                        HANDOFF_WORK=$(ECO_DIR)/handoff_work ABSTRACT_DEF=$(SLAVE_eco1_FINAL)/debander.def \
                        HANDOFF_COMMIT=$(ECO_HANDOFF_COMMIT) HANDOFF_RUN_NAME=$(ECO_HANDOFF_RUN_NAME)

eco-handoff: slave-eco1
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

# ----------------------------------------------------------------------------
# Sign-off and continuous integration of revision 1.1
# ----------------------------------------------------------------------------

# As for release 1.0, every check runs, so that one failure hides no other.
# ECO_SIGNOFF_FLAGS adds flags to this configuration's run alone.
ECO_PATHS_SIGNOFF  = build/signoff/debander_eco1
ECO_SIGNOFF_FLAGS ?=

eco-signoff: slave-eco1 slave-eco1-synth slave-eco1-src $(call frozen_start,signoff/debander_eco1.toml)
	status=0; \
	$(MAKE) --no-print-directory eco-handoff || status=1; \
	signoff run signoff/debander_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(ECO_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-scan-shift || status=1; \
	$(MAKE) --no-print-directory eco-four-state || status=1; \
	$(MAKE) --no-print-directory eco-paths || status=1; \
	exit $$status

eco-paths:
	PATHS_ECO_CELLS='*split_*' $(MAKE) --no-print-directory paths FINAL_DIR=$(SLAVE_eco1_FINAL) \
	  PATHS_SIGNOFF=$(ECO_PATHS_SIGNOFF) BUILD_DIR=$(ECO_DIR)

# The ECO runs on the routed database of the CI flow, and its routed result
# is held to the same gate as the flow's.
eco-ci: eco-src eco-synth slave-eco1-src slave-eco1-synth
	status=0; \
	signoff run signoff/debander_eco1.toml -j 8 --only lock,design,bench,coverage,mutants || status=1; \
	$(MAKE) --no-print-directory eco-check-route || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	exit $$status

# Picture of the revision 1.1 database, in the style of release 1.0's
eco-image: runs/debander_1.1.png

runs/debander_1.1.png: $(ECO_FINAL)/debander.def flow/image.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ $(VIEW_RUN) flow/image.tcl > $(ECO_DIR)/image.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/image.log; exit 1; }

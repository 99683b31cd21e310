# ----------------------------------------------------------------------------
# handoff.mk  Clock report and hand-off views of the routed block
# ----------------------------------------------------------------------------

HANDOFF_ODB     ?= $(RESULTS_DIR)/6_final.odb
HANDOFF_DIR      = $(BUILD_DIR)/handoff
HANDOFF_WORK     = $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS  = slow fast
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_RUN_NAME ?= r04

# The database's commit is the last one that changed an input of the flow,
# so that later commits of documents or checks leave the views alone.
LAYOUT_INPUTS    = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow/write_def.tcl \
                   $(sort $(FLOOR_HOOKS) $(PLACE_HOOKS) $(CTS_HOOKS) $(ROUTE_HOOKS) $(FINISH_HOOKS))
HANDOFF_COMMIT  ?= $(shell git log -1 --format=%H -- $(LAYOUT_INPUTS) | cut -c1-10)

HANDOFF_VIEWS = $(HANDOFF_DIR)/debander.lef $(HANDOFF_DIR)/debander.v \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/debander_$(corner).lib) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/debander_$(corner).spef) \
                $(addprefix $(HANDOFF_DIR)/,$(notdir $(SDC_FILES)))

HANDOFF_RUN = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) \
              PLATFORM_DIR=$(HANDOFF_PLATFORM) $(PNR_RUN) flow/handoff.tcl

.PHONY: handoff clock-report check-abstract

# The views name the run and commit in their first line, and are written
# again when either changes.
$(HANDOFF_WORK)/header.txt: FORCE
	@mkdir -p $(HANDOFF_WORK)
	@test -n "$(HANDOFF_COMMIT)" || { echo "handoff: no commit of the database"; exit 1; }
	@echo "$(HANDOFF_RUN_NAME) $(HANDOFF_COMMIT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The views are written first, so that a missed clock target still leaves
# them in place.
handoff: $(HANDOFF_VIEWS)
	$(clock_report)
	$(MAKE) --no-print-directory check-abstract

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/debander.lef: $(HANDOFF_ODB) $(HANDOFF_WORK)/header.txt flow/abstract.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) ABSTRACT_LEF=$@ HANDOFF_COMMIT=$(HANDOFF_COMMIT) \
	  HANDOFF_RUN_NAME=$(HANDOFF_RUN_NAME) $(PNR_RUN) flow/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

$(HANDOFF_DIR)/debander.v: $(HANDOFF_ODB) flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_CORNER= $(HANDOFF_RUN) > $(HANDOFF_WORK)/netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }

$(HANDOFF_DIR)/debander_%.lib $(HANDOFF_DIR)/debander_%.spef: $(HANDOFF_ODB) $(HANDOFF_WORK)/func.sdc flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_WORK)/func.sdc $(HANDOFF_RUN) > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }

# The model is written from the func constraints without the ports' driving
# cell, whose delay would otherwise enter every arc.  The checks stop the
# recipe if the copy still names the cell or the original file.
$(HANDOFF_WORK)/func.sdc: $(SDC_FILES)
	@mkdir -p $(HANDOFF_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' constraints/debander.sdc > $(HANDOFF_WORK)/debander.sdc
	sed 's|constraints/debander.sdc|$(HANDOFF_WORK)/debander.sdc|' constraints/func.sdc > $@
	! grep -q set_driving_cell $(HANDOFF_WORK)/debander.sdc
	! grep -q 'constraints/debander.sdc' $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# CLOCK_SPEF_IN makes the report read those parasitics in place of its own
# extraction.
CLOCK_SPEF_IN ?=

define clock_report
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	status=0; for corner in $(HANDOFF_CORNERS); do \
	  REPORT_ODB=$(HANDOFF_ODB) REPORT_CORNER=$$corner REPORT_SDC=constraints/func.sdc \
	    REPORT_SPEF=$(HANDOFF_WORK)/clock_$$corner.spef REPORT_SPEF_IN=$(CLOCK_SPEF_IN) \
	    PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	    $(PNR_RUN) scripts/clock_report.tcl > $(HANDOFF_WORK)/clock_report_$$corner.log 2>&1 || status=1; \
	  { echo "Clock report written by scripts/clock_report.tcl from run $(HANDOFF_RUN_NAME), commit $(HANDOFF_COMMIT)"; \
	    sed -n '/^Clock report/,$$p' $(HANDOFF_WORK)/clock_report_$$corner.log; } > $(HANDOFF_DIR)/clock_report_$$corner.txt; \
	  grep -E '^(FAIL|clock_report)' $(HANDOFF_WORK)/clock_report_$$corner.log; \
	done; exit $$status
endef

# check-clock-report runs the same report on the files as they are, and
# never rebuilds the database.
.PHONY: check-clock-report
clock-report check-clock-report:
	$(clock_report)

# ----------------------------------------------------------------------------
# Abstract check
# ----------------------------------------------------------------------------

ABSTRACT_DEF ?= $(FINAL_DIR)/debander.def

# The check has no prerequisites, so it never rebuilds a view: it judges the
# files as they stand and fails when one is missing.
check-abstract:
	python3 scripts/check_abstract.py $(HANDOFF_DIR)/debander.lef $(ABSTRACT_DEF)

# ----------------------------------------------------------------------------
# handoff.mk  Clock report and hand-off views of the routed block
# ----------------------------------------------------------------------------

HANDOFF_ODB     ?= $(SLAVE_base_RESULTS)/6_final.odb
HANDOFF_DIR      = $(BUILD_DIR)/handoff
HANDOFF_WORK     = $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS  = slow fast
HANDOFF_MODES    = func shift capture
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7

HANDOFF_RUN_NAME ?= r28
HANDOFF_ENDPOINT_LIST ?= constraints/unconstrained_endpoints.txt

# The constraints of the database's speed grade
HANDOFF_SDC_DIR   ?= constraints
HANDOFF_SDC_FILES ?= $(SDC_FILES)
HANDOFF_GRADE     ?= 144

# The database's commit is the last one that changed an input of the flow,
# so that later commits of documents or checks leave the views alone.
LAYOUT_INPUTS    = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow/write_def.tcl \
                   $(sort $(FLOOR_HOOKS) $(PLACE_HOOKS) $(CTS_HOOKS) $(ROUTE_HOOKS) $(FINISH_HOOKS)) \
                   $(SLAVE_LAYOUT_INPUTS)
HANDOFF_COMMIT  ?= $(shell git log -1 --format=%H -- $(LAYOUT_INPUTS) | cut -c1-10)

HANDOFF_VIEWS = $(HANDOFF_DIR)/debander.lef $(HANDOFF_DIR)/debander.v \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/debander_$(corner).lib) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/debander_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                  $(HANDOFF_DIR)/debander_$(mode)_$(corner).sdc))

HANDOFF_RUN = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) \
              PLATFORM_DIR=$(HANDOFF_PLATFORM) $(PNR_RUN) flow/handoff.tcl

# Flat timing of the final netlist runs in OpenSTA, as sign-off does.
STA_RUN     = sta -no_splash -threads $(NUM_CORES) -exit
HANDOFF_NETLIST = $(HANDOFF_WORK)/debander_final.v

.PHONY: handoff clock-report check-clock-report check-abstract check-handoff-sdc check-timing-model

# The views are written first, so that a missed clock target still leaves
# them in place, and every check runs, so that one failure hides no other.
handoff: $(HANDOFF_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ports_$(corner).txt)
	status=0; \
	$(MAKE) --no-print-directory check-clock-report || status=1; \
	$(MAKE) --no-print-directory check-abstract || status=1; \
	$(MAKE) --no-print-directory check-handoff-sdc || status=1; \
	$(MAKE) --no-print-directory check-timing-model || status=1; \
	exit $$status

# The views name the run and commit in their first line, and are written
# again when either changes.
$(HANDOFF_WORK)/header.txt: FORCE
	@mkdir -p $(HANDOFF_WORK)
	@test -n "$(HANDOFF_COMMIT)" || { echo "handoff: no commit of the database"; exit 1; }
	@echo "$(HANDOFF_RUN_NAME) $(HANDOFF_COMMIT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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

# Parasitics, the extracted models and the latency at the port registers,
# one corner a session, kept for the model's rebuild from them
HANDOFF_EXTRACTED = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model_$(corner).lib \
                      $(HANDOFF_WORK)/model_reg_clk_$(corner).lib $(HANDOFF_WORK)/latency_$(corner).txt \
                      $(HANDOFF_WORK)/latency_flat_$(corner).txt)
.SECONDARY: $(HANDOFF_EXTRACTED)

$(HANDOFF_WORK)/model_%.lib $(HANDOFF_WORK)/model_reg_clk_%.lib $(HANDOFF_WORK)/latency_%.txt \
  $(HANDOFF_DIR)/debander_%.spef: $(HANDOFF_ODB) $(HANDOFF_WORK)/func.sdc flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_WORK)/func.sdc HANDOFF_MODEL=$(HANDOFF_WORK)/model_$*.lib \
	  HANDOFF_MODEL_REG_CLK=$(HANDOFF_WORK)/model_reg_clk_$*.lib HANDOFF_LATENCY=$(HANDOFF_WORK)/latency_$*.txt \
	  $(HANDOFF_RUN) > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }

# The timer's latencies come from the flat port session below.
$(HANDOFF_DIR)/debander_%.lib: $(HANDOFF_WORK)/model_%.lib $(HANDOFF_WORK)/model_reg_clk_%.lib \
    $(HANDOFF_WORK)/latency_%.txt $(HANDOFF_WORK)/latency_flat_%.txt $(HANDOFF_WORK)/header.txt flow/timing_model.tcl
	tclsh flow/timing_model.tcl $(HANDOFF_WORK)/model_$*.lib $(HANDOFF_WORK)/model_reg_clk_$*.lib \
	  $(HANDOFF_WORK)/latency_$*.txt $(HANDOFF_WORK)/latency_flat_$*.txt $@ \
	  "debander_$*.lib: timing model written by flow/handoff.tcl and flow/timing_model.tcl from the database of commit $(HANDOFF_COMMIT), run $(HANDOFF_RUN_NAME)"

# The model is written from the func constraints without the ports' driving
# cell, whose delay would otherwise enter every arc.  The checks stop the
# recipe if the copy still names the cell or the original file.
$(HANDOFF_WORK)/func.sdc: $(HANDOFF_SDC_FILES)
	@mkdir -p $(HANDOFF_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' constraints/debander.sdc > $(HANDOFF_WORK)/debander.sdc
	sed 's|constraints/debander.sdc|$(HANDOFF_WORK)/debander.sdc|' $(HANDOFF_SDC_DIR)/func.sdc > $@
	! grep -q set_driving_cell $(HANDOFF_WORK)/debander.sdc
	! grep -q 'constraints/debander.sdc' $@

$(HANDOFF_NETLIST): $(HANDOFF_ODB) flow/write_netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	STAGE_ODB=$(HANDOFF_ODB) STAGE_NETLIST=$@ $(PNR_RUN) flow/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# Stand-alone SDC of each mode and corner, with the reference registers that
# the project's constraints pick on this layout written out, and the flat
# worst slacks and constraints that check-handoff-sdc compares against.  The
# func session also writes the budgets with the latencies as numbers.
define handoff_sdc_rule
$(HANDOFF_DIR)/debander_$(1)_$(2).sdc $(HANDOFF_WORK)/flat_$(1)_$(2).txt $(HANDOFF_WORK)/written_$(1)_$(2).sdc \
  $(if $(filter func,$(1)),$(HANDOFF_WORK)/budget_$(2).sdc) &: \
    $(HANDOFF_NETLIST) $(HANDOFF_DIR)/debander_$(2).spef $(HANDOFF_SDC_FILES) $(HANDOFF_WORK)/header.txt flow/handoff_timing.tcl
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/debander_$(2).spef HANDOFF_SDC_OUT=$(HANDOFF_DIR)/debander_$(1)_$(2).sdc \
	  HANDOFF_TITLE="debander_$(1)_$(2).sdc: written by flow/handoff_timing.tcl from the database of commit $(HANDOFF_COMMIT), run $(HANDOFF_RUN_NAME)" \
	  PLATFORM_DIR=$(HANDOFF_PLATFORM) $(STA_RUN) flow/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/timing_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# Flat slack of every port under the func budgets, read by check-timing-model,
# and the timer's latency to the port registers, which the model takes
$(HANDOFF_WORK)/ports_%.txt $(HANDOFF_WORK)/latency_flat_%.txt: $(HANDOFF_WORK)/budget_%.sdc $(HANDOFF_NETLIST) $(HANDOFF_DIR)/debander_%.spef \
    flow/handoff_ports.tcl
	HANDOFF_CORNER=$* HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/debander_$*.spef PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	  $(STA_RUN) flow/handoff_ports.tcl > $(HANDOFF_WORK)/ports_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/ports_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

# Neither check has file prerequisites, so that it rebuilds nothing and
# fails on a missing input.  Each SDC is read alone in OpenSTA, and any
# warning while it is read fails the check, as does an unclocked or
# unconstrained endpoint that the endpoint list does not give.
check-handoff-sdc:
	status=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_WORK)/check_sdc_$${mode}_$$corner.log; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_WORK=$(HANDOFF_WORK) CHECK_NETLIST=$(HANDOFF_NETLIST) \
	    CHECK_ENDPOINTS=$(HANDOFF_ENDPOINT_LIST) \
	    CHECK_SPEF=$(HANDOFF_DIR)/debander_$$corner.spef CHECK_SDC=$(HANDOFF_DIR)/debander_$${mode}_$$corner.sdc \
	    PLATFORM_DIR=$(HANDOFF_PLATFORM) $(STA_RUN) scripts/check_handoff_sdc.tcl > $$log 2>&1 || status=1; \
	  grep '^handoff_sdc' $$log || { echo "handoff_sdc $$mode $$corner: FAIL, no result in $$log"; status=1; }; \
	  if sed -n '/^handoff_sdc.*: reading/,/^handoff_sdc.*: read$$/p' $$log | grep -E '^(Warning|Error)'; then \
	    echo "handoff_sdc $$mode $$corner: FAIL, warnings while reading"; status=1; fi; \
	done; done; exit $$status

check-timing-model:
	PLATFORM_DIR=$(HANDOFF_PLATFORM) MODEL_GRADE=$(HANDOFF_GRADE) tclsh scripts/check_timing_model.tcl \
	  $(HANDOFF_DIR) $(HANDOFF_WORK) $(HANDOFF_WORK)/model_check

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# CLOCK_SPEF_IN makes the report read those parasitics in place of its own
# extraction.
CLOCK_SPEF_IN ?=

define clock_report
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	status=0; for corner in $(HANDOFF_CORNERS); do \
	  REPORT_ODB=$(HANDOFF_ODB) REPORT_CORNER=$$corner REPORT_SDC=$(HANDOFF_SDC_DIR)/func.sdc \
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

ABSTRACT_DEF ?= $(SLAVE_base_FINAL)/debander.def

# The check has no prerequisites, so it never rebuilds a view: it judges the
# files as they stand and fails when one is missing.
check-abstract:
	python3 scripts/check_abstract.py $(HANDOFF_DIR)/debander.lef $(ABSTRACT_DEF)

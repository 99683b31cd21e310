# ----------------------------------------------------------------------------
# simulation.mk  Scan shift and four-state runs on netlists
# ----------------------------------------------------------------------------

# The rules below must not take the default goal of the including Makefile
SIMULATION_DEFAULT_GOAL := $(.DEFAULT_GOAL)

NETCHECK_DIR   = build/netcheck
SIM_THREADS   ?= 3

# The runs are functional, so the models' delay paths and timing checks
# are switched off.
NETLIST_SIM    = $(SIM_EXE) sim -nospecify --threads $(SIM_THREADS)

CELL_MODELS    = $(addprefix $(NETCHECK_DIR)/cells/cells_,R.v L.v SL.v)
NETLIST_MODELS = $(CELL_MODELS) tb/fakeram7_256x256.v

.PHONY: scan-shift four-state levels2

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

$(CELL_MODELS) &: scripts/cell_models.sh
	@scripts/cell_models.sh $(NETCHECK_DIR)/cells > /dev/null

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_NETLIST    ?= $(BUILD_DIR)/3_place.v
SCAN_STITCH_LOG ?= $(FLOW_WORK)/logs/asap7/debander/base/3_3_place_gp.log
SCAN_DIR         = $(NETCHECK_DIR)/scan_shift

# The switch run plays load, capture and unload with the tester's timing of
# scan_en, which its checker holds to the test-mode constraints.
# +follow_switch or +switch_ns=N make it break that timing.
SCAN_SWITCH_PLUSARGS ?=

# The netlist and the stitch report are copied first, because the flow may
# rewrite them during the run.
scan-shift: $(CELL_MODELS)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@test -n "$(SIM_EXE)" || { echo "SCAN SHIFT FAIL: no simulator"; exit 1; }
	@test -f $(SCAN_NETLIST) || { echo "SCAN SHIFT FAIL: missing netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_STITCH_LOG) || { echo "SCAN SHIFT FAIL: missing stitch log $(SCAN_STITCH_LOG)"; exit 1; }
	@cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	@grep 'scan_stitch: chain' $(SCAN_STITCH_LOG) > $(SCAN_DIR)/stitch.rpt \
	  || { echo "SCAN SHIFT FAIL: no stitch report in $(SCAN_STITCH_LOG)"; exit 1; }
	@tclsh scripts/scan_chains.tcl $(SCAN_DIR)/stitch.rpt $(SCAN_DIR)/netlist.v \
	  > $(SCAN_DIR)/chains.f 2> $(SCAN_DIR)/chains.log \
	  || { cat $(SCAN_DIR)/chains.log; echo "SCAN SHIFT FAIL: netlist chains differ from the stitch report"; exit 1; }
	@failed=0; \
	$(NETLIST_SIM) --top scan_shift_tb -f $(SCAN_DIR)/chains.f \
	  tb/scan_shift_tb.sv $(SCAN_DIR)/netlist.v $(NETLIST_MODELS) > $(SCAN_DIR)/sim.log 2>&1; \
	status=$$?; \
	grep '^chain ' $(SCAN_DIR)/sim.log; \
	if [ $$status -ne 0 ] || ! grep '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log; then \
	  grep '^SCAN SHIFT FAIL' $(SCAN_DIR)/sim.log \
	    || echo "SCAN SHIFT FAIL: simulator exit $$status, see $(SCAN_DIR)/sim.log"; \
	  failed=1; \
	fi; \
	$(NETLIST_SIM) --top scan_switch_tb -f $(SCAN_DIR)/chains.f $(SCAN_SWITCH_PLUSARGS) \
	  tb/scan_switch_tb.sv tb/scan_enable_checker.sv $(SCAN_DIR)/netlist.v $(NETLIST_MODELS) \
	  > $(SCAN_DIR)/switch.log 2>&1; \
	status=$$?; \
	grep -E '^(scan_en switches|ERROR: .*scan_enable_checker)' $(SCAN_DIR)/switch.log; \
	if [ $$status -ne 0 ] || ! grep '^SCAN SWITCH PASS' $(SCAN_DIR)/switch.log; then \
	  grep '^SCAN SWITCH FAIL' $(SCAN_DIR)/switch.log \
	    || echo "SCAN SWITCH FAIL: simulator exit $$status, see $(SCAN_DIR)/switch.log"; \
	  failed=1; \
	fi; \
	exit $$failed

# ----------------------------------------------------------------------------
# Four-state reset run
# ----------------------------------------------------------------------------

# Each entry is LABEL=NETLIST
FOUR_STATE_NETLISTS ?= synth=$(SYNTH_DIR)/debander.v 3_place=$(BUILD_DIR)/3_place.v
FOUR_STATE_DIR       = $(NETCHECK_DIR)/four_state

four-state: $(CELL_MODELS)
	@rm -rf $(FOUR_STATE_DIR) && mkdir -p $(FOUR_STATE_DIR)
	@test -n "$(SIM_EXE)" || { echo "FOUR STATE FAIL: no simulator"; exit 1; }
	@failed=0; \
	for entry in $(FOUR_STATE_NETLISTS); do \
	  label=$${entry%%=*}; \
	  netlist=$${entry#*=}; \
	  log=$(FOUR_STATE_DIR)/$$label.log; \
	  if [ ! -f $$netlist ]; then \
	    echo "FOUR STATE FAIL: $$label, missing netlist $$netlist"; failed=1; continue; \
	  fi; \
	  cp $$netlist $(FOUR_STATE_DIR)/$$label.v; \
	  $(NETLIST_SIM) --top four_state_tb +netlist=$$label \
	    tb/four_state_tb.sv $(FOUR_STATE_DIR)/$$label.v $(NETLIST_MODELS) > $$log 2>&1; \
	  status=$$?; \
	  grep "^$$label: " $$log; \
	  if [ $$status -eq 0 ] && grep "^FOUR STATE PASS: $$label," $$log; then continue; fi; \
	  grep '^FOUR STATE FAIL' $$log || echo "FOUR STATE FAIL: $$label, simulator exit $$status, see $$log"; \
	  failed=1; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Testbench at 2 levels
# ----------------------------------------------------------------------------

LEVELS2_DIR       = build/levels2/bench
LEVELS2_CASE      = tests/cases/levels2
LEVELS2_FILES     = tb/levels2_tb.sv tb/debander_tb.sv tb/fakeram7_256x256.v $(RTL_FILES)
LEVELS2_PLUSARGS ?=

# 5 L + P over L, at the run's line period of 1280 clocks
LEVELS2_DELAY_LINES = 5.112500

# The RTL's clock gates are cells of the kit, so their models are read as a
# library.
levels2: $(CELL_MODELS)
	@rm -rf $(LEVELS2_DIR) && mkdir -p $(LEVELS2_DIR)
	@test -n "$(SIM_EXE)" || { echo "LEVELS2 FAIL: no simulator"; exit 1; }
	@for file in stimulus expected events; do \
	  test -f $(LEVELS2_CASE)/$$file.mem || { echo "LEVELS2 FAIL: missing $(LEVELS2_CASE)/$$file.mem"; exit 1; }; \
	done
	@$(SIM_EXE) sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top levels2_tb \
	  -v $(NETCHECK_DIR)/cells/cells_L.v $(LEVELS2_FILES) +test=levels2 $(LEVELS2_PLUSARGS) > $(LEVELS2_DIR)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(run |note: |MISMATCH |AXI ERROR )' $(LEVELS2_DIR)/sim.log | head -20; \
	grep '^FIGURE ' $(LEVELS2_DIR)/sim.log; \
	throughput=$$(awk '$$1 == "FIGURE" && $$2 == "pixels_per_clock" { print $$3 }' $(LEVELS2_DIR)/sim.log); \
	delay=$$(awk '$$1 == "FIGURE" && $$2 == "delay_lines" { print $$3 }' $(LEVELS2_DIR)/sim.log); \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(LEVELS2_DIR)/sim.log; then \
	  grep -E '^BENCH FAIL|^ERROR|: error' $(LEVELS2_DIR)/sim.log | head -5; \
	  echo "LEVELS2 FAIL: simulator exit $$status, see $(LEVELS2_DIR)/sim.log"; exit 1; \
	fi; \
	if [ "$$throughput" != "1.000000" ]; then echo "LEVELS2 FAIL: $${throughput:-no} pixels per clock"; exit 1; fi; \
	if [ "$$delay" != "$(LEVELS2_DELAY_LINES)" ]; then \
	  echo "LEVELS2 FAIL: delay $${delay:-not measured} lines, expected $(LEVELS2_DELAY_LINES)"; exit 1; \
	fi; \
	echo "LEVELS2 PASS: every pixel as the model, $$throughput pixels per clock, delay $$delay lines"

.DEFAULT_GOAL := $(SIMULATION_DEFAULT_GOAL)

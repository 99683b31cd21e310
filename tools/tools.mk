# ----------------------------------------------------------------------------
# tools.mk  Tool commands, options and the equivalence job
# ----------------------------------------------------------------------------

NUM_CORES ?= 8

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

SYNTH_EXE  := $(shell command -v gatesyn)
PNR_EXE    := $(shell command -v laypnr)
EQUIV_EXE  := $(shell command -v eqcheck)
SIM_EXE    := $(shell command -v poppy)
VIEW_EXE   := $(shell command -v openroad)

# Synthesis: tools/synth.tcl OUT_DIR SDC RTL_FILES..
SYNTH_RUN  = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=$(NUM_CORES) \
             $(SYNTH_EXE) tools/synth.tcl

# A Tcl script in the layout tool, without the flow
PNR_RUN    = $(PNR_EXE) -no_splash -threads $(NUM_CORES) -exit

# Pictures come from OpenROAD itself, which reads DEF only
VIEW_RUN   = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) $(VIEW_EXE) -no_splash -exit

# The stock flow with the layout tool in place of OpenROAD
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# the job runs in the real folder with its inputs one level below.
EQUIV_DIR     = $(realpath build)/flow/equivalence
EQUIV_BUDGET  = 3600
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS    = $(foreach vt,LVT RVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/, \
                  asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz))

# The SRAM is compared at its pins, as a box with the ports of the kit's model.
EQUIV_MACRO_PORTS = $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v

# equivalence_job NETLIST: the reference from the RTL without scan_out, a
# copy of the netlist without it, the synthesis stages as hints, the job.
# The stages name the SRAM as a library cell, so each gets the box's ports
# too, or the checker cannot read them as hints.
define equivalence_job
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/golden $(EQUIV_DIR)/candidate
	$(SYNTH_EXE) ref --top debander $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --blackbox fakeram7_256x256 --remove-port scan_out \
	  -o $(EQUIV_DIR)/golden/reference.v $(RTL_FILES) $(EQUIV_MACRO_PORTS)
	perl -0pe 's/^(module debander\s*\()(.*?)\);/$$1 . join(",\n    ", grep { $$_ ne "scan_out" } map { s#^\s+|\s+$$##gr } split(m#,#, $$2)) . ");"/mse; \
	           s/^(\s*)output (\[15:0\] )?scan_out;/$$1wire $$2scan_out;/m' \
	  $(1) > $(EQUIV_DIR)/candidate/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/hints
	for stage in $(EQUIV_DIR)/hints/*.v; do cat $(EQUIV_DIR)/golden/reference.v.boxes >> $$stage; done
	{ echo "input_paths:"; \
	  echo "  - ['golden/reference.v', 'golden/reference.v.boxes']"; \
	  echo "  - ['candidate/netlist.v', 'golden/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'debander'"; \
	  echo "verilog_design2_top: 'debander'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['hints']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml
endef

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------------
# slave.mk  AXI slave mend: patched copies, synthesis and ECOs
# ----------------------------------------------------------------------------

SLAVE_PATCHES = $(wildcard eco/slave/rtl.patch eco/slave/model.patch eco/slave/tb.patch)
SLAVE_CASES   = $(sort $(wildcard eco/slave/cases/*/*))

# slave_database ID,SOURCE,SDC,SDC_FILES,START,FLOW_MAKE,FLOW_WORK,VARIANT,SPARES
#
# SOURCE is the folder of the sources that the database was built from, and
# START the flow results that hold its final database.  Without spares the
# ECO adds three cells; with them it wires three spare cells and adds none.
define slave_database

# Patched copy.  Its design.json names files in the copy, since sign-off
# reads every path from the project root.
$(eval $(call content_stamp,slave_$(1)_src,$(2)/design.json,$(2)/rtl/*.v $(2)/tb/*.sv $(2)/tb/*.v \
  $(2)/model/*.py $(2)/tests/cases/*/* $(SLAVE_PATCHES) $(SLAVE_CASES) eco/slave/slave.mk))

$(SLAVE_$(1)_SRC)/design.json: $(STAMP_DIR)/slave_$(1)_src.sha
	rm -rf $(SLAVE_$(1)_SRC) && mkdir -p $(SLAVE_$(1)_SRC)
	cp -r $(addprefix $(2)/,rtl tb model tests design.json) $(SLAVE_$(1)_SRC)/
	for patch in $(SLAVE_PATCHES); do patch -s -p1 --forward -d $(SLAVE_$(1)_SRC) < $$$$patch || exit 1; done
	if [ -d eco/slave/cases ]; then cp -r eco/slave/cases/. $(SLAVE_$(1)_SRC)/tests/cases/; fi
	find $(SLAVE_$(1)_SRC) -name '*.orig' -delete
	sed -i $(if $(filter .,$(2)),,-e 's#"$(2)/#"#') -e 's#"\(rtl\|tb\|tests\|model\)/#"$(SLAVE_$(1)_SRC)/\1/#' $$@

# Synthesis of the patched RTL, the reference of the equivalence checks.  It
# is not laid out.
$(eval $(call content_stamp,slave_$(1)_synth,$(SLAVE_$(1)_SRC)/design.json,$(SLAVE_$(1)_SRC)/rtl/*.v \
  $(4) tools/synth.tcl))

$(SLAVE_$(1)_NETLIST): $(STAMP_DIR)/slave_$(1)_synth.sha
	@mkdir -p $(dir $(SLAVE_$(1)_NETLIST))
	$$(SYNTH_RUN) $(dir $(SLAVE_$(1)_NETLIST)) $(3) $$$$(ls $(SLAVE_$(1)_SRC)/rtl/*.v | sort) \
	  > $(dir $(SLAVE_$(1)_NETLIST))synth.log 2>&1 || { tail -20 $(dir $(SLAVE_$(1)_NETLIST))synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(dir $(SLAVE_$(1)_NETLIST))synth.log

# ECO on the final database.  The flow's own steps of the variant then route
# in detail, fill and write the final views.
$(eval $(call content_stamp,slave_$(1)_layout,$(5)/6_final.odb,$(5)/6_final.sdc flow/slave/eco_slave.tcl $(4)))

$(SLAVE_$(1)_RESULTS)/5_1_grt.odb: $(STAMP_DIR)/slave_$(1)_layout.sha
	rm -rf $(SLAVE_$(1)_RESULTS) $(7)/logs/asap7/debander/$(8) $(7)/reports/asap7/debander/$(8)
	@mkdir -p $(SLAVE_$(1)_RESULTS) $(SLAVE_$(1)_DIR)
	ECO_START_ODB=$(5)/6_final.odb ECO_SDC=$(3) ECO_OUT_ODB=$$@ ECO_SPARES=$(9) \
	  PLATFORM_DIR=$$(FLOW_HOME)/platforms/asap7 $$(PNR_RUN) flow/slave/eco_slave.tcl > $(SLAVE_$(1)_DIR)/eco_slave.log 2>&1 \
	  || { tail -30 $(SLAVE_$(1)_DIR)/eco_slave.log; exit 1; }
	cp $(5)/6_final.sdc $(SLAVE_$(1)_RESULTS)/5_1_grt.sdc
	@grep '^eco_slave: ' $(SLAVE_$(1)_DIR)/eco_slave.log

$(SLAVE_$(1)_RESULTS)/5_route.odb: $(SLAVE_$(1)_RESULTS)/5_1_grt.odb
	$$($(6)) -j1 FLOW_VARIANT=$(8) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(SLAVE_$(1)_RESULTS)/6_final.odb: $(SLAVE_$(1)_RESULTS)/5_route.odb
	$$($(6)) -j1 FLOW_VARIANT=$(8) do-finish

# do-gds, since the flow's gds target would rebuild the variant's earlier
# stages, which it does not have.
$(SLAVE_$(1)_RESULTS)/6_final.gds: $(SLAVE_$(1)_RESULTS)/6_final.odb
	$$($(6)) -j1 FLOW_VARIANT=$(8) do-gds
	cp $(SLAVE_$(1)_RESULTS)/6_1_merged.gds $$@

$(SLAVE_$(1)_FINAL)/debander.def: $(SLAVE_$(1)_RESULTS)/6_final.odb
	@mkdir -p $(SLAVE_$(1)_FINAL)
	$$(call stage_def,$$<,$$@)

$(SLAVE_$(1)_FINAL)/debander.gds: $(SLAVE_$(1)_RESULTS)/6_final.gds
	@mkdir -p $(SLAVE_$(1)_FINAL)
	cp $$< $$@

$(SLAVE_$(1)_DIR)/%.v: $(SLAVE_$(1)_RESULTS)/%.odb
	STAGE_ODB=$$< STAGE_NETLIST=$$@ $$(PNR_RUN) flow/write_netlist.tcl > $$@.log 2>&1 \
	  || { tail -20 $$@.log; exit 1; }

.PHONY: slave-$(1) slave-$(1)-src slave-$(1)-synth slave-$(1)-route slave-$(1)-check-route \
        slave-$(1)-equivalence slave-$(1)-equivalence-job

slave-$(1)-src: $(SLAVE_$(1)_SRC)/design.json

slave-$(1)-synth: $(SLAVE_$(1)_NETLIST)

slave-$(1)-route: $(SLAVE_$(1)_RESULTS)/5_route.odb

slave-$(1): $(SLAVE_$(1)_FINAL)/debander.def $(SLAVE_$(1)_FINAL)/debander.gds $(SLAVE_$(1)_ROUTED)

# The reference is the patched copy, with its synthesis as hints.
slave-$(1)-equivalence: $(SLAVE_$(1)_DIR)/5_route.v $(SLAVE_$(1)_NETLIST)
	$$(MAKE) --no-print-directory slave-$(1)-equivalence-job SLAVE_EQUIV_NETLIST=$$< \
	  RTL_FILES="$$$$(ls $(SLAVE_$(1)_SRC)/rtl/*.v | sort | tr '\n' ' ')" SYNTH_DIR=$(dir $(SLAVE_$(1)_NETLIST)) \
	  EQUIV_DIR=$$(realpath build)/slave/$(1)/equivalence

slave-$(1)-equivalence-job:
	$$(call equivalence_job,$$(SLAVE_EQUIV_NETLIST))

# The gate of the flow on the routed ECO database
slave-$(1)-check-route: $(SLAVE_$(1)_RESULTS)/5_route.odb
	status=0; for corner in slow fast; do \
	  CHECK_CORNER=$$$$corner CHECK_ODB=$(SLAVE_$(1)_RESULTS)/5_route.odb CHECK_NAME=$$@ CHECK_SDC=$(3) \
	  DRC_REPORT=$(7)/reports/asap7/debander/$(8)/5_route_drc.rpt \
	  PLATFORM_DIR=$$(FLOW_HOME)/platforms/asap7 \
	  $$(PNR_RUN) scripts/check_route.tcl || status=1; \
	done; exit $$$$status

endef

$(eval $(call slave_database,base,.,$(FLOW_SDC),$(SDC_FILES),$(RESULTS_DIR),FLOW_MAKE,$(FLOW_WORK),slave,0))
$(eval $(call slave_database,eco1,$(ECO_SRC),$(FLOW_SDC),$(SDC_FILES),$(ECO_RESULTS),FLOW_MAKE,$(FLOW_WORK),eco1_slave,0))
$(eval $(call slave_database,l2,$(L2_SRC),$(FLOW_SDC),$(SDC_FILES),$(L2_RESULTS),L2_FLOW_MAKE,$(L2_FLOW_WORK),l2_slave,0))
$(eval $(call slave_database,grade165,$(G165_SRC),$(G165_FLOW_SDC),$(G165_SDC_FILES),$(G165_RESULTS),G165_FLOW_MAKE,$(G165_FLOW_WORK),grade165_slave,1))
$(eval $(call slave_database,clamp,$(CLAMP_SRC),$(G165_FLOW_SDC),$(G165_SDC_FILES),$(CLAMP_RESULTS),G165_FLOW_MAKE,$(G165_FLOW_WORK),clamp_slave,1))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each ECO runs on its database and is routed, held to the gate of the flow,
# and its routed netlist is proved equal to the patched RTL.  Revision 1.5's
# equivalence is clamp-ci's, on the netlist with the mend.  Every check runs,
# so that one failure hides no other.
.PHONY: slave-ci

slave-ci:
	status=0; \
	for id in $(SLAVE_IDS); do \
	  $(MAKE) --no-print-directory slave-$$id-check-route || status=1; \
	done; \
	for id in $(filter-out clamp,$(SLAVE_IDS)); do \
	  $(MAKE) --no-print-directory slave-$$id-equivalence || status=1; \
	done; \
	exit $$status

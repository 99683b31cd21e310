# ----------------------------------------------------------------------------
# paths.mk  Databases and copies of the AXI slave mend
# ----------------------------------------------------------------------------

# Every database that carries the AXI slave is signed off with the mend:
# release 1.0 (base), revision 1.1 (eco1), the derivative (l2), the speed
# grade (grade165) and revision 1.5 (clamp).  The folders are set here, ahead
# of the rules that name them as prerequisites.
SLAVE_IDS = base eco1 l2 grade165 clamp

$(foreach id,$(SLAVE_IDS), \
  $(eval SLAVE_$(id)_DIR     = build/slave/$(id)) \
  $(eval SLAVE_$(id)_SRC     = build/slave/$(id)/src) \
  $(eval SLAVE_$(id)_NETLIST = build/slave/$(id)/synth/debander.v) \
  $(eval SLAVE_$(id)_FINAL   = build/slave/$(id)/final) \
  $(eval SLAVE_$(id)_ROUTED  = build/slave/$(id)/6_final.v))

SLAVE_base_RESULTS     = $(FLOW_WORK)/results/asap7/debander/slave
SLAVE_eco1_RESULTS     = $(FLOW_WORK)/results/asap7/debander/eco1_slave
SLAVE_l2_RESULTS       = $(L2_FLOW_WORK)/results/asap7/debander/l2_slave
SLAVE_grade165_RESULTS = $(G165_FLOW_WORK)/results/asap7/debander/grade165_slave
SLAVE_clamp_RESULTS    = $(G165_FLOW_WORK)/results/asap7/debander/clamp_slave

# Inputs of every mended database, for the commit that the views name
SLAVE_LAYOUT_INPUTS = eco/slave/rtl.patch flow/slave/eco_slave.tcl

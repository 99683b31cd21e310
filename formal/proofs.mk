# ----------------------------------------------------------------------------
# proofs.mk  Equivalence proofs of surviving mutants
# ----------------------------------------------------------------------------

# Each proof builds mutant copies of RTL files with the sed edits of its
# folder and proves them against the originals by k-induction. The proofs
# run on four source trees: release 1.0 (base), revision 1.1 (eco1), the
# two-level derivative (l2) and the 165 Hz speed grade (g165), each with the
# survivors of its own default draw. PROOF_EDIT=broken runs the same proofs against mutants that do
# change the outputs, which must fail.
PROOF_DIR   = build/formal
PROOF_EDIT ?= mutant
PROOF_SETS  = base eco1 l2 g165

# Source trees, and the top parameter that the derivative changes
PROOF_TREE_base = rtl
PROOF_TREE_eco1 = $(ECO_SRC)/rtl
PROOF_TREE_l2   = $(L2_SRC)/rtl
PROOF_TREE_g165 = $(G165_SRC)/rtl
PROOF_TOP_l2    = -G PYRAMID_LEVELS=2

# Survivors of each default draw
PROOFS_base = plan_due expand_pair write_pending o2_read_tap
PROOFS_eco1 = plan_due expand_pair write_pending o2_read_tap
PROOFS_l2   = plan_due write_pending g1_shift line_active
PROOFS_g165 = plan_due expand_pair write_pending o2_read_tap

# Files read by each proof, and the edits as source:edit
PROOF_RTL_plan_due        = pixel_input.v raster_timing.v
PROOF_EDITS_plan_due      = raster_timing.v:$(PROOF_EDIT)

PROOF_RTL_expand_pair     = pixel_input.v raster_timing.v datapath_schedule.v
PROOF_EDITS_expand_pair   = datapath_schedule.v:$(PROOF_EDIT)

PROOF_RTL_write_pending   = pixel_input.v raster_timing.v store_schedule.v store_read_tap.v \
                            line_store_level0.v
PROOF_EDITS_write_pending = line_store_level0.v:$(PROOF_EDIT)

PROOF_RTL_o2_read_tap     = pixel_input.v raster_timing.v datapath_schedule.v store_schedule.v \
                            clock_gate.v store_read_tap.v line_store_level2.v
PROOF_EDITS_o2_read_tap   = store_read_tap.v:$(PROOF_EDIT) line_store_level2.v:instance

PROOF_RTL_g1_shift        = store_schedule.v clock_gate.v store_read_tap.v line_store_level1.v
PROOF_EDITS_g1_shift      = line_store_level1.v:$(PROOF_EDIT)

PROOF_RTL_line_active     = pixel_input.v raster_timing.v store_schedule.v clock_gate.v \
                            store_read_tap.v line_store_level1.v
PROOF_EDITS_line_active   = store_schedule.v:$(PROOF_EDIT) line_store_level1.v:instance

PROOF_TARGETS = $(foreach set,$(PROOF_SETS),$(addprefix proof-$(set)-,$(PROOFS_$(set))))

.PHONY: proofs $(addprefix proofs-,$(PROOF_SETS)) $(PROOF_TARGETS)

proofs: $(PROOF_TARGETS)

$(foreach set,$(PROOF_SETS),$(eval proofs-$(set): $(addprefix proof-$(set)-,$(PROOFS_$(set)))))

# The patched trees are built first, once for all their proofs.
$(addprefix proof-eco1-,$(PROOFS_eco1)): eco-src
$(addprefix proof-l2-,$(PROOFS_l2)): l2-src
$(addprefix proof-g165-,$(PROOFS_g165)): grade165-src

# Only a full PASS of both the base case and the induction counts.
proof_set  = $(firstword $(subst -, ,$*))
proof_name = $(lastword $(subst -, ,$*))

$(PROOF_TARGETS): proof-%:
	@formal/prove.sh $(proof_name) $(PROOF_TREE_$(proof_set)) $(PROOF_DIR)/$(proof_set)/$(proof_name)-$(PROOF_EDIT) \
	  "$(PROOF_RTL_$(proof_name))" "$(PROOF_EDITS_$(proof_name))" "$(PROOF_TOP_$(proof_set))" \
	  && echo "PROOF PASS $(proof_name) on $(proof_set) ($(PROOF_EDIT))" \
	  || { echo "PROOF FAIL $(proof_name) on $(proof_set) ($(PROOF_EDIT)), see $(PROOF_DIR)/$(proof_set)/$(proof_name)-$(PROOF_EDIT)/sby.log"; exit 1; }

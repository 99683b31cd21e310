# ----------------------------------------------------------------------------
# proofs.mk  Equivalence proofs of surviving mutants
# ----------------------------------------------------------------------------

# Each proof builds mutant copies of RTL files with the sed edits of its
# folder and proves them against the originals by k-induction.
# PROOF_EDIT=broken runs the same proof against a mutant that does change
# the outputs, which must fail.
PROOF_DIR  = build/formal
PROOF_EDIT ?= mutant
PROOFS     = plan_due expand_pair write_pending o2_read_tap

# Files read by each proof, and the edits as source:edit
PROOF_RTL_plan_due        = rtl/pixel_input.v rtl/raster_timing.v
PROOF_EDITS_plan_due      = rtl/raster_timing.v:$(PROOF_EDIT)

PROOF_RTL_expand_pair     = rtl/pixel_input.v rtl/raster_timing.v rtl/datapath_schedule.v
PROOF_EDITS_expand_pair   = rtl/datapath_schedule.v:$(PROOF_EDIT)

PROOF_RTL_write_pending   = rtl/pixel_input.v rtl/raster_timing.v rtl/store_schedule.v \
                            rtl/store_read_tap.v rtl/line_store_level0.v
PROOF_EDITS_write_pending = rtl/line_store_level0.v:$(PROOF_EDIT)

PROOF_RTL_o2_read_tap     = rtl/pixel_input.v rtl/raster_timing.v rtl/datapath_schedule.v \
                            rtl/store_schedule.v rtl/clock_gate.v rtl/store_read_tap.v \
                            rtl/line_store_level2.v
PROOF_EDITS_o2_read_tap   = rtl/store_read_tap.v:$(PROOF_EDIT) rtl/line_store_level2.v:instance

.PHONY: proofs $(addprefix proof-,$(PROOFS))

proofs: $(addprefix proof-,$(PROOFS))

# Only a full PASS of both the base case and the induction counts.
$(addprefix proof-,$(PROOFS)): proof-%:
	@rm -rf $(PROOF_DIR)/$*-$(PROOF_EDIT) && mkdir -p $(PROOF_DIR)/$*-$(PROOF_EDIT)
	@cp $(PROOF_RTL_$*) $(wildcard formal/$*/*.sv formal/$*/*.v) formal/$*/$*.sby \
	  $(PROOF_DIR)/$*-$(PROOF_EDIT)/
	@for pair in $(PROOF_EDITS_$*); do \
	  source=$${pair%%:*}; edit=$${pair#*:}; \
	  formal/mutate.sh $$source formal/$*/$$edit.sed \
	    $(PROOF_DIR)/$*-$(PROOF_EDIT)/$$(basename $$source .v)_mutant.v || exit 1; \
	done
	@(cd $(PROOF_DIR)/$*-$(PROOF_EDIT) && sby -f $*.sby > sby.log 2>&1); \
	status=$$?; \
	grep -E 'summary: (engine|successful|counterexample|  failed)' $(PROOF_DIR)/$*-$(PROOF_EDIT)/sby.log \
	  | sed 's/^SBY [0-9:]* //'; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(PROOF_DIR)/$*-$(PROOF_EDIT)/sby.log; then \
	  echo "PROOF PASS $* ($(PROOF_EDIT))"; \
	else \
	  echo "PROOF FAIL $* ($(PROOF_EDIT)), see $(PROOF_DIR)/$*-$(PROOF_EDIT)/sby.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# proofs.mk  Equivalence proofs of surviving mutants
# ----------------------------------------------------------------------------

# Each proof builds a mutant copy of one RTL file with a sed edit of its
# folder and proves it against the original by k-induction. PROOF_EDIT=broken
# runs the same proof against a mutant that does change the outputs, which
# must fail.
PROOF_DIR  = build/formal
PROOF_EDIT ?= mutant
PROOFS     = plan_due expand_pair

PROOF_RTL_plan_due       = rtl/pixel_input.v rtl/raster_timing.v
PROOF_MUTATE_plan_due    = rtl/raster_timing.v
PROOF_RTL_expand_pair    = rtl/pixel_input.v rtl/raster_timing.v rtl/datapath_schedule.v
PROOF_MUTATE_expand_pair = rtl/datapath_schedule.v

.PHONY: proofs $(addprefix proof-,$(PROOFS))

proofs: $(addprefix proof-,$(PROOFS))

# Only a full PASS of both the base case and the induction counts.
$(addprefix proof-,$(PROOFS)): proof-%:
	@rm -rf $(PROOF_DIR)/$*-$(PROOF_EDIT) && mkdir -p $(PROOF_DIR)/$*-$(PROOF_EDIT)
	@cp $(PROOF_RTL_$*) formal/$*/*.sv formal/$*/$*.sby $(PROOF_DIR)/$*-$(PROOF_EDIT)/
	@formal/mutate.sh $(PROOF_MUTATE_$*) formal/$*/$(PROOF_EDIT).sed \
	  $(PROOF_DIR)/$*-$(PROOF_EDIT)/$(basename $(notdir $(PROOF_MUTATE_$*)))_mutant.v
	@(cd $(PROOF_DIR)/$*-$(PROOF_EDIT) && sby -f $*.sby > sby.log 2>&1); \
	status=$$?; \
	grep -E 'summary: (engine|successful|counterexample|  failed)' $(PROOF_DIR)/$*-$(PROOF_EDIT)/sby.log | sed 's/^SBY [0-9:]* //'; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(PROOF_DIR)/$*-$(PROOF_EDIT)/sby.log; then \
	  echo "PROOF PASS $* ($(PROOF_EDIT))"; \
	else \
	  echo "PROOF FAIL $* ($(PROOF_EDIT)), see $(PROOF_DIR)/$*-$(PROOF_EDIT)/sby.log"; exit 1; \
	fi

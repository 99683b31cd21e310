# ----------------------------------------------------------------------------
# source.mk  Two-level derivative: sources, vectors and bench
# ----------------------------------------------------------------------------

L2_DIR     = build/l2
L2_SRC     = $(L2_DIR)/src
L2_STAMPS  = $(STAMP_DIR)
L2_PATCHES = l2/model.patch l2/bench.patch

.PHONY: l2-src l2-ci-function

# ----------------------------------------------------------------------------
# Source copy
# ----------------------------------------------------------------------------

# The derivative carries revision 1.1: the copy holds the patched sources of
# revision 1.1, with the default of PYRAMID_LEVELS set to 2 in the top, so
# that the bench instantiates it with no parameter override. The patches
# touch the model and design.json only, so the copy's RTL differs from that
# of revision 1.1 in the default alone.
$(eval $(call content_stamp,l2_src,$(ECO_SRC)/design.json,$(ECO_SRC)/rtl/*.v $(ECO_SRC)/tb/*.sv \
  $(ECO_SRC)/tb/*.v $(ECO_SRC)/model/*.py $(L2_PATCHES) l2/source.mk))

l2-src: $(L2_SRC)/design.json

# Every run's vectors are written again by the patched generator, so that no
# vector set of 3 levels is left in the copy.
$(L2_SRC)/design.json: $(STAMP_DIR)/l2_src.sha
	rm -rf $(L2_SRC) && mkdir -p $(L2_SRC)
	cp -r $(ECO_SRC)/. $(L2_SRC)/
	sed -i -e 's/^\(    parameter integer PYRAMID_LEVELS = \)3$$/\12/' $(L2_SRC)/rtl/debander.v
	grep -q '^    parameter integer PYRAMID_LEVELS = 2$$' $(L2_SRC)/rtl/debander.v
	sed -i -e 's#"$(ECO_SRC)/#"$(L2_SRC)/#' $(L2_SRC)/design.json
	for patch in $(L2_PATCHES); do patch -s -p1 --forward -d $(L2_SRC) < $$patch || exit 1; done
	find $(L2_SRC) -name '*.orig' -delete
	rm -rf $(L2_SRC)/tests/cases
	python3 -B $(L2_SRC)/model/make_vectors.py --out $(L2_SRC)/tests/cases || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Continuous integration of the function
# ----------------------------------------------------------------------------

L2_FUNCTION_SIGNOFF = build/signoff/debander_l2_function

l2-ci-function: l2-src slave-l2-src slave-l2-synth
	signoff run signoff/debander_l2.toml -j 4 --only lock,design,bench,coverage,mutants \
	  --out $(L2_FUNCTION_SIGNOFF)

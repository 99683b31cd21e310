# ----------------------------------------------------------------------------
# eco.mk  Revision 1.1: patched copy, its synthesis and the split-screen ECO
# ----------------------------------------------------------------------------

ECO_DIR     = build/eco1
ECO_SRC     = $(ECO_DIR)/src
ECO_STAMPS  = $(ECO_DIR)/stamps
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_CASES   = $(sort $(wildcard eco/cases/*/*))
ECO_SOURCES = $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.v model/*.py)) design.json \
              $(sort $(wildcard tests/cases/*/*))

.PHONY: eco-src

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The copy holds the sources of release 1.0 with the patches applied in
# order, and the vectors of the new runs.  Its design.json names files in
# the copy, since sign-off reads every path from the project root.
$(eval $(call content_stamp,eco_src,,$(ECO_SOURCES) $(ECO_PATCHES) $(ECO_CASES) eco/eco.mk))

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(STAMP_DIR)/eco_src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	if [ -d eco/cases ]; then cp -r eco/cases/. $(ECO_SRC)/tests/cases/; fi
	sed -i -e 's#"\(rtl\|tb\|tests\|model\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json
	find $(ECO_SRC) -name '*.orig' -delete

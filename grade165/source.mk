# ----------------------------------------------------------------------------
# source.mk  165 Hz speed grade: sources, vectors and bench
# ----------------------------------------------------------------------------

G165_DIR     = build/grade165
G165_SRC     = $(G165_DIR)/src
G165_PATCHES = $(wildcard grade165/rtl.patch)

.PHONY: grade165-src grade165-ci-function

# ----------------------------------------------------------------------------
# Source copy
# ----------------------------------------------------------------------------

# The grade carries revision 1.1 and its bench, model and vectors as they
# stand, with only the RTL patched and the clock set to 612 ps.
$(eval $(call content_stamp,g165_src,$(ECO_SRC)/design.json,$(ECO_SRC)/rtl/*.v $(ECO_SRC)/tb/*.sv \
  $(ECO_SRC)/tb/*.v $(ECO_SRC)/model/*.py $(G165_PATCHES) grade165/source.mk))

grade165-src: $(G165_SRC)/design.json

$(G165_SRC)/design.json: $(STAMP_DIR)/g165_src.sha
	rm -rf $(G165_SRC) && mkdir -p $(G165_SRC)
	cp -r $(ECO_SRC)/. $(G165_SRC)/
	for patch in $(G165_PATCHES); do patch -s -p1 --forward -d $(G165_SRC) < $$patch || exit 1; done
	find $(G165_SRC) -name '*.orig' -delete
	python3 -c 'import json, sys; \
	  path, src = sys.argv[1], sys.argv[2]; \
	  design = json.load(open(path)); \
	  design["clocks"][0].update(period_ns=0.612, target_ns=0.612); \
	  design["flow"] = {"config": "flow/grade165/config.mk", "sdc": ["constraints/grade165/flow.sdc"]}; \
	  text = json.dumps(design, indent=2).replace("\"$(ECO_SRC)/", "\"" + src + "/"); \
	  open(path, "w").write(text + "\n")' $@ $(G165_SRC)
	grep -q '"period_ns": 0.612' $@

# ----------------------------------------------------------------------------
# Continuous integration of the function
# ----------------------------------------------------------------------------

G165_FUNCTION_SIGNOFF = build/signoff/debander_165hz_function

grade165-ci-function: grade165-src slave-grade165-src slave-grade165-synth
	signoff run signoff/debander_165hz.toml -j 4 --only lock,design,bench,coverage,mutants \
	  --out $(G165_FUNCTION_SIGNOFF)

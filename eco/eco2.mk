# ============================================================================
# eco2.mk
# Metal-only ECO 2, TIMEOUT of 0 turns the timeout off
# ============================================================================

# Included after eco/spares.mk. Releases 1.0 to 1.2 stay as they are built;
# the ECO's sources are a copy with ECO 1's patches and then its own.

ECO2_DIR     := build/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO_PATCHES) $(wildcard eco/eco2_rtl.patch eco/eco2_bench.patch eco/eco2_model.patch)
ECO2_DESIGN  := $(ECO2_SRC)/design.json
ECO2_RTL     := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

.PHONY: eco2-src eco2-synth

eco2-src:   $(ECO2_DESIGN)
eco2-synth: $(ECO2_DIR)/synth/$(TOP).v

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

$(ECO2_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ design.json $(ECO_COPIED) $(ECO2_PATCHES)

# The description is copied and patched too, since the ECO's testbench adds
# runs, and then names the copied files
$(ECO2_DESIGN): $(ECO2_SRC)/inputs.sha
	@rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/design.json
	@cp --parents design.json $(ECO_COPIED) $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	@$(PYTHON) -c 'import json, sys; \
	    d = json.load(open(sys.argv[2])); root = sys.argv[1]; \
	    d["files"] = [root + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
	    d["model"] = root + "/" + d["model"]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO2_SRC) $@
	@echo "patched sources in $(ECO2_SRC): $(ECO2_PATCHES)"

$(ECO2_RTL): $(ECO2_DESIGN) ;

# ----------------------------------------------------------------------------
# Synthesis of the patched copy, the reference for equivalence
# ----------------------------------------------------------------------------

$(ECO2_DIR)/synth/inputs.sha: $(ECO2_DESIGN) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO2_RTL) constraints/func.sdc /opt/signoff/sdc.tcl $(SYNTH_SCRIPT) tools/tools.mk \
	    $(CELL_LIBS) $(MACRO_LIBS) --text "$(TOP) $(WINDOW_BYTES) $(TOOL_VERSIONS)"

$(ECO2_DIR)/synth/$(TOP).v: RTL_FILES := $(ECO2_RTL)
$(ECO2_DIR)/synth/$(TOP).v: $(ECO2_DIR)/synth/inputs.sha
	$(call synthesize,$(ECO2_DIR)/synth,constraints/func.sdc)

# ----------------------------------------------------------------------------
# Sign-off of release 1.3
# ----------------------------------------------------------------------------

ECO2_CONFIG := signoff/$(TOP)_eco2.toml

# Lock, design description and testbench of the patched copy, in CI
.PHONY: eco2-function
eco2-function: $(ECO2_DESIGN)
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/eco2_function -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Reference model of release 1.3
# ----------------------------------------------------------------------------

.PHONY: eco2-test-model
eco2-test-model: $(ECO2_DESIGN)
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO2_SRC)/model

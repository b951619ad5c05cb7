# ============================================================================
# releases.mk
# Releases 1.0 to 1.3 from release 1.0's frozen sources
# ============================================================================

# Read with RELEASE=1.0, ahead of eco/eco.mk, eco/spares.mk and eco/eco2.mk.
# Release 1.0 is built under build/layout from a copy of releases/1.0 in
# SOURCE_ROOT, and each ECO patches a copy of its own.

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT    := build/signoff/$(TOP)
BASE_RTL       := $(patsubst $(SOURCE_ROOT)/%,%,$(RTL_FILES))
BASE_INPUTS    := $(addprefix $(BASE_SOURCES)/,design.json $(BASE_FILES)) $(SHARED_BENCH)
RESET_X_DESIGN := $(BASE_SOURCES)/design.json
RESET_X_ROOT   := $(SOURCE_ROOT)

# $(call copy_base_sources,DIR): the frozen sources and the shared bench
# files, at the paths that they had in release 1.0's checkout
define copy_base_sources
@rm -rf $1/rtl $1/tb $1/model $1/design.json
@mkdir -p $1
@cd $(BASE_SOURCES) && cp --parents design.json $(BASE_FILES) $(CURDIR)/$1/
@cp --parents $(SHARED_BENCH) $1/
endef

# $(call name_copied_files,DIR): the copy's description names the copied
# files, so that sign-off and the simulator read them
define name_copied_files
@$(PYTHON) -c 'import json, sys; \
    root = sys.argv[1]; path = root + "/design.json"; d = json.load(open(path)); \
    d["files"] = [root + "/" + f for f in d["files"]]; \
    d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
    d["model"] = root + "/" + d["model"]; \
    json.dump(d, open(path, "w"), indent=2)' $1
endef

# ----------------------------------------------------------------------------
# Release 1.0's sources
# ----------------------------------------------------------------------------

$(SOURCE_ROOT)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(BASE_INPUTS)

$(DESIGN_JSON): $(SOURCE_ROOT)/inputs.sha
	$(call copy_base_sources,$(SOURCE_ROOT))
	$(call name_copied_files,$(SOURCE_ROOT))
	@echo "release 1.0 sources in $(SOURCE_ROOT)"

$(RTL_FILES): $(DESIGN_JSON) ;

# ----------------------------------------------------------------------------
# Layouts of the release runs
# ----------------------------------------------------------------------------

.PHONY: release-layouts signoff signoff-1.0 signoff-1.1 signoff-1.2

# Each layout, rebuilt from the committed sources, must equal that of its
# release run byte for byte: r16, r18, r21 and r25
RELEASE_LAYOUTS := runs/release_layouts.sha256

release-layouts: $(LAYOUT_DIR)/final.def build/eco1/layout/final.def build/spares/layout/final.def \
                 build/eco2/layout/final.def
	sha256sum --check --strict $(RELEASE_LAYOUTS)

# Release 1.3, read as make signoff-1.3 from the checkout's make
signoff: release-layouts
	@$(MAKE) --no-print-directory eco2-signoff

# Release 1.0 alone. The own checks read the final netlist and database, the
# clock report with the extracted wires of the hand-off's slow corner.
signoff-1.0: backend $(HANDOFF_DIR)/$(TOP)_ss.spef $(DESIGN_JSON)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks-own SCAN_NETLIST=$(LAYOUT_DIR)/final.v CLOCK_DB=$(LAYOUT_DIR)/final.odb \
	    CLOCK_WIRES=$(HANDOFF_DIR)/$(TOP)_ss.spef || status=1; \
	exit $$status

signoff-1.1: eco1-signoff

signoff-1.2: spares-signoff

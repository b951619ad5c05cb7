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
ECO2_RTL     := $(addprefix $(ECO2_SRC)/,$(BASE_RTL))

.PHONY: eco2-src eco2-synth

eco2-src:   $(ECO2_DESIGN)
eco2-synth: $(ECO2_DIR)/synth/$(TOP).v

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

$(ECO2_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(BASE_INPUTS) $(ECO2_PATCHES)

# The description is copied and patched too, since the ECO's testbench adds
# runs, and then names the copied files
$(ECO2_DESIGN): $(ECO2_SRC)/inputs.sha
	$(call copy_base_sources,$(ECO2_SRC))
	@for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	$(call name_copied_files,$(ECO2_SRC))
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
# Metal-only change on release 1.2's final database, fill included
# ----------------------------------------------------------------------------

# No placement, repair or fill step runs. The spares are wired in one
# session, the touched nets are routed in a scratch session that holds every
# other wire, and their routes are spliced into the patched DEF.
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_GATES  := eco/eco2_gates.txt
ECO2_ENV     = LAYOUT_DIR=$(ECO2_LAYOUT) SDC_FILE=$(LAYOUT_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
               ECO2_BASE_DB=$(SPARE_LAYOUT)/final.odb ECO2_GATES=$(ECO2_GATES)

.PHONY: eco2-layout
eco2-layout: $(ECO2_LAYOUT)/final.gds

# $(call eco2_stage,SCRIPT,LOG)
define eco2_stage
@echo "ECO 2 stage $1, log in $(ECO2_LAYOUT)/$2.log"
@$(ECO2_ENV) $(PNR) $1 > $(ECO2_LAYOUT)/$2.log 2>&1 || { tail -n 30 $(ECO2_LAYOUT)/$2.log; exit 1; }
endef

$(ECO2_LAYOUT)/patched.sha: $(SPARE_LAYOUT)/final.def FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ eco/eco2.tcl eco/spare_settings.tcl flow/settings.tcl $(ECO2_GATES) \
	    $(SPARE_LAYOUT)/final.odb --text "$(TOOL_VERSIONS)"

$(ECO2_LAYOUT)/patched.def: $(ECO2_LAYOUT)/patched.sha
	$(call eco2_stage,eco/eco2.tcl,eco2)
	@grep -h "^ECO 2:" $(ECO2_LAYOUT)/eco2.log

$(ECO2_LAYOUT)/touched_nets.txt: $(ECO2_LAYOUT)/patched.def ;

$(ECO2_LAYOUT)/routed.sha: $(ECO2_LAYOUT)/patched.def FORCE
	@$(STAMP) $@ eco/eco2_route.tcl flow/settings.tcl $< $(ECO2_LAYOUT)/touched_nets.txt --text "$(TOOL_VERSIONS)"

$(ECO2_LAYOUT)/routed_nets.def: $(ECO2_LAYOUT)/routed.sha
	$(call eco2_stage,eco/eco2_route.tcl,eco2_route)
	@grep -h "^ECO 2 route:\|Number of violations" $(ECO2_LAYOUT)/eco2_route.log | tail -n 2

$(ECO2_LAYOUT)/final.def: $(ECO2_LAYOUT)/routed_nets.def eco/splice_routes.py $(SPARE_LAYOUT)/final.def
	@$(PYTHON) eco/splice_routes.py --patched $(ECO2_LAYOUT)/patched.def --routed $< \
	    --touched $(ECO2_LAYOUT)/touched_nets.txt --start $(SPARE_LAYOUT)/final.def \
	    $(addprefix --lef ,$(KIT_LEFS)) --output $@ --report $(ECO2_LAYOUT)/layers.txt

$(ECO2_LAYOUT)/final.sha: $(ECO2_LAYOUT)/final.def FORCE
	@$(STAMP) $@ eco/eco2_finish.tcl flow/settings.tcl tools/route_checks.tcl $(LAYOUT_SDC) /opt/signoff/sdc.tcl \
	    $(KIT_DIR)/rcx_patterns.rules $< --text "$(TOOL_VERSIONS)"

$(ECO2_LAYOUT)/final.odb: $(ECO2_LAYOUT)/final.sha
	$(call eco2_stage,eco/eco2_finish.tcl,finish)
	@grep -h "^worst slack\|check_wiring:" $(ECO2_LAYOUT)/finish.log

$(ECO2_LAYOUT)/final.v: $(ECO2_LAYOUT)/final.odb ;

$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.odb $(GDS_INPUTS)
	$(call stream_gds,$<,$@)

# The ECO touches no chain, so release 1.2's chain list stands
$(ECO2_LAYOUT)/scan_chains.txt: $(SPARE_LAYOUT)/scan_chains.txt $(ECO2_LAYOUT)/final.odb
	cp $< $@

# ----------------------------------------------------------------------------
# Sign-off of release 1.3
# ----------------------------------------------------------------------------

ECO2_CONFIG := signoff/$(TOP)_eco2.toml

# Lock, design description, testbench and fault of the patched copy, in CI;
# the fault patch is written against the patched copy, so CI sees it apply
.PHONY: eco2-function
eco2-function: $(ECO2_DESIGN)
	signoff run $(ECO2_CONFIG) --only lock,design,bench,faults --out build/signoff/eco2_function -j $(SIGNOFF_JOBS)

ECO2_SIGNOFF_OUT := build/signoff/$(TOP)_eco2
ECO2_HANDOFF_DIR := $(ECO2_DIR)/handoff
ECO2_CHECKS_DIR  := $(ECO2_DIR)/checks
ECO2_VIEWS        = HANDOFF_LAYOUT=$(ECO2_LAYOUT) HANDOFF_DIR=$(ECO2_HANDOFF_DIR) CHECKS_DIR=$(ECO2_CHECKS_DIR)
ECO2_SPARE_CHECK  = check-spares CHECKS_DIR=$(ECO2_CHECKS_DIR) SPARE_DEF=$(ECO2_LAYOUT)/final.def \
                    SPARE_PATCH=$(ECO2_GATES) SPARE_START_DEF=$(SPARE_LAYOUT)/final.def

.PHONY: eco2-signoff eco2-checks handoff release

# The own checks read release 1.3's final netlist, database and DEF with the
# patched RTL, release 1.2's chains and the base's floorplan
eco2-checks: $(ECO2_LAYOUT)/final.gds $(ECO2_LAYOUT)/scan_chains.txt $(ECO2_DESIGN)
	@$(MAKE) --no-print-directory $(ECO2_HANDOFF_DIR)/$(TOP)_ss.spef $(ECO2_VIEWS)
	@status=0; \
	$(MAKE) -k checks-own $(ECO2_VIEWS) SCAN_NETLIST=$(ECO2_LAYOUT)/final.v \
	    SCAN_CHAINS=$(ECO2_LAYOUT)/scan_chains.txt CLOCK_DB=$(ECO2_LAYOUT)/final.odb \
	    CLOCK_WIRES=$(ECO2_HANDOFF_DIR)/$(TOP)_ss.spef HOLD_DEF=$(ECO2_LAYOUT)/final.def \
	    FINAL_DEF=$(ECO2_LAYOUT)/final.def RESET_X_SIM='$(RESET_X_SIM) --rtl-root $(ECO2_SRC)' || status=1; \
	$(PYTHON) scripts/check_floorplan.py --floorplan-def $(LAYOUT_DIR)/floorplan.def --settings flow/settings.tcl \
	    --chains $(ECO2_LAYOUT)/scan_chains.txt --def $(ECO2_LAYOUT)/final.def \
	    > $(ECO2_CHECKS_DIR)/check_floorplan.txt || status=1; \
	tail -n 1 $(ECO2_CHECKS_DIR)/check_floorplan.txt; \
	$(MAKE) $(ECO2_SPARE_CHECK) || status=1; \
	exit $$status

eco2-signoff: $(ECO2_LAYOUT)/final.gds $(ECO2_DIR)/synth/$(TOP).v $(ECO2_DESIGN)
	@status=0; \
	signoff run $(ECO2_CONFIG) --out $(ECO2_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco2-checks || status=1; \
	exit $$status

# make handoff writes the views of release 1.3, with the spare report
handoff: $(ECO2_LAYOUT)/final.gds $(ECO2_LAYOUT)/scan_chains.txt
	@$(MAKE) --no-print-directory handoff-views $(ECO2_VIEWS)
	@mkdir -p $(ECO2_CHECKS_DIR)
	@$(MAKE) --no-print-directory $(ECO2_SPARE_CHECK)
	cp $(ECO2_CHECKS_DIR)/spares.txt $(ECO2_HANDOFF_DIR)/spare_report.txt

# Every check of release 1.3 again, with nothing left open, on the layout
# that make signoff built
release:
	signoff run $(ECO2_CONFIG) --out build/signoff/release -j $(SIGNOFF_JOBS) --release

# ----------------------------------------------------------------------------
# Reference model of release 1.3
# ----------------------------------------------------------------------------

.PHONY: eco2-test-model
eco2-test-model: $(ECO2_DESIGN)
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO2_SRC)/model

# ----------------------------------------------------------------------------
# DRC windows of the change
# ----------------------------------------------------------------------------

# The windows that hold a wire of a touched net, before or after the change,
# against the windows of sign-off's DRC draws so far: make signoff's own and
# those of the --seed runs under build/signoff
DRC_DRAWS ?= $(wildcard $(ECO2_SIGNOFF_OUT)/drc build/signoff/drc_seed*/drc)

.PHONY: drc-windows
drc-windows: $(ECO2_LAYOUT)/final.def
	$(KLAYOUT_PY) scripts/drc_windows.py --start $(SPARE_LAYOUT)/final.def --final $< \
	    --touched $(ECO2_LAYOUT)/touched_nets.txt $(addprefix --draw ,$(DRC_DRAWS))

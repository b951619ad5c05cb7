# ============================================================================
# eco.mk
# Functional ECO 1, request parity, on release 1.0
# ============================================================================

# Included after releases/releases.mk. Release 1.0 stays as it is built under
# build/layout; the ECO works on copies under ECO_DIR.

ECO_DIR     := build/eco1
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/model.patch
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(BASE_RTL))

.PHONY: eco1-src eco1-synth

eco1-src:   $(ECO_DESIGN)
eco1-synth: $(ECO_DIR)/synth/$(TOP).v

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(BASE_INPUTS) $(ECO_PATCHES)

$(ECO_DESIGN): $(ECO_SRC)/inputs.sha
	$(call copy_base_sources,$(ECO_SRC))
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	$(call name_copied_files,$(ECO_SRC))
	@echo "patched sources in $(ECO_SRC): $(ECO_PATCHES)"

$(ECO_RTL): $(ECO_DESIGN) ;

# ----------------------------------------------------------------------------
# Synthesis of the patched copy, the reference for equivalence
# ----------------------------------------------------------------------------

$(ECO_DIR)/synth/inputs.sha: $(ECO_DESIGN) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_RTL) constraints/func.sdc /opt/signoff/sdc.tcl $(SYNTH_SCRIPT) tools/tools.mk \
	    $(CELL_LIBS) $(MACRO_LIBS) --text "$(TOP) $(WINDOW_BYTES) $(TOOL_VERSIONS)"

$(ECO_DIR)/synth/$(TOP).v: RTL_FILES := $(ECO_RTL)
$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth/inputs.sha
	$(call synthesize,$(ECO_DIR)/synth,constraints/func.sdc)

# ----------------------------------------------------------------------------
# Layout ECO on the repaired base database, before fill
# ----------------------------------------------------------------------------

# The base's repair, fill and GDS stages then run unchanged on the ECO's
# folder, so the ECO is repaired, filled and streamed as the base was
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_CONE   := $(ECO_LAYOUT)/cone.tcl
ECO_BASE   := $(LAYOUT_DIR)/eco.odb
ECO_ENV     = LAYOUT_DIR=$(ECO_LAYOUT) SYNTH_NETLIST=$(ECO_DIR)/synth/$(TOP).v SDC_FILE=$(LAYOUT_SDC) \
              SHIFT_SDC_FILE=$(SHIFT_SDC) ECO_BASE_DB=$(ECO_BASE) ECO_CONE=$(ECO_CONE) \
              ECO_BASE_CHAINS=$(LAYOUT_DIR)/scan_chains.txt
ECO_LEFS   := $(filter-out %tech_1x_201209.lef,$(KIT_LEFS))

.PHONY: eco1-layout
eco1-layout: $(ECO_LAYOUT)/final.gds

# $(call eco_stage,SCRIPT,LOG)
define eco_stage
@echo "ECO stage $1, log in $(ECO_LAYOUT)/$2.log"
@$(ECO_ENV) $(PNR) $1 > $(ECO_LAYOUT)/$2.log 2>&1 || { tail -n 30 $(ECO_LAYOUT)/$2.log; exit 1; }
endef

$(ECO_CONE): $(ECO_DIR)/synth/$(TOP).v $(SYNTH_NETLIST) eco/cone.py
	@mkdir -p $(@D)
	@$(PYTHON) eco/cone.py --netlist $< --base $(SYNTH_NETLIST) $(addprefix --lef ,$(ECO_LEFS)) \
	    --output 'req_data[380]' --formed 'u_format.g_entry[0].data_q[382]$$_DFF_P_/D' --tcl $@ \
	    | tee $(ECO_LAYOUT)/cone.txt

$(ECO_LAYOUT)/routed.sha: $(ECO_BASE) $(ECO_CONE) FORCE
	@$(STAMP) $@ eco/eco1.tcl eco/start.tcl eco/reroute.tcl flow/settings.tcl tools/route_checks.tcl $(LAYOUT_SDC) \
	    /opt/signoff/sdc.tcl \
	    $(KIT_DIR)/rcx_patterns.rules $(ECO_BASE) $(ECO_CONE) $(LAYOUT_DIR)/scan_chains.txt \
	    --text "$(TOOL_VERSIONS)"

$(ECO_LAYOUT)/routed.odb: $(ECO_LAYOUT)/routed.sha
	$(call eco_stage,eco/eco1.tcl,eco1)
	@grep -h "^ECO:\|^worst slack\|^Design area" $(ECO_LAYOUT)/eco1.log

$(ECO_LAYOUT)/scan_chains.txt: $(ECO_LAYOUT)/routed.odb ;

$(ECO_LAYOUT)/eco.sha: $(ECO_LAYOUT)/routed.odb FORCE
	@$(STAMP) $@ flow/eco.tcl flow/settings.tcl tools/route_checks.tcl $(LAYOUT_SDC) $(SHIFT_SDC) \
	    /opt/signoff/sdc.tcl $(KIT_DIR)/rcx_patterns.rules $< --text "$(TOOL_VERSIONS)"

$(ECO_LAYOUT)/eco.odb: $(ECO_LAYOUT)/eco.sha
	$(call eco_stage,flow/eco.tcl,eco)
	@grep -h "^Hold \|^ECO:\|^worst slack\|^Design area" $(ECO_LAYOUT)/eco.log
	@grep -h "Number of violations" $(ECO_LAYOUT)/eco.log | tail -n 1

$(ECO_LAYOUT)/final.sha: $(ECO_LAYOUT)/eco.odb FORCE
	@$(STAMP) $@ flow/finish.tcl flow/settings.tcl $< --text "$(TOOL_VERSIONS)"

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/final.sha
	$(call eco_stage,flow/finish.tcl,finish)
	@grep -h "^Fill:\|^Design area" $(ECO_LAYOUT)/finish.log

$(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.def ;

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def $(GDS_INPUTS)
	$(call stream_gds,$<,$@)

# ----------------------------------------------------------------------------
# Sign-off, own checks and views of release 1.1
# ----------------------------------------------------------------------------

ECO_CONFIG      := signoff/$(TOP)_eco1.toml
ECO_SIGNOFF_OUT := build/signoff/$(TOP)_eco1
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_CHECKS_DIR  := $(ECO_DIR)/checks
ECO_VIEWS        = HANDOFF_LAYOUT=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_HANDOFF_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR)

.PHONY: eco1-signoff eco1-checks handoff-1.1 handoff-1.0 release-1.1 release-1.0

# The own checks read the ECO's final netlist, database and DEF with the
# patched RTL, against the base's chains and floorplan, which the ECO keeps
eco1-checks: $(ECO_LAYOUT)/final.gds
	@$(MAKE) --no-print-directory $(ECO_HANDOFF_DIR)/$(TOP)_ss.spef $(ECO_VIEWS)
	@status=0; \
	$(MAKE) -k checks-own $(ECO_VIEWS) SCAN_NETLIST=$(ECO_LAYOUT)/final.v SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.txt \
	    CLOCK_DB=$(ECO_LAYOUT)/final.odb CLOCK_WIRES=$(ECO_HANDOFF_DIR)/$(TOP)_ss.spef \
	    HOLD_DEF=$(ECO_LAYOUT)/final.def FINAL_DEF=$(ECO_LAYOUT)/final.def \
	    RESET_X_SIM='$(RESET_X_SIM) --rtl-root $(ECO_SRC)' || status=1; \
	$(PYTHON) scripts/check_floorplan.py --floorplan-def $(LAYOUT_DIR)/floorplan.def --settings flow/settings.tcl \
	    --chains $(ECO_LAYOUT)/scan_chains.txt --def $(ECO_LAYOUT)/final.def \
	    > $(ECO_CHECKS_DIR)/check_floorplan.txt || status=1; \
	tail -n 1 $(ECO_CHECKS_DIR)/check_floorplan.txt; \
	exit $$status

eco1-signoff: $(ECO_LAYOUT)/final.gds $(ECO_DIR)/synth/$(TOP).v $(ECO_DESIGN)
	@status=0; \
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco1-checks || status=1; \
	exit $$status

# make handoff-1.1 and handoff-1.0 write the views of the older releases
handoff-1.1: $(ECO_LAYOUT)/final.gds
	@$(MAKE) --no-print-directory handoff-views $(ECO_VIEWS)

handoff-1.0: $(LAYOUT_DIR)/final.gds
	@$(MAKE) --no-print-directory handoff-views

release-1.1:
	signoff run $(ECO_CONFIG) --out build/signoff/release_1.1 -j $(SIGNOFF_JOBS) --release

release-1.0:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/release_1.0 -j $(SIGNOFF_JOBS) --release

# Lock, design description and testbench of the patched copy, in CI
.PHONY: eco1-function
eco1-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1_function -j $(SIGNOFF_JOBS)

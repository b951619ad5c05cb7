# ============================================================================
# spares.mk
# Spare-cell islands on release 1.1, release 1.2
# ============================================================================

# Included after eco/eco.mk. Release 1.1 stays as it is built under
# build/eco1; the islands are added to a copy of its repaired database.
# Release 2.0 places its islands with the same stage (flow/release.mk).

SPARE_DIR      ?= build/spares
SPARE_LAYOUT   := $(SPARE_DIR)/layout
SPARE_BASE     ?= $(ECO_LAYOUT)/eco.odb
SPARE_NETLIST  ?= $(ECO_DIR)/synth/$(TOP).v
SPARE_ENV       = LAYOUT_DIR=$(SPARE_LAYOUT) SYNTH_NETLIST=$(SPARE_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
                  SHIFT_SDC_FILE=$(SHIFT_SDC) SPARE_BASE_DB=$(SPARE_BASE)

.PHONY: spares-layout
spares-layout: $(SPARE_LAYOUT)/final.gds

# $(call spare_stage,SCRIPT,LOG)
define spare_stage
@echo "Spare stage $1, log in $(SPARE_LAYOUT)/$2.log"
@$(SPARE_ENV) $(PNR) $1 > $(SPARE_LAYOUT)/$2.log 2>&1 || { tail -n 30 $(SPARE_LAYOUT)/$2.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Islands on the repaired database of release 1.1, before fill
# ----------------------------------------------------------------------------

$(SPARE_LAYOUT)/eco.sha: $(SPARE_BASE) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ eco/spares.tcl eco/spare_settings.tcl eco/start.tcl eco/reroute.tcl flow/settings.tcl \
	    tools/route_checks.tcl $(LAYOUT_SDC) /opt/signoff/sdc.tcl $(KIT_DIR)/rcx_patterns.rules $(SPARE_BASE) \
	    --text "$(TOOL_VERSIONS)"

$(SPARE_LAYOUT)/eco.odb: $(SPARE_LAYOUT)/eco.sha
	$(call spare_stage,eco/spares.tcl,spares)
	@grep -h "^Spares: [0-9]\|^worst slack\|^Design area" $(SPARE_LAYOUT)/spares.log

# ----------------------------------------------------------------------------
# Fill, final views and GDS, by the base's stages
# ----------------------------------------------------------------------------

$(SPARE_LAYOUT)/final.sha: $(SPARE_LAYOUT)/eco.odb FORCE
	@$(STAMP) $@ flow/finish.tcl flow/settings.tcl $< --text "$(TOOL_VERSIONS)"

$(SPARE_LAYOUT)/final.def: $(SPARE_LAYOUT)/final.sha
	$(call spare_stage,flow/finish.tcl,finish)
	@grep -h "^Fill:\|^Design area" $(SPARE_LAYOUT)/finish.log

$(SPARE_LAYOUT)/final.odb $(SPARE_LAYOUT)/final.v: $(SPARE_LAYOUT)/final.def ;

$(SPARE_LAYOUT)/final.gds: $(SPARE_LAYOUT)/final.def $(GDS_INPUTS)
	$(call stream_gds,$<,$@)

ifeq ($(RELEASE),1.0)

# The islands join no chain, so release 1.1's chain list stands
$(SPARE_LAYOUT)/scan_chains.txt: $(ECO_LAYOUT)/scan_chains.txt $(SPARE_LAYOUT)/eco.odb
	cp $< $@

# ----------------------------------------------------------------------------
# Sign-off, own checks and views of release 1.2
# ----------------------------------------------------------------------------

SPARE_CONFIG      := signoff/$(TOP)_spares.toml
SPARE_SIGNOFF_OUT := build/signoff/$(TOP)_spares
SPARE_HANDOFF_DIR := $(SPARE_DIR)/handoff
SPARE_CHECKS_DIR  := $(SPARE_DIR)/checks
SPARE_VIEWS        = HANDOFF_LAYOUT=$(SPARE_LAYOUT) HANDOFF_DIR=$(SPARE_HANDOFF_DIR) CHECKS_DIR=$(SPARE_CHECKS_DIR)

.PHONY: spares-signoff spares-checks handoff-1.2 release-1.2

# The own checks read release 1.2's final netlist, database and DEF with
# release 1.1's RTL, chains and the base's floorplan, which both keep
spares-checks: $(SPARE_LAYOUT)/final.gds $(SPARE_LAYOUT)/scan_chains.txt $(ECO_DESIGN)
	@$(MAKE) --no-print-directory $(SPARE_HANDOFF_DIR)/$(TOP)_ss.spef $(SPARE_VIEWS)
	@status=0; \
	$(MAKE) -k checks-own $(SPARE_VIEWS) SCAN_NETLIST=$(SPARE_LAYOUT)/final.v \
	    SCAN_CHAINS=$(SPARE_LAYOUT)/scan_chains.txt CLOCK_DB=$(SPARE_LAYOUT)/final.odb \
	    CLOCK_WIRES=$(SPARE_HANDOFF_DIR)/$(TOP)_ss.spef HOLD_DEF=$(SPARE_LAYOUT)/final.def \
	    FINAL_DEF=$(SPARE_LAYOUT)/final.def RESET_X_SIM='$(RESET_X_SIM) --rtl-root $(ECO_SRC)' || status=1; \
	$(PYTHON) scripts/check_floorplan.py --floorplan-def $(LAYOUT_DIR)/floorplan.def --settings flow/settings.tcl \
	    --chains $(SPARE_LAYOUT)/scan_chains.txt --def $(SPARE_LAYOUT)/final.def \
	    > $(SPARE_CHECKS_DIR)/check_floorplan.txt || status=1; \
	tail -n 1 $(SPARE_CHECKS_DIR)/check_floorplan.txt; \
	$(MAKE) check-spares CHECKS_DIR=$(SPARE_CHECKS_DIR) SPARE_DEF=$(SPARE_LAYOUT)/final.def || status=1; \
	exit $$status

spares-signoff: $(SPARE_LAYOUT)/final.gds $(ECO_DIR)/synth/$(TOP).v $(ECO_DESIGN)
	@status=0; \
	signoff run $(SPARE_CONFIG) --out $(SPARE_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k spares-checks || status=1; \
	exit $$status

# make handoff-1.2 writes the views of release 1.2, with the spare report
handoff-1.2: $(SPARE_LAYOUT)/final.gds $(SPARE_LAYOUT)/scan_chains.txt
	@$(MAKE) --no-print-directory handoff-views $(SPARE_VIEWS)
	@mkdir -p $(SPARE_CHECKS_DIR)
	@$(MAKE) --no-print-directory check-spares CHECKS_DIR=$(SPARE_CHECKS_DIR) SPARE_DEF=$(SPARE_LAYOUT)/final.def
	cp $(SPARE_CHECKS_DIR)/spares.txt $(SPARE_HANDOFF_DIR)/spare_report.txt

# Every check of release 1.2 again, with nothing left open
release-1.2:
	signoff run $(SPARE_CONFIG) --out build/signoff/release_1.2 -j $(SIGNOFF_JOBS) --release

endif

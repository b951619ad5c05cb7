# ============================================================================
# release.mk
# Release 2.0: spare islands, sign-off, views and the older releases
# ============================================================================

# Read by the checkout's make (RELEASE=2.0), after flow/handoff.mk. The
# layout stages build the repaired database under LAYOUT_DIR; the spare
# stage of release 1.2 adds the islands, fills and streams it under
# SPARE_LAYOUT, which is the release's final layout.

SIGNOFF_CONFIG := signoff/$(TOP)_gated.toml
SIGNOFF_OUT    := $(BUILD_DIR)/signoff/$(TOP)_gated

# ----------------------------------------------------------------------------
# Spare islands by release 1.2's rule, fill and GDS
# ----------------------------------------------------------------------------

SPARE_DIR     := $(BUILD_DIR)/spares
SPARE_BASE    := $(LAYOUT_DIR)/eco.odb
SPARE_NETLIST := $(SYNTH_NETLIST)

include eco/spares.mk

FINAL_LAYOUT := $(SPARE_LAYOUT)

.PHONY: final
final: $(FINAL_LAYOUT)/final.gds $(FINAL_LAYOUT)/scan_chains.txt

# The islands join no chain
$(FINAL_LAYOUT)/scan_chains.txt: $(LAYOUT_DIR)/scan_chains.txt $(FINAL_LAYOUT)/eco.odb
	cp $< $@

# ----------------------------------------------------------------------------
# Pictures for the README
# ----------------------------------------------------------------------------

LAYOUT_PICTURE := doc/layout.png
SPARE_PICTURE  := doc/spares.png

.PHONY: layout-picture
layout-picture: $(LAYOUT_PICTURE) $(SPARE_PICTURE)

$(LAYOUT_PICTURE): $(FINAL_LAYOUT)/final.def flow/layout_picture.tcl flow/settings.tcl
	$(call layout_picture,$<,$@,0)

$(SPARE_PICTURE): $(FINAL_LAYOUT)/final.def flow/layout_picture.tcl flow/settings.tcl
	$(call layout_picture,$<,$@,1)

# ----------------------------------------------------------------------------
# Release 1.3, whose final DEF the frozen comparison reads
# ----------------------------------------------------------------------------

PARENT_DEF := build/eco2/layout/final.def

$(PARENT_DEF): FORCE
	@$(MAKE) --no-print-directory RELEASE=1.0 $@

# The pinout of release 1.3, which release 2.0 keeps (flow/pinout.tcl is
# committed, and written again only by this target)
.PHONY: pinout
pinout: $(PARENT_DEF) scripts/pinout.py
	$(PYTHON) scripts/pinout.py $(PARENT_DEF) --release 1.3 > $(PINOUT)

# ----------------------------------------------------------------------------
# Template SRAM input paths of releases 1.3 and 2.0
# ----------------------------------------------------------------------------

# Both layouts on one extraction, so that their paths compare stage by stage
MACRO_PATHS_DIR := $(BUILD_DIR)/macro_paths

.PHONY: macro-paths
macro-paths: final $(PARENT_DEF) scripts/macro_paths.tcl
	@mkdir -p $(MACRO_PATHS_DIR)
	@for layout in 2.0:$(FINAL_LAYOUT)/final.odb 1.3:$(PARENT_DEF); do \
	  release=$${layout%%:*}; \
	  PATHS_DB=$${layout#*:} PATHS_CORNER=ss PATHS_REPORT=$(MACRO_PATHS_DIR)/release_$$release.rpt \
	    timeout 1800 $(PNR) scripts/macro_paths.tcl > $(MACRO_PATHS_DIR)/release_$$release.log 2>&1 \
	    || { tail -n 20 $(MACRO_PATHS_DIR)/release_$$release.log; exit 1; }; \
	  echo "release $$release:"; sed -n '2,/^Startpoint/p' $(MACRO_PATHS_DIR)/release_$$release.rpt | grep -v "^Startpoint"; \
	done

# ----------------------------------------------------------------------------
# Sign-off and own checks
# ----------------------------------------------------------------------------

RELEASE_VIEWS = HANDOFF_LAYOUT=$(FINAL_LAYOUT)
SPARE_REPORT  = check-spares SPARE_DEF=$(FINAL_LAYOUT)/final.def

.PHONY: signoff release-checks handoff release

# The own checks read the final netlist, database and DEF, the chains and
# the floorplan, and the clock report the hand-off's extracted wires
release-checks: final
	@$(MAKE) --no-print-directory $(HANDOFF_DIR)/$(TOP)_ss.spef $(RELEASE_VIEWS)
	@status=0; \
	$(MAKE) -k checks-own $(RELEASE_VIEWS) SCAN_NETLIST=$(FINAL_LAYOUT)/final.v \
	    SCAN_CHAINS=$(FINAL_LAYOUT)/scan_chains.txt CLOCK_DB=$(FINAL_LAYOUT)/final.odb \
	    CLOCK_WIRES=$(HANDOFF_DIR)/$(TOP)_ss.spef HOLD_DEF=$(FINAL_LAYOUT)/final.def \
	    FINAL_DEF=$(FINAL_LAYOUT)/final.def || status=1; \
	$(PYTHON) scripts/check_floorplan.py --floorplan-def $(LAYOUT_DIR)/floorplan.def --settings flow/settings.tcl \
	    --chains $(FINAL_LAYOUT)/scan_chains.txt --def $(FINAL_LAYOUT)/final.def \
	    > $(CHECKS_DIR)/check_floorplan.txt || status=1; \
	tail -n 1 $(CHECKS_DIR)/check_floorplan.txt; \
	$(MAKE) $(SPARE_REPORT) || status=1; \
	exit $$status

# Release 2.0 from its sources to GDS, sign-off and the own checks
signoff: final $(SYNTH_NETLIST) $(PARENT_DEF) layout-picture
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k release-checks || status=1; \
	exit $$status

# The views of release 2.0, with the spare report
handoff: final
	@$(MAKE) --no-print-directory handoff-views $(RELEASE_VIEWS)
	@$(MAKE) --no-print-directory $(SPARE_REPORT)
	cp $(CHECKS_DIR)/spares.txt $(HANDOFF_DIR)/spare_report.txt

# The DRC windows of sign-off's draws so far, make signoff's own and those
# of the --seed runs under BUILD_DIR/signoff, against the whole die
DRC_DRAWS ?= $(wildcard $(SIGNOFF_OUT)/drc $(BUILD_DIR)/signoff/drc_seed*/drc)

MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
              $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

.PHONY: drc-windows
drc-windows: $(FINAL_LAYOUT)/final.def
	$(KLAYOUT_PY) scripts/drc_windows.py --final $< $(addprefix --draw ,$(DRC_DRAWS)) \
	    $(addprefix --macro-lef ,$(MACRO_LEFS))

# Every check again, with nothing left open, on the layout that make signoff
# built
release:
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD_DIR)/signoff/release -j $(SIGNOFF_JOBS) --release

# ----------------------------------------------------------------------------
# Releases 1.0 to 1.3
# ----------------------------------------------------------------------------

# Their targets are read with RELEASE=1.0; make signoff-1.3, handoff-1.3,
# release-1.3 and drc-windows-1.3 are that make's signoff, handoff, release
# and drc-windows
OLDER_TARGETS := release-layouts signoff-1.0 signoff-1.1 signoff-1.2 handoff-1.0 handoff-1.1 handoff-1.2 \
                 release-1.0 release-1.1 release-1.2 eco1-function eco2-function eco2-test-model \
                 eco1-layout spares-layout eco2-layout

.PHONY: $(OLDER_TARGETS) signoff-1.3 handoff-1.3 release-1.3 drc-windows-1.3

$(OLDER_TARGETS):
	@$(MAKE) --no-print-directory RELEASE=1.0 $@

signoff-1.3 handoff-1.3 release-1.3 drc-windows-1.3:
	@$(MAKE) --no-print-directory RELEASE=1.0 $(@:-1.3=)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Release 2.0 through placement with its checks; of the older releases, the
# testbench runs and faults of releases 1.1 and 1.3
.PHONY: ci
ci: test-model signoff-function macro-activity layout check-flow-faults equiv-placed signoff-early \
    check-spares-case check-scan-shift check-reset-x check-faults-own
	@$(MAKE) --no-print-directory RELEASE=1.0 eco1-function eco2-function

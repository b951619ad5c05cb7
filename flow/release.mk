# ============================================================================
# release.mk
# Release 2.1: spare islands, sign-off and views
# ============================================================================

# Read after flow/handoff.mk. The layout stages build the repaired database
# under LAYOUT_DIR; the spare stage adds the islands, fills and streams it
# under SPARE_LAYOUT, which is the release's final layout.

SIGNOFF_CONFIG := signoff/$(TOP)_gated.toml
SIGNOFF_OUT    := $(BUILD_DIR)/signoff/$(TOP)_gated

# ----------------------------------------------------------------------------
# Spare islands, fill and GDS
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
# Interface kept from release 2.0
# ----------------------------------------------------------------------------

# The frozen comparison reads the outline, rows, pins and macros of release
# 2.0's final DEF (run r29), kept in releases/2.0/interface.def. flow/pinout.tcl
# holds the same pins for the layout. Both are committed; RELEASE_DEF names a
# final DEF of release 2.0 built at the commit that the README gives.
FROZEN_DEF := releases/2.0/interface.def

# flow/pinout.tcl, written from release 1.3's final DEF (PINOUT_DEF, built at
# the commit that the README gives)
.PHONY: pinout interface-def
pinout:
	@test -n "$(PINOUT_DEF)" || { echo "pinout: set PINOUT_DEF to release 1.3's final DEF"; exit 1; }
	$(PYTHON) scripts/pinout.py $(PINOUT_DEF) --release 1.3 > $(PINOUT)

interface-def:
	@test -n "$(RELEASE_DEF)" || { echo "interface-def: set RELEASE_DEF to release 2.0's final DEF"; exit 1; }
	$(PYTHON) scripts/interface_def.py $(RELEASE_DEF) --release 2.0 --run r29 \
	    --macro fakeram_256x128 --macro fakeregfile_128x64 > $(FROZEN_DEF)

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

# Release 2.1 from its sources to GDS, sign-off and the own checks
signoff: final $(SYNTH_NETLIST) layout-picture
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k release-checks || status=1; \
	exit $$status

# The views of release 2.1, with the spare report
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
# Continuous integration
# ----------------------------------------------------------------------------

# Release 2.1 through placement with its checks
.PHONY: ci
ci: test-model signoff-function macro-activity layout check-flow-faults equiv-placed signoff-early \
    check-spares-case check-scan-shift check-reset-x check-mask-edge check-faults-own

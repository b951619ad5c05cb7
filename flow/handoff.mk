# ============================================================================
# handoff.mk
# Views of the final layout for the chip
# ============================================================================

# Included after flow/backend.mk and scripts/checks.mk, whose LAYOUT_DIR,
# SHIFT_SDC, CHECKS_DIR and CHECKS_MAKE it uses.

HANDOFF_DIR     := build/handoff
HANDOFF_DB      := $(LAYOUT_DIR)/final.odb
HANDOFF_SDC     := $(HANDOFF_DIR)/views.sdc
HANDOFF_THREADS := 4
HANDOFF_ENV      = LAYOUT_DIR=$(LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) \
                   HANDOFF_SDC=$(HANDOFF_SDC)
HANDOFF_INPUTS  := $(HANDOFF_DB) flow/handoff.tcl flow/settings.tcl
CORNER_INPUTS   := $(HANDOFF_INPUTS) $(HANDOFF_SDC) /opt/signoff/sdc.tcl

HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef \
                   _func.sdc _shift.sdc) \
                 $(HANDOFF_DIR)/scan_chains.txt $(HANDOFF_DIR)/clock_report.txt

.PHONY: handoff

handoff: $(HANDOFF_FILES)
	@ls -l $^

$(HANDOFF_DIR):
	@mkdir -p $@

# $(call handoff_session,STEP)
define handoff_session
@echo "hand-off step $1, log in $(HANDOFF_DIR)/$1.log"
@$(HANDOFF_ENV) HANDOFF_STEP=$1 $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/$1.log 2>&1 \
    || { tail -n 30 $(HANDOFF_DIR)/$1.log; exit 1; }
endef

$(HANDOFF_DIR)/%: PNR_THREADS = $(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Layout, abstract and netlist
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/$(TOP).gds: $(LAYOUT_DIR)/final.gds | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v &: $(HANDOFF_INPUTS) | $(HANDOFF_DIR)
	$(call handoff_session,abstract)

# ----------------------------------------------------------------------------
# Parasitics and timing models, one session per corner
# ----------------------------------------------------------------------------

# Each session waits for the one before, so that one runs at a time

# The timing model counts the clock port's driving cell into every arc, so
# the views are written from a copy of the constraints without one
$(HANDOFF_SDC): $(LAYOUT_SDC) | $(HANDOFF_DIR)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/$(TOP)_ss.lib $(HANDOFF_DIR)/$(TOP)_ss.spef &: $(CORNER_INPUTS) \
                                                             | $(HANDOFF_DIR)/$(TOP).lef
	$(call handoff_session,ss)

$(HANDOFF_DIR)/$(TOP)_ff.lib $(HANDOFF_DIR)/$(TOP)_ff.spef &: $(CORNER_INPUTS) \
                                                             | $(HANDOFF_DIR)/$(TOP)_ss.lib
	$(call handoff_session,ff)

# ----------------------------------------------------------------------------
# Constraints, scan chains and clock report
# ----------------------------------------------------------------------------

# Written by the layout tool from each mode's constraints on the built tree,
# with the port budgets' clock arrivals as figures
$(HANDOFF_DIR)/$(TOP)_func.sdc: $(CORNER_INPUTS) $(LAYOUT_SDC) | $(HANDOFF_DIR)/$(TOP)_ff.lib
	$(call handoff_session,func)

$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(CORNER_INPUTS) $(SHIFT_SDC) | $(HANDOFF_DIR)/$(TOP)_func.sdc
	$(call handoff_session,shift)

$(HANDOFF_DIR)/scan_chains.txt: $(LAYOUT_DIR)/scan_chains.txt | $(HANDOFF_DIR)
	cp $< $@

# The clock report of the final database with its extracted wires. A
# failing report is written all the same, and its verdict is shown.
$(HANDOFF_DIR)/clock_report.txt: $(HANDOFF_DB) $(HANDOFF_DIR)/$(TOP)_ss.spef
	@rm -f $(CHECKS_DIR)/clock_report.txt
	-@$(CHECKS_MAKE) check-clock CLOCK_DB=$(HANDOFF_DB) CLOCK_WIRES=$(HANDOFF_DIR)/$(TOP)_ss.spef
	cp $(CHECKS_DIR)/clock_report.txt $@
	@grep "^clock_report " $@

# ============================================================================
# handoff.mk
# Views of the final layout for the chip
# ============================================================================

# Included after flow/backend.mk and scripts/checks.mk, whose LAYOUT_DIR,
# SHIFT_SDC, CHECKS_DIR, CHECKS_MAKE, FAULTS_DIR and expect_fault it uses.

HANDOFF_DIR     := $(BUILD_DIR)/handoff
HANDOFF_LAYOUT  := $(LAYOUT_DIR)
HANDOFF_DB      := $(HANDOFF_LAYOUT)/final.odb
HANDOFF_SDC     := $(HANDOFF_DIR)/views.sdc
HANDOFF_THREADS := 4
HANDOFF_ENV      = LAYOUT_DIR=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) \
                   HANDOFF_SDC=$(HANDOFF_SDC)
HANDOFF_INPUTS  := $(HANDOFF_DB) flow/handoff.tcl flow/settings.tcl
CORNER_INPUTS   := $(HANDOFF_INPUTS) $(HANDOFF_SDC) /opt/signoff/sdc.tcl

MODE_CORNERS  := func_ss func_ff shift_ss shift_ff
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef \
                   $(addsuffix .sdc,$(addprefix _,$(MODE_CORNERS)))) \
                 $(addprefix $(HANDOFF_DIR)/,scan_chains.txt clock_report.txt clock_summary.txt port_timing.txt \
                   sdc_figures.txt)

.PHONY: handoff-views check-abstract fault-abstract fault-port-timing fault-sdc-figures

# The views of the layout in HANDOFF_LAYOUT, written to HANDOFF_DIR
handoff-views: $(HANDOFF_FILES) check-abstract fault-abstract fault-port-timing fault-sdc-figures
	@ls -l $(HANDOFF_FILES)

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

# The netlist is the one that the fill stage wrote beside the DEF that
# sign-off reads, and that the scan shift simulation ran on
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_LAYOUT)/final.gds | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_LAYOUT)/final.v | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/abstract_whole.lef &: $(HANDOFF_INPUTS) | $(HANDOFF_DIR)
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

# Each mode's constraints at each corner, with the reference registers'
# clock arrivals written as figures, then read back against the slack of
# the constraints that they came from
# $(call sdc_view,MODE,CORNER,SDC,AFTER)
define sdc_view
$(HANDOFF_DIR)/$(TOP)_$1_$2.sdc $(HANDOFF_DIR)/sdc_$1_$2_slack.txt &: $(CORNER_INPUTS) $3 \
        $(HANDOFF_DIR)/$(TOP)_$2.spef | $4
	$$(call handoff_session,$1_$2)
endef

$(eval $(call sdc_view,func,ss,$(LAYOUT_SDC),$(HANDOFF_DIR)/$(TOP)_ff.lib))
$(eval $(call sdc_view,func,ff,$(LAYOUT_SDC),$(HANDOFF_DIR)/$(TOP)_func_ss.sdc))
$(eval $(call sdc_view,shift,ss,$(SHIFT_SDC),$(HANDOFF_DIR)/$(TOP)_func_ff.sdc))
$(eval $(call sdc_view,shift,ff,$(SHIFT_SDC),$(HANDOFF_DIR)/$(TOP)_shift_ss.sdc))

READ_SDC = $(HANDOFF_ENV) HANDOFF_STEP=$1_read $(PNR) flow/handoff.tcl

$(HANDOFF_DIR)/sdc_figures.txt: $(addprefix $(HANDOFF_DIR)/$(TOP)_,$(addsuffix .sdc,$(MODE_CORNERS)))
	@rm -f $@.part
	@for step in $(MODE_CORNERS); do \
	    $(call READ_SDC,$${step}) > $(HANDOFF_DIR)/$${step}_read.log 2>&1; status=$$?; \
	    grep -h "sdc_figures" $(HANDOFF_DIR)/$${step}_read.log | tee -a $@.part; \
	    if [ $$status -ne 0 ]; then tail -n 5 $(HANDOFF_DIR)/$${step}_read.log; exit 1; fi; \
	done
	@mv $@.part $@

# Every input delay of one file read 10 ps late, as a misread arrival would be
fault-sdc-figures: PNR_THREADS = $(HANDOFF_THREADS)
fault-sdc-figures: $(HANDOFF_DIR)/sdc_figures.txt
	@rm -rf $(FAULTS_DIR)/sdc-figures && mkdir -p $(FAULTS_DIR)/sdc-figures
	@$(PYTHON) tests/cases/sdc_figures/shift_inputs.py $(HANDOFF_DIR)/$(TOP)_func_ss.sdc \
	    $(FAULTS_DIR)/sdc-figures/fault.sdc --ps 10
	$(call expect_fault,sdc-figures,\
	    $(call READ_SDC,func_ss),\
	    HANDOFF_CHECK_SDC=$(FAULTS_DIR)/sdc-figures/fault.sdc $(call READ_SDC,func_ss))

$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_LAYOUT)/scan_chains.txt | $(HANDOFF_DIR)
	cp $< $@

# The clock report of the final database with its extracted wires, and its
# summary by interface and macro store. A failing report is written all the
# same, and its verdict is shown.
$(HANDOFF_DIR)/clock_report.txt $(HANDOFF_DIR)/clock_summary.txt &: $(HANDOFF_DB) $(HANDOFF_DIR)/$(TOP)_ss.spef \
        scripts/clock_arrivals.tcl scripts/clock_report.py
	@rm -f $(CHECKS_DIR)/clock_report.txt $(CHECKS_DIR)/clock_summary.txt
	-@$(CHECKS_MAKE) check-clock CLOCK_DB=$(HANDOFF_DB) CLOCK_WIRES=$(HANDOFF_DIR)/$(TOP)_ss.spef
	cp $(CHECKS_DIR)/clock_report.txt $(CHECKS_DIR)/clock_summary.txt $(HANDOFF_DIR)/
	@grep "^clock_report " $(HANDOFF_DIR)/clock_report.txt

# ----------------------------------------------------------------------------
# Port figures of the timing models
# ----------------------------------------------------------------------------

# Setup, hold and clock-to-output by interface at SS and FF, with the check
# that the fast view holds fast delays
PORT_TIMING = $(PYTHON) scripts/port_timing.py --slow $(HANDOFF_DIR)/$(TOP)_ss.lib

$(HANDOFF_DIR)/port_timing.txt: $(HANDOFF_DIR)/$(TOP)_ss.lib $(HANDOFF_DIR)/$(TOP)_ff.lib scripts/port_timing.py
	@$(PORT_TIMING) --fast $(HANDOFF_DIR)/$(TOP)_ff.lib --table $@ | tee $(HANDOFF_DIR)/port_timing_check.txt

# The slow view relabelled as the fast one, as a session with both corners
# loaded would write it
fault-port-timing: $(HANDOFF_DIR)/$(TOP)_ss.lib $(HANDOFF_DIR)/$(TOP)_ff.lib
	@rm -rf $(FAULTS_DIR)/port-timing && mkdir -p $(FAULTS_DIR)/port-timing
	@$(PYTHON) tests/cases/port_timing/slow_as_fast.py $< $(FAULTS_DIR)/port-timing/fault_ff.lib
	$(call expect_fault,port-timing,\
	    $(PORT_TIMING) --fast $(HANDOFF_DIR)/$(TOP)_ff.lib --table $(FAULTS_DIR)/port-timing/clean.rst,\
	    $(PORT_TIMING) --fast $(FAULTS_DIR)/port-timing/fault_ff.lib --table $(FAULTS_DIR)/port-timing/fault.rst)

# ----------------------------------------------------------------------------
# Abstract against the pin plan
# ----------------------------------------------------------------------------

CHECK_ABSTRACT = $(PYTHON) scripts/check_abstract.py --netlist $(HANDOFF_DIR)/$(TOP).v

check-abstract: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v
	@$(CHECK_ABSTRACT) --lef $(HANDOFF_DIR)/$(TOP).lef | tee $(HANDOFF_DIR)/check_abstract.txt

# A result pin moved to the north edge, a header pin moved to M5, and the
# abstract as written before its M9 obstruction is dropped
fault-abstract: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/abstract_whole.lef $(HANDOFF_DIR)/$(TOP).v
	@rm -rf $(FAULTS_DIR)/abstract-edge $(FAULTS_DIR)/abstract-layer
	@mkdir -p $(FAULTS_DIR)/abstract-edge $(FAULTS_DIR)/abstract-layer
	@$(PYTHON) tests/cases/abstract/move_pin.py $< $(FAULTS_DIR)/abstract-edge/fault.lef --pin res_valid --edge north
	@$(PYTHON) tests/cases/abstract/move_pin.py $< $(FAULTS_DIR)/abstract-layer/fault.lef --pin hdr_valid --layer M5
	$(call expect_fault,abstract-edge,\
	    $(CHECK_ABSTRACT) --lef $<,\
	    $(CHECK_ABSTRACT) --lef $(FAULTS_DIR)/abstract-edge/fault.lef)
	$(call expect_fault,abstract-layer,\
	    $(CHECK_ABSTRACT) --lef $<,\
	    $(CHECK_ABSTRACT) --lef $(FAULTS_DIR)/abstract-layer/fault.lef)
	@rm -rf $(FAULTS_DIR)/abstract-supply && mkdir -p $(FAULTS_DIR)/abstract-supply
	$(call expect_fault,abstract-supply,\
	    $(CHECK_ABSTRACT) --lef $<,\
	    $(CHECK_ABSTRACT) --lef $(HANDOFF_DIR)/abstract_whole.lef)

# ============================================================================
# checks.mk
# The project's own checks beside sign-off
# ============================================================================

# The Makefile sets PYTHON and FLOW_HOME, and tools/tools.mk sets PNR,
# PNR_THREADS and sim_check, before this file is included. Each check prints
# its items and ends in a line "NAME PASS" or "NAME FAIL" with its status.

CHECKS_DIR     := $(BUILD_DIR)/checks
CHECK_THREADS  := 4
CHECK_LAYOUT   := $(LAYOUT_DIR)

# Views under test: the placed netlist until the final one exists, the
# database after the clock tree, and the final DEF
SCAN_NETLIST   ?= $(CHECK_LAYOUT)/placed.v
SCAN_CHAINS    ?= $(CHECK_LAYOUT)/scan_chains.txt
CLOCK_DB       ?= $(CHECK_LAYOUT)/cts.odb
CLOCK_WIRES    ?= placement
HOLD_DEF       ?= $(CHECK_LAYOUT)/final.def
FINAL_DEF      ?= $(CHECK_LAYOUT)/final.def
FLOORPLAN_DEF  ?= $(CHECK_LAYOUT)/floorplan.def

# A placed DEF that passes the area checks, as the clean input of their faults
FAULT_BASE_DEF ?= $(CHECK_LAYOUT)/placed.def

# Sub-makes read the same top makefile as this run
CHECKS_MAKE    := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

MACRO_MODELS   := tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv
CHECK_LEF_DIR  := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS     := $(addprefix --lef $(CHECK_LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef \
                    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                    fakeram_256x128.lef fakeregfile_128x64.lef)

SCAN_SHIFT_SIM  = $(PYTHON) scripts/scan_shift_sim.py --simulate "$(call sim_check,scan_shift_tb)" \
                  $(addprefix --macro-model ,$(MACRO_MODELS))
RESET_X_DESIGN ?= design.json
RESET_X_ROOT   ?= .
RESET_X_SIM     = $(PYTHON) scripts/reset_x_sim.py --simulate "$(call sim_check,reset_x_tb)" \
                  $(addprefix --macro-model ,$(MACRO_MODELS)) --design $(RESET_X_DESIGN) --rtl-root $(RESET_X_ROOT)

MASK_EDGE_DESIGN ?= design.json
MASK_EDGE_ROOT   ?= .
MASK_EDGE_SIM     = $(PYTHON) scripts/mask_edge_sim.py --simulate "$(call sim_check,mask_edge_tb)" \
                    $(addprefix --macro-model ,$(MACRO_MODELS)) --design $(MASK_EDGE_DESIGN) --rtl-root $(MASK_EDGE_ROOT)

.PHONY: checks-own check-scan-shift check-reset-x check-mask-edge check-clock check-hold-buffers check-slvt \
        check-utilization check-faults-own

checks-own:
	@failed=""; \
	for check in scan-shift reset-x clock hold-buffers slvt utilization; do \
	    $(CHECKS_MAKE) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-own FAIL:$$failed"; exit 1; fi; \
	echo "checks-own PASS"

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

check-scan-shift:
	@mkdir -p $(CHECKS_DIR)
	@$(SCAN_SHIFT_SIM) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS_DIR)/scan_shift \
	    | tee $(CHECKS_DIR)/scan_shift.txt

# ----------------------------------------------------------------------------
# Control outputs after reset, four-state RTL
# ----------------------------------------------------------------------------

check-reset-x:
	@mkdir -p $(CHECKS_DIR)
	@$(RESET_X_SIM) --out $(CHECKS_DIR)/reset_x | tee $(CHECKS_DIR)/reset_x.txt

# ----------------------------------------------------------------------------
# Lookup-enable mask of a queued header against a ring reset
# ----------------------------------------------------------------------------

check-mask-edge:
	@mkdir -p $(CHECKS_DIR)
	@$(MASK_EDGE_SIM) --out $(CHECKS_DIR)/mask_edge | tee $(CHECKS_DIR)/mask_edge.txt

# ----------------------------------------------------------------------------
# Clock insertion and skew at SS and FF
# ----------------------------------------------------------------------------

# $(call clock_arrivals,DB,OUT_DIR): one layout session per corner
define clock_arrivals
@rm -rf $2 && mkdir -p $2
@for corner in ss ff; do \
    CLOCK_DB=$1 CLOCK_CORNER=$$corner CLOCK_ARRIVALS=$2/arrivals_$$corner.tsv CLOCK_PARASITICS=$(CLOCK_WIRES) \
    timeout 1800 $(PNR) scripts/clock_arrivals.tcl > $2/arrivals_$$corner.log 2>&1 \
    || { grep -h "ERROR\|^Error" $2/arrivals_$$corner.log | tail -n 5 || true; \
         echo "FAIL arrivals: layout session at $$corner on $1"; echo "clock_report FAIL"; exit 1; }; \
    tail -n 1 $2/arrivals_$$corner.log; \
done
endef

check-clock: PNR_THREADS = $(CHECK_THREADS)
check-clock:
	$(call clock_arrivals,$(CLOCK_DB),$(CHECKS_DIR)/clock)
	@$(PYTHON) scripts/clock_report.py --arrivals $(CHECKS_DIR)/clock/arrivals_ss.tsv \
	    --arrivals $(CHECKS_DIR)/clock/arrivals_ff.tsv --report $(CHECKS_DIR)/clock_report.txt \
	    --summary $(CHECKS_DIR)/clock_summary.txt

# ----------------------------------------------------------------------------
# Hold buffers, SLVT share and utilization
# ----------------------------------------------------------------------------

check-hold-buffers:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/hold_buffers.py --def $(HOLD_DEF) $(CHECK_LEFS) | tee $(CHECKS_DIR)/hold_buffers.txt

check-slvt:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/slvt_share.py --def $(FINAL_DEF) $(CHECK_LEFS) | tee $(CHECKS_DIR)/slvt_share.txt

check-utilization:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/check_utilization.py --def $(FINAL_DEF) --floorplan-def $(FLOORPLAN_DEF) $(CHECK_LEFS) \
	    | tee $(CHECKS_DIR)/utilization.txt

# ----------------------------------------------------------------------------
# Spare-cell islands of release 1.2
# ----------------------------------------------------------------------------

# The final DEF of release 1.2, with the islands that layout added
SPARE_DEF      ?= build/spares/layout/final.def
SPARE_SETTINGS ?= eco/spare_settings.tcl

# A layout with spares wired in metal is checked against its gate-level patch,
# with the layout before the change for the nets that the patch names
SPARE_PATCH     ?=
SPARE_START_DEF ?=
SPARE_PATCH_ARGS = $(if $(SPARE_PATCH),--patch $(SPARE_PATCH) --start-def $(SPARE_START_DEF))

.PHONY: check-spares check-spares-case

check-spares:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/check_spares.py --def $(SPARE_DEF) --settings $(SPARE_SETTINGS) $(CHECK_LEFS) \
	    $(SPARE_PATCH_ARGS) --json $(CHECKS_DIR)/spares.json | tee $(CHECKS_DIR)/spares.txt

# ----------------------------------------------------------------------------
# Macro port accesses on the workload, for the power plan
# ----------------------------------------------------------------------------

.PHONY: macro-activity
macro-activity:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/macro_activity.py --simulate "$(call sim_check,galliwasp_kgu_tb) --top macro_activity" \
	    $(addprefix --macro-model ,$(MACRO_MODELS)) --design $(DESIGN_JSON) --out $(CHECKS_DIR)/macro_activity \
	    --json $(CHECKS_DIR)/macro_activity.json | tee $(CHECKS_DIR)/macro_activity.txt

# ============================================================================
# Faults: each check passes on a clean input and fails on a broken copy
# ============================================================================

FAULTS_DIR := $(CHECKS_DIR)/faults

# $(call expect_fault,NAME,CLEAN_COMMAND,FAULT_COMMAND)
define expect_fault
@if ! $2 > $(FAULTS_DIR)/$1/clean.txt 2>&1; then \
    tail -n 5 $(FAULTS_DIR)/$1/clean.txt; echo "fault $1: the check fails on its clean input"; exit 1; fi
@if $3 > $(FAULTS_DIR)/$1/fault.txt 2>&1; then \
    tail -n 5 $(FAULTS_DIR)/$1/fault.txt; echo "fault $1: not caught"; exit 1; fi
@grep -h "^FAIL" $(FAULTS_DIR)/$1/fault.txt | head -n 3
@echo "fault $1: caught"
endef

OWN_FAULTS := scan-shift reset-x mask-edge clock hold-buffers slvt utilization

.PHONY: $(addprefix fault-,$(OWN_FAULTS))

check-faults-own:
	@failed=""; \
	for fault in $(OWN_FAULTS); do \
	    $(CHECKS_MAKE) fault-$$fault || failed="$$failed $$fault"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-faults-own FAIL:$$failed"; exit 1; fi; \
	echo "check-faults-own PASS: $(words $(OWN_FAULTS)) faults caught"

# Two scan inputs of one chain swapped, which cuts the chain short
fault-scan-shift:
	@rm -rf $(FAULTS_DIR)/scan-shift && mkdir -p $(FAULTS_DIR)/scan-shift
	@$(PYTHON) tests/cases/scan_shift/break_chain.py $(SCAN_NETLIST) $(FAULTS_DIR)/scan-shift/broken.v \
	    --chains $(SCAN_CHAINS)
	$(call expect_fault,scan-shift,\
	    $(SCAN_SHIFT_SIM) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(FAULTS_DIR)/scan-shift/clean,\
	    $(SCAN_SHIFT_SIM) --netlist $(FAULTS_DIR)/scan-shift/broken.v --chains $(SCAN_CHAINS) \
	        --out $(FAULTS_DIR)/scan-shift/fault)

# res_valid without its reset, in a patched copy of the RTL
fault-reset-x:
	@rm -rf $(FAULTS_DIR)/reset-x && mkdir -p $(FAULTS_DIR)/reset-x/copy
	@cp -r rtl $(FAULTS_DIR)/reset-x/copy/
	@patch -s -p1 -d $(FAULTS_DIR)/reset-x/copy < tests/cases/reset_x/res_valid_no_reset.patch
	$(call expect_fault,reset-x,\
	    $(RESET_X_SIM) --out $(FAULTS_DIR)/reset-x/clean,\
	    $(RESET_X_SIM) --rtl-root $(FAULTS_DIR)/reset-x/copy --out $(FAULTS_DIR)/reset-x/fault)

# The lookup-enable mask of a queued header read one edge late
fault-mask-edge:
	@rm -rf $(FAULTS_DIR)/mask-edge && mkdir -p $(FAULTS_DIR)/mask-edge/copy
	@cp -r rtl $(FAULTS_DIR)/mask-edge/copy/
	@patch -s -p1 -d $(FAULTS_DIR)/mask-edge/copy < tests/cases/faults/mask_read_late.patch
	$(call expect_fault,mask-edge,\
	    $(MASK_EDGE_SIM) --out $(FAULTS_DIR)/mask-edge/clean,\
	    $(MASK_EDGE_SIM) --rtl-root $(FAULTS_DIR)/mask-edge/copy --out $(FAULTS_DIR)/mask-edge/fault)

# One template SRAM clock pin late, in tables that otherwise meet the caps
fault-clock:
	@rm -rf $(FAULTS_DIR)/clock && mkdir -p $(FAULTS_DIR)/clock
	@$(PYTHON) tests/cases/clock_report/make_tables.py $(FAULTS_DIR)/clock
	$(call expect_fault,clock,\
	    $(PYTHON) scripts/clock_report.py --arrivals $(FAULTS_DIR)/clock/clean_ss.tsv \
	        --arrivals $(FAULTS_DIR)/clock/clean_ff.tsv --report $(FAULTS_DIR)/clock/clean_report.txt \
	        --summary $(FAULTS_DIR)/clock/clean_summary.txt,\
	    $(PYTHON) scripts/clock_report.py --arrivals $(FAULTS_DIR)/clock/fault_ss.tsv \
	        --arrivals $(FAULTS_DIR)/clock/fault_ff.tsv --report $(FAULTS_DIR)/clock/fault_report.txt \
	        --summary $(FAULTS_DIR)/clock/fault_summary.txt)

# Hold buffers added to 12% of the cell area
fault-hold-buffers:
	@rm -rf $(FAULTS_DIR)/hold-buffers && mkdir -p $(FAULTS_DIR)/hold-buffers
	@$(PYTHON) tests/cases/hold_buffers/add_hold_cells.py $(FAULT_BASE_DEF) \
	    $(FAULTS_DIR)/hold-buffers/fault.def $(CHECK_LEFS)
	$(call expect_fault,hold-buffers,\
	    $(PYTHON) scripts/hold_buffers.py --def $(FAULT_BASE_DEF) $(CHECK_LEFS),\
	    $(PYTHON) scripts/hold_buffers.py --def $(FAULTS_DIR)/hold-buffers/fault.def $(CHECK_LEFS))

# Half of the RVT cells made SLVT
fault-slvt:
	@rm -rf $(FAULTS_DIR)/slvt && mkdir -p $(FAULTS_DIR)/slvt
	@$(PYTHON) tests/cases/slvt_share/swap_vt.py $(FAULT_BASE_DEF) $(FAULTS_DIR)/slvt/fault.def
	$(call expect_fault,slvt,\
	    $(PYTHON) scripts/slvt_share.py --def $(FAULT_BASE_DEF) $(CHECK_LEFS),\
	    $(PYTHON) scripts/slvt_share.py --def $(FAULTS_DIR)/slvt/fault.def $(CHECK_LEFS))

# A die 20 um wider than the floorplan's
fault-utilization:
	@rm -rf $(FAULTS_DIR)/utilization && mkdir -p $(FAULTS_DIR)/utilization
	@$(PYTHON) tests/cases/utilization/grow_die.py $(FAULT_BASE_DEF) $(FAULTS_DIR)/utilization/fault.def
	$(call expect_fault,utilization,\
	    $(PYTHON) scripts/check_utilization.py --def $(FAULT_BASE_DEF) --floorplan-def $(FLOORPLAN_DEF) $(CHECK_LEFS),\
	    $(PYTHON) scripts/check_utilization.py --def $(FAULTS_DIR)/utilization/fault.def \
	        --floorplan-def $(FLOORPLAN_DEF) $(CHECK_LEFS))

# ----------------------------------------------------------------------------
# Spares case: the committed layout and its broken copies
# ----------------------------------------------------------------------------

SPARE_CASE        := tests/cases/spares
SPARE_CASE_DIR    := $(FAULTS_DIR)/spares
SPARE_CASE_FAULTS := island_removed input_floating output_driving clock_tied clock_above_leaf used_input_tied \
                     used_load_left
SPARE_CASE_CHECK   = $(PYTHON) scripts/check_spares.py --settings $(SPARE_CASE)/settings.tcl $(CHECK_LEFS) --def
SPARE_USED_CHECK   = $(PYTHON) scripts/check_spares.py --settings $(SPARE_CASE)/settings.tcl $(CHECK_LEFS) \
                     --patch $(SPARE_CASE)/patch.txt --start-def $(SPARE_CASE)/case.def --def

# $(call spare_fault,NAME,CAUSE): the copy NAME must fail, with CAUSE in a FAIL line
define spare_fault
$(call expect_fault,spares/$1,$(SPARE_CASE_CHECK) $(SPARE_CASE)/case.def,$(SPARE_CASE_CHECK) $(SPARE_CASE_DIR)/$1.def)
@grep -q "^FAIL $2" $(SPARE_CASE_DIR)/$1/fault.txt || { echo "fault spares/$1: failed for another cause"; exit 1; }
endef

# $(call spare_used_fault,NAME,CAUSE): the same for a copy of the used case,
# checked against the case's patch
define spare_used_fault
$(call expect_fault,spares/$1,$(SPARE_USED_CHECK) $(SPARE_CASE)/case_used.def,$(SPARE_USED_CHECK) $(SPARE_CASE_DIR)/$1.def)
@grep -q "^FAIL $2" $(SPARE_CASE_DIR)/$1/fault.txt || { echo "fault spares/$1: failed for another cause"; exit 1; }
endef

# The case is written again and compared first, since a hand edit of it
# would go unseen otherwise. It reads the kit LEFs in place, so that CI needs
# nothing else.
check-spares-case:
	@rm -rf $(SPARE_CASE_DIR) && mkdir -p $(addprefix $(SPARE_CASE_DIR)/,$(SPARE_CASE_FAULTS))
	@$(PYTHON) $(SPARE_CASE)/make_case.py $(CHECK_LEFS) --out $(SPARE_CASE_DIR)/case.def \
	    --used-out $(SPARE_CASE_DIR)/case_used.def > /dev/null
	@for case in case case_used; do cmp -s $(SPARE_CASE)/$$case.def $(SPARE_CASE_DIR)/$$case.def \
	    || { echo "FAIL spares case: $(SPARE_CASE)/$$case.def is not what make_case.py writes"; exit 1; }; done
	@$(SPARE_CASE_CHECK) $(SPARE_CASE)/case.def > $(SPARE_CASE_DIR)/clean.txt \
	    || { grep -h "^FAIL" $(SPARE_CASE_DIR)/clean.txt; echo "FAIL spares case: the clean case fails"; exit 1; }
	@grep -h "^INFO worst reach\|^check_spares" $(SPARE_CASE_DIR)/clean.txt
	@$(SPARE_USED_CHECK) $(SPARE_CASE)/case_used.def > $(SPARE_CASE_DIR)/clean_used.txt \
	    || { grep -h "^FAIL" $(SPARE_CASE_DIR)/clean_used.txt; echo "FAIL spares case: the used case fails"; exit 1; }
	@grep -h "^PASS used spares\|^INFO reach after use:\|^check_spares" $(SPARE_CASE_DIR)/clean_used.txt
	@$(PYTHON) $(SPARE_CASE)/break_case.py $(SPARE_CASE)/case.def $(SPARE_CASE_DIR) --used $(SPARE_CASE)/case_used.def
	$(call spare_fault,island_removed,reach .* over the limit)
	$(call spare_fault,input_floating,island .* inputs: .* on no net)
	$(call spare_fault,output_driving,island .* outputs: .* more pins)
	$(call spare_fault,clock_tied,island .* clocks: .* no clock cell outside the islands drives)
	$(call spare_fault,clock_above_leaf,island .* clocks: .* which is no leaf)
	$(call spare_used_fault,used_input_tied,patch line .* listed input .* on tie net)
	$(call spare_used_fault,used_load_left,patch line .* net .* lacks)
	@echo "check-spares-case PASS: clean and used cases pass, $(words $(SPARE_CASE_FAULTS)) broken copies fail for their cause"

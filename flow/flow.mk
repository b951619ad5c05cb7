# ============================================================================
# flow.mk
# Layout stages from the floorplan to placement
# ============================================================================

# The Makefile sets BUILD_DIR, LAYOUT_DIR, SYNTH_NETLIST, STAMP, PYTHON, FLOW_HOME and FORCE, and
# tools/tools.mk sets PNR and TOOL_VERSIONS, before this file is included.

LAYOUT_SDC  := constraints/func.sdc
SHIFT_SDC   := constraints/shift.sdc
LAYOUT_ENV   = LAYOUT_DIR=$(LAYOUT_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
               SHIFT_SDC_FILE=$(SHIFT_SDC) PINOUT=$(PINOUT)
KIT_VIEWS   := $(FLOW_HOME)/platforms/asap7/lef $(FLOW_HOME)/platforms/asap7/openRoad \
               $(FLOW_HOME)/platforms/asap7/setRC.tcl
PICTURE     := doc/placed.png
PICTURE_MAX := 300000

.PHONY: floorplan pdn place picture check-floorplan check-floorplan-fault layout

floorplan:       $(LAYOUT_DIR)/floorplan.odb
pdn:             $(LAYOUT_DIR)/pdn.odb
place:           $(LAYOUT_DIR)/placed.odb
picture:         $(PICTURE)
check-floorplan: $(LAYOUT_DIR)/check_floorplan.txt
layout:          place check-floorplan check-floorplan-fault

# $(call layout_stage,NAME)
define layout_stage
@echo "layout stage $1, log in $(LAYOUT_DIR)/$1.log"
@$(LAYOUT_ENV) $(PNR) flow/$1.tcl > $(LAYOUT_DIR)/$1.log 2>&1 \
    || { tail -n 30 $(LAYOUT_DIR)/$1.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Floorplan, with the scan flip-flops
# ----------------------------------------------------------------------------

$(LAYOUT_DIR)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ flow/floorplan.tcl flow/scan_swap.tcl flow/settings.tcl flow/gates.tcl $(SYNTH_NETLIST) \
	    $(PINOUT) $(KIT_VIEWS) --text "$(TOOL_VERSIONS)"

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.sha
	$(call layout_stage,floorplan)
	@grep -h "^Outline\|^Gate " $(LAYOUT_DIR)/floorplan.log

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

$(LAYOUT_DIR)/pdn.sha: $(LAYOUT_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ flow/pdn.tcl flow/settings.tcl flow/gates.tcl $< --text "$(TOOL_VERSIONS)"

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/pdn.sha
	$(call layout_stage,pdn)
	@grep -h "^Gate " $(LAYOUT_DIR)/pdn.log

# ----------------------------------------------------------------------------
# Placement, scan chains and clock trunk
# ----------------------------------------------------------------------------

$(LAYOUT_DIR)/placed.sha: $(LAYOUT_DIR)/pdn.odb FORCE
	@$(STAMP) $@ flow/place.tcl flow/scan_stitch.tcl flow/clock_trunk.tcl flow/settings.tcl \
	    flow/gates.tcl $(LAYOUT_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl $< --text "$(TOOL_VERSIONS)"

$(LAYOUT_DIR)/placed.odb: $(LAYOUT_DIR)/placed.sha
	$(call layout_stage,place)
	@grep -h "^Scan: chain\|^Clock:\|^worst slack\|^tns\|^Design area\|^Gate " $(LAYOUT_DIR)/place.log

$(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v $(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/placed.odb ;

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --floorplan-def $(LAYOUT_DIR)/floorplan.def \
                  --chains $(LAYOUT_DIR)/scan_chains.txt --settings flow/settings.tcl

$(LAYOUT_DIR)/check_floorplan.txt: $(LAYOUT_DIR)/placed.def scripts/check_floorplan.py flow/settings.tcl
	@$(CHECK_FLOORPLAN) --def $< > $@ || { grep -v "^PASS" $@; exit 1; }
	@tail -n 1 $@

# One header pin moved to the east edge must fail the check
check-floorplan-fault: $(LAYOUT_DIR)/placed.def
	@$(PYTHON) tests/cases/floorplan/move_pin.py $< $(LAYOUT_DIR)/moved_pin.def --pin hdr_valid --edge east
	@if $(CHECK_FLOORPLAN) --def $(LAYOUT_DIR)/moved_pin.def > $(LAYOUT_DIR)/moved_pin.txt; then \
	    echo "check_floorplan.py passed a header pin on the east edge"; exit 1; fi
	@echo "check_floorplan.py fails on $(LAYOUT_DIR)/moved_pin.def, as it must:"
	@grep "^FAIL pin sides" $(LAYOUT_DIR)/moved_pin.txt

# ----------------------------------------------------------------------------
# Faults that the stage gates must catch
# ----------------------------------------------------------------------------

# Each case changes a copy of a stage's database or SDC in its own folder and
# runs one gate, which must fail with the message given here
FAULT_DIR   := $(BUILD_DIR)/flow_faults
FAULT_CASES := tests/cases/flow_faults

fault_message_sdc_port_misspelt        := Gate unmatched constraints
fault_message_sdc_cell_misspelt        := Gate unmatched constraints
fault_message_sdc_input_unconstrained  := Gate constraint gaps
fault_message_sdc_output_unconstrained := Gate constraint gaps
fault_message_sdc_reset_unbounded      := Gate constraint gaps
fault_message_macro_off_grid           := Gate macros
fault_message_macro_overlap            := Gate macros
fault_message_macro_rotated            := Gate macros
fault_message_regfile_on_track         := Gate macros
fault_message_cell_overlap             := Gate cell placement
fault_message_netlist_outgrown         := Gate netlist fit
fault_message_supply_pin_open          := Gate supply pins
fault_message_supply_grid_cut          := Gate supply grid

FLOW_FAULTS := $(sort $(patsubst fault_message_%,%,$(filter fault_message_%,$(.VARIABLES))))

.PHONY: check-flow-faults
check-flow-faults: $(FLOW_FAULTS:%=$(FAULT_DIR)/%/caught)

$(FAULT_DIR)/%/caught: $(FAULT_CASES)/%.tcl $(FAULT_CASES)/load.tcl flow/gates.tcl \
                       $(LAYOUT_DIR)/placed.odb FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@if $(LAYOUT_ENV) FAULT_DIR=$(@D) $(PNR) $< > $(@D)/run.log 2>&1; then \
	    echo "fault $*: the gates passed it"; exit 1; fi
	@grep -q "$(fault_message_$*).* failed:" $(@D)/run.log \
	    || { echo "fault $*: failed without '$(fault_message_$*) ... failed'"; tail -n 20 $(@D)/run.log; exit 1; }
	@echo "fault $*: caught, $$(grep -m 1 -A 1 "$(fault_message_$*).* failed:" $(@D)/run.log | tail -n 1 | sed 's/^ *//')"
	@touch $@

$(PICTURE): $(LAYOUT_DIR)/placed.def flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_IMAGE=$@ \
	    timeout 600 openroad -no_splash -gui flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }
	@test -f $@ && test $$(stat -c %s $@) -lt $(PICTURE_MAX) \
	    || { echo "$@ missing or over $(PICTURE_MAX) bytes"; exit 1; }

# ============================================================================
# backend.mk
# Layout stages from the clock tree to the GDS
# ============================================================================

# Included after flow/flow.mk, whose LAYOUT_DIR, LAYOUT_SDC, LAYOUT_ENV,
# KIT_VIEWS and layout_stage it uses.

SHIFT_SDC     := constraints/shift.sdc
KIT_DIR       := $(FLOW_HOME)/platforms/asap7
KIT_GDS       := $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                 $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_LEFS      := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(KIT_DIR)/lef/fakeram_256x128.lef \
                 $(KIT_DIR)/lef/fakeregfile_128x64.lef
KIT_LAYER_MAP := $(KIT_DIR)/KLayout/asap7.lyt
KLAYOUT_PY    ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

# The macros are the kit's fake memories, which have no layout
GDS_ALLOW_EMPTY := fakeram_* fakeregfile_*

.PHONY: cts route eco finish gds backend

cts:            $(LAYOUT_DIR)/cts.odb
route:          $(LAYOUT_DIR)/routed.odb
eco:            $(LAYOUT_DIR)/eco.odb
finish:         $(LAYOUT_DIR)/final.def
gds:            $(LAYOUT_DIR)/final.gds
backend:        gds

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

$(LAYOUT_DIR)/cts.sha: $(LAYOUT_DIR)/placed.odb FORCE
	@$(STAMP) $@ flow/cts.tcl flow/settings.tcl $(LAYOUT_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl $< \
	    --text "$(TOOL_VERSIONS)"

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.sha
	$(call layout_stage,cts)
	@grep -h "^Clock:\|macro lead min\|mean flip-flop\|^Scene\|^worst slack\|^tns\|^Design area" $(LAYOUT_DIR)/cts.log

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(LAYOUT_DIR)/routed.sha: $(LAYOUT_DIR)/cts.odb FORCE
	@$(STAMP) $@ flow/route.tcl flow/settings.tcl tools/route_checks.tcl $(LAYOUT_SDC) /opt/signoff/sdc.tcl $< \
	    --text "$(TOOL_VERSIONS)"

$(LAYOUT_DIR)/routed.odb: $(LAYOUT_DIR)/routed.sha
	$(call layout_stage,route)
	@grep -h "GRT-9038\|GRT-0018\|Total number of violations\|^Scene\|^worst slack\|^tns\|^Design area" \
	    $(LAYOUT_DIR)/route.log | tail -n 20

$(LAYOUT_DIR)/routed.def: $(LAYOUT_DIR)/routed.odb ;

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

$(LAYOUT_DIR)/eco.sha: $(LAYOUT_DIR)/routed.odb FORCE
	@$(STAMP) $@ flow/eco.tcl flow/settings.tcl tools/route_checks.tcl $(LAYOUT_SDC) $(SHIFT_SDC) \
	    /opt/signoff/sdc.tcl $(KIT_DIR)/rcx_patterns.rules $< --text "$(TOOL_VERSIONS)"

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.sha
	$(call layout_stage,eco)
	@grep -h "^Hold \|^ECO:\|^worst slack\|^Design area" $(LAYOUT_DIR)/eco.log
	@grep -h "Number of violations" $(LAYOUT_DIR)/eco.log | tail -n 1

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------

$(LAYOUT_DIR)/final.sha: $(LAYOUT_DIR)/eco.odb FORCE
	@$(STAMP) $@ flow/finish.tcl flow/settings.tcl $< --text "$(TOOL_VERSIONS)"

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/final.sha
	$(call layout_stage,finish)
	@grep -h "^Fill:\|^Design area" $(LAYOUT_DIR)/finish.log

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.def ;

# The releases that build on this layout stream theirs with the same rule
GDS_INPUTS := flow/stream_gds.py $(KIT_GDS) $(KIT_LEFS) $(KIT_LAYER_MAP)

define stream_gds
@$(KLAYOUT_PY) flow/stream_gds.py --def $1 --tech $(KIT_LAYER_MAP) --out $2 \
    $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
    $(addprefix --allow-empty ,$(GDS_ALLOW_EMPTY))
endef

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def $(GDS_INPUTS)
	$(call stream_gds,$<,$@)

# ----------------------------------------------------------------------------
# Picture of the routed layout
# ----------------------------------------------------------------------------

# $(call layout_picture,DEF,IMAGE,MARK_SPARES)
define layout_picture
@QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) PICTURE_DEF=$1 PICTURE_IMAGE=$2 PICTURE_SPARES=$3 \
    timeout 600 openroad -no_splash -gui flow/layout_picture.tcl > $(dir $1)picture_$(basename $(notdir $2)).log 2>&1 \
    || { tail -n 20 $(dir $1)picture_$(basename $(notdir $2)).log; exit 1; }
@test -f $2 && test $$(stat -c %s $2) -lt $(PICTURE_MAX) \
    || { echo "$2 missing or over $(PICTURE_MAX) bytes"; exit 1; }
endef

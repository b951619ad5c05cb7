# ============================================================================
# Makefile
# Build of the Galliwasp-KGU block
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP          := galliwasp_kgu
WINDOW_BYTES ?= 48
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Release 2.1, from the checkout
# ----------------------------------------------------------------------------

# The older releases and their ECOs build at the commit that the README
# names; their rules and sources stay in releases/ and eco/
BUILD_DIR     := build/release-2.1
LAYOUT_DIR    := $(BUILD_DIR)/layout
PINOUT        := flow/pinout.tcl
DESIGN_JSON   := design.json
RTL_FILES     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_RTL       := $(filter %/$(TOP).sv,$(RTL_FILES))

# ----------------------------------------------------------------------------
# Libraries: ASAP7 slow corner, macros last
# ----------------------------------------------------------------------------

LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT_CLASSES ?= RVT LVT SLVT
CELL_LIBS  := $(foreach vt,$(VT_CLASSES), \
                $(foreach group,INVBUF SIMPLE AO OA, \
                  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib

include tools/tools.mk

# Content stamps: a stage runs again when the hash of its inputs changes
STAMP = $(PYTHON) scripts/stamp.py

.PHONY: all synth equiv-synth equiv-placed FORCE
FORCE:

all: synth

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS  := $(RTL_FILES) constraints/func.sdc /opt/signoff/sdc.tcl \
                 $(SYNTH_SCRIPT) tools/tools.mk $(CELL_LIBS) $(MACRO_LIBS)

synth: $(SYNTH_DIR)/cell_counts.txt

$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS) --text "$(TOP) $(WINDOW_BYTES) $(TOOL_VERSIONS)"

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call synthesize,$(SYNTH_DIR),constraints/func.sdc)

# The specification's SLVT limit, checked here on the synthesized netlist
SLVT_MAX_PCT := 35

$(SYNTH_DIR)/cell_counts.txt: $(SYNTH_NETLIST) scripts/cell_counts.py
	@$(PYTHON) scripts/cell_counts.py $< --top $(TOP) --rtl $(TOP_RTL) \
	    $(addprefix --lib ,$(CELL_LIBS)) $(addprefix --macro-lib ,$(MACRO_LIBS)) \
	    --max-slvt-pct $(SLVT_MAX_PCT) --json $(SYNTH_DIR)/cell_counts.json | tee $@

# ----------------------------------------------------------------------------
# Equivalence of the synthesized and the placed netlist with the RTL
# ----------------------------------------------------------------------------

EQUIV_DIR    := $(BUILD_DIR)/equiv
EQUIV_INPUTS  = $(RTL_FILES) $(SYNTH_DIR)/stages $(EQUIV_JOB) tools/tools.mk \
                scripts/drop_ports.py $(CELL_LIBS) $(MACRO_LIBS)

equiv-synth: $(EQUIV_DIR)/synth/pass

$(EQUIV_DIR)/synth.sha: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(EQUIV_INPUTS) --text "$(TOP) $(WINDOW_BYTES) $(TOOL_VERSIONS)"

$(EQUIV_DIR)/synth/pass: $(EQUIV_DIR)/synth.sha
	$(call prove_equal,$(EQUIV_DIR)/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)

PLACED_NETLIST := $(LAYOUT_DIR)/placed.v

equiv-placed: $(EQUIV_DIR)/placed/pass

$(EQUIV_DIR)/placed.sha: $(PLACED_NETLIST) FORCE
	@$(STAMP) $@ $(PLACED_NETLIST) $(EQUIV_INPUTS) --text "$(TOP) $(WINDOW_BYTES) $(TOOL_VERSIONS)"

$(EQUIV_DIR)/placed/pass: $(EQUIV_DIR)/placed.sha
	$(call prove_equal,$(EQUIV_DIR)/placed,$(PLACED_NETLIST),$(SYNTH_DIR)/stages)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

-include flow/flow.mk
-include flow/backend.mk
include scripts/checks.mk
-include flow/handoff.mk

include flow/release.mk

# ----------------------------------------------------------------------------
# Protocol models and the reference model
# ----------------------------------------------------------------------------

include model/murphi/murphi.mk

.PHONY: test-model
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/

# ----------------------------------------------------------------------------
# Testbench at another window depth, outside CI
# ----------------------------------------------------------------------------

# make bench-window WINDOW_BYTES=64 runs every testbench run of the design
# description at that depth, one log per run in build/bench/window_BYTES/
BENCH_DIR   := $(BUILD_DIR)/bench/window_$(WINDOW_BYTES)
BENCH_TOP   := galliwasp_kgu_tb

.PHONY: bench-window
bench-window: $(DESIGN_JSON)
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	@$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    print("\n".join([sys.argv[2], "tb/macros/fakeram_256x128.sv", "tb/macros/fakeregfile_128x64.sv"] \
	        + d["files"] + d["bench"]["files"] + ["tb/window_depth.sv"]))' \
	    $(DESIGN_JSON) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    > $(BENCH_DIR)/files.f
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(DESIGN_JSON) > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	    start=$$(date +%s); \
	    $(call sim_window,$(BENCH_TOP),window_depth,$(WINDOW_BYTES)) -f $(BENCH_DIR)/files.f $$plusargs \
	        > $(BENCH_DIR)/$$name.log 2>&1 < /dev/null || true; \
	    verdict=$$(grep -h "^BENCH " $(BENCH_DIR)/$$name.log | tail -n 1 || true); \
	    [ -n "$$verdict" ] || verdict="no verdict, $$(tail -n 1 $(BENCH_DIR)/$$name.log)"; \
	    echo "$$name: $$verdict in $$(( $$(date +%s) - start )) s"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench-window WINDOW_BYTES=$(WINDOW_BYTES): $$failed runs failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off runs while working
# ----------------------------------------------------------------------------

SIGNOFF_JOBS   ?= 8
PLACED_DEF     := $(LAYOUT_DIR)/placed.def

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: signoff-function signoff-early

# Lock, design description, testbench, faults, mutants and coverage: the RTL alone
signoff-function: $(DESIGN_JSON)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,faults,mutants,coverage \
	    --out $(BUILD_DIR)/signoff/function -j $(SIGNOFF_JOBS)

# Constraints and taps on the placed layout, in every mode and corner
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) \
	    --out $(BUILD_DIR)/signoff/early -j $(SIGNOFF_JOBS)

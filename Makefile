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

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_RTL   := $(filter %/$(TOP).sv,$(RTL_FILES))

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

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS  := $(RTL_FILES) constraints/func.sdc /opt/signoff/sdc.tcl \
                 $(SYNTH_SCRIPT) tools/tools.mk $(CELL_LIBS) $(MACRO_LIBS)

synth: $(SYNTH_DIR)/cell_counts.txt

$(SYNTH_DIR)/inputs.sha: FORCE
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

EQUIV_DIR    := build/equiv
EQUIV_INPUTS  = $(RTL_FILES) $(SYNTH_DIR)/stages $(EQUIV_JOB) tools/tools.mk \
                scripts/drop_ports.py $(CELL_LIBS) $(MACRO_LIBS)

equiv-synth: $(EQUIV_DIR)/synth/pass

$(EQUIV_DIR)/synth.sha: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(EQUIV_INPUTS) --text "$(TOP) $(WINDOW_BYTES) $(TOOL_VERSIONS)"

$(EQUIV_DIR)/synth/pass: $(EQUIV_DIR)/synth.sha
	$(call prove_equal,$(EQUIV_DIR)/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)

PLACED_NETLIST := build/layout/placed.v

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
include eco/eco.mk
include eco/spares.mk
include eco/eco2.mk

# ----------------------------------------------------------------------------
# Protocol models and the reference model
# ----------------------------------------------------------------------------

include model/murphi/murphi.mk

.PHONY: test-model
test-model:
	$(PYTHON) -m pytest -q model/

# ----------------------------------------------------------------------------
# Testbench at another window depth, outside CI
# ----------------------------------------------------------------------------

# make bench-window WINDOW_BYTES=64 runs every testbench run of design.json
# at that depth, one log per run in build/bench/window_BYTES/
BENCH_DIR   := build/bench/window_$(WINDOW_BYTES)
BENCH_TOP   := galliwasp_kgu_tb
BENCH_FILES := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
               tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv \
               $(RTL_FILES) tb/$(BENCH_TOP).sv tb/window_depth.sv

.PHONY: bench-window
bench-window:
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/files.f
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    > $(BENCH_DIR)/runs.txt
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
# Sign-off runs
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS   ?= 8
PLACED_DEF     := build/layout/placed.def

.PHONY: signoff-function signoff-early ci

# Lock, design description, testbench, mutants and coverage: the RTL alone
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage \
	    --out build/signoff/function -j $(SIGNOFF_JOBS)

# Constraints and taps on the placed layout, in every mode and corner
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) \
	    --out build/signoff/early -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: test-model eco2-test-model signoff-function eco1-function eco2-function layout check-flow-faults equiv-placed signoff-early check-spares-case \
    check-scan-shift check-reset-x check-faults-own

# ----------------------------------------------------------------------------
# Whole sign-off: every stage to GDS, the sign-off command and the own checks
# ----------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff/$(TOP)

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 release-layouts

# The older releases' layouts, rebuilt from their committed sources, must
# equal those of their release runs byte for byte
RELEASE_LAYOUTS := runs/release_layouts.sha256

release-layouts: $(LAYOUT_DIR)/final.def $(ECO_LAYOUT)/final.def $(SPARE_LAYOUT)/final.def
	sha256sum --check --strict $(RELEASE_LAYOUTS)

# Release 1.3, built on the rebuilt layouts of releases 1.2, 1.1 and 1.0
signoff: release-layouts
	@$(MAKE) --no-print-directory eco2-signoff

# Release 1.0 alone. The own checks read the final netlist and database, the
# clock report with the extracted wires of the hand-off's slow corner.
signoff-1.0: backend $(HANDOFF_DIR)/$(TOP)_ss.spef
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks-own SCAN_NETLIST=build/layout/final.v CLOCK_DB=build/layout/final.odb \
	    CLOCK_WIRES=$(HANDOFF_DIR)/$(TOP)_ss.spef || status=1; \
	exit $$status

signoff-1.1: eco1-signoff

signoff-1.2: spares-signoff

# ----------------------------------------------------------------------------
# Release bars and views
# ----------------------------------------------------------------------------

# make release applies the release bars of release 1.3 to the layout that
# make signoff built, and make handoff writes its views (eco/eco2.mk);
# release-1.2 and handoff-1.2 (eco/spares.mk), release-1.1, release-1.0,
# handoff-1.1 and handoff-1.0 (eco/eco.mk) do the same for the older releases

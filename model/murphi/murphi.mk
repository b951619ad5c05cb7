# ============================================================================
# murphi.mk
# Model checking of the tag protocol and join pipeline
# ============================================================================

MURPHI_SRC     := model/murphi
MURPHI_OUT     := build/model
RUMUR          ?= rumur
MURPHI_CC      ?= cc
MURPHI_CFLAGS  := -O2 -mcx16
MURPHI_THREADS := 4
MURPHI_TIMEOUT := 300

MURPHI_MODELS := tag_protocol join_pipeline

# ----------------------------------------------------------------------------
# Variants: one constant set false, and the error that the run must report
# ----------------------------------------------------------------------------

# The threads race to the first error, so a variant with two reachable errors
# lists both as alternatives.

MURPHI_VARIANTS := \
  tag_protocol.REUSE_AFTER_CAPTURE \
  tag_protocol.LATE_BOUND \
  tag_protocol.DRAIN_COVERS \
  join_pipeline.REUSE_AFTER_CAPTURE \
  join_pipeline.RESPONSE_WINS_TIE \
  join_pipeline.MARK_BEFORE_READ \
  join_pipeline.CONTEXT_GUARD

MURPHI_EXPECT_tag_protocol.REUSE_AFTER_CAPTURE := deadlock
MURPHI_EXPECT_tag_protocol.LATE_BOUND          := result written into another packet's slot
MURPHI_EXPECT_tag_protocol.DRAIN_COVERS        := response sent before the core reset written
MURPHI_EXPECT_join_pipeline.REUSE_AFTER_CAPTURE := deadlock
MURPHI_EXPECT_join_pipeline.RESPONSE_WINS_TIE  := slot reported timed out after its response was written
MURPHI_EXPECT_join_pipeline.MARK_BEFORE_READ   := result bank read and written at one address|result bank read before it was written
MURPHI_EXPECT_join_pipeline.CONTEXT_GUARD      := context store read and written at one address

# ----------------------------------------------------------------------------
# Sources, verifiers and binaries
# ----------------------------------------------------------------------------

$(MURPHI_OUT)/%.m: $(MURPHI_SRC)/%.m
	@mkdir -p $(@D)
	cp $< $@

define murphi_variant_source
$(MURPHI_OUT)/$(1).m: $(MURPHI_SRC)/$(basename $(1)).m
	@mkdir -p $$(@D)
	sed 's/^\(  $(patsubst .%,%,$(suffix $(1))) *: *\)true;/\1false;/' $$< > $$@
	grep -q '^  $(patsubst .%,%,$(suffix $(1))) *: *false;' $$@
endef
$(foreach variant,$(MURPHI_VARIANTS),$(eval $(call murphi_variant_source,$(variant))))

$(MURPHI_OUT)/%.c: $(MURPHI_OUT)/%.m
	$(RUMUR) --quiet --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_OUT)/%.bin: $(MURPHI_OUT)/%.c
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A model passes only on "No error found". A variant passes only when it
# reports its expected error, so a time-out or crash is a failure either way.
.PHONY: model
model: $(foreach name,$(MURPHI_MODELS) $(MURPHI_VARIANTS),$(MURPHI_OUT)/$(name).bin)
	@failed=0; \
	for name in $(MURPHI_MODELS); do \
	  log=$(MURPHI_OUT)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MURPHI_TIMEOUT) $(MURPHI_OUT)/$$name.bin > $$log 2>&1 || true; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log || echo 'no state count'); \
	  if grep -q 'No error found' $$log; then \
	    echo "MODEL PASS $$name: $$states, $$seconds s"; \
	  else \
	    echo "MODEL FAIL $$name: see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	$(foreach variant,$(MURPHI_VARIANTS), \
	  log=$(MURPHI_OUT)/$(variant).log; \
	  timeout $(MURPHI_TIMEOUT) $(MURPHI_OUT)/$(variant).bin > $$log 2>&1 || true; \
	  if grep -q 'error(s) found' $$log && \
	     sed -n '/error trace for/,+2p' $$log | grep -qE "$(MURPHI_EXPECT_$(variant))"; then \
	    echo "VARIANT PASS $(variant): $(MURPHI_EXPECT_$(variant))"; \
	  else \
	    echo "VARIANT FAIL $(variant): expected \"$(MURPHI_EXPECT_$(variant))\", see $$log"; \
	    failed=1; \
	  fi;) \
	exit $$failed

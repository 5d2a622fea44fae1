# Protocol models

MURPHI_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(MURPHI_DIR)/../../build/model)
MODELS := bm_messages bm_allocator bm_handshake
RUMUR ?= rumur
MODEL_THREADS ?= 4
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16

# The message and handshake models state deadlock as a liveness property.
# The allocator model uses the checker's stuttering test instead, because a
# liveness proof over its state space takes longer than the search itself.
MODEL_DEADLOCK_bm_messages := off
MODEL_DEADLOCK_bm_allocator := stuttering
MODEL_DEADLOCK_bm_handshake := off

# Search the handshake's fault variants with one thread. Today's design and
# some variants reach two checks at about the same depth, and the search
# order of several threads would change which one a run ends on.
MODEL_FAULT_THREADS_bm_handshake := 1

# Fault variants as model:fault:check, each run must fail on that check
MODEL_FAULTS := \
  bm_messages:1:data \
  bm_messages:2:ownership \
  bm_messages:3:order \
  bm_messages:4:deadlock \
  bm_messages:5:protocol \
  bm_allocator:1:handout \
  bm_allocator:2:conservation \
  bm_allocator:3:reservation \
  bm_allocator:4:deadlock \
  bm_allocator:5:conservation \
  bm_handshake:1:acknowledge \
  bm_handshake:2:request \
  bm_handshake:3:acknowledge \
  bm_handshake:4:acknowledge \
  bm_handshake:5:request \
  bm_handshake:6:acknowledge \
  bm_handshake:7:deadlock \
  bm_handshake:8:writes \
  bm_handshake:9:reads \
  bm_handshake:10:wdata \
  bm_handshake:11:request \
  bm_handshake:12:wdata \
  bm_handshake:13:request

model_field = $(word $(2),$(subst :, ,$(1)))
MODEL_FAULT_NAMES := $(foreach f,$(MODEL_FAULTS),$(call model_field,$(f),1)_fault$(call model_field,$(f),2))

.PHONY: model model-faults
.PRECIOUS: $(MODEL_BUILD)/%.c

model: $(MODELS:%=$(MODEL_BUILD)/%.verifier)
	@status=0; \
	for name in $(MODELS); do \
	  sh $(MURPHI_DIR)/check_run.sh $(MODEL_BUILD)/$$name.verifier $(MODEL_BUILD)/$$name.log || status=1; \
	done; \
	exit $$status

model-faults: $(MODEL_FAULT_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@status=0; \
	for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}_fault$$(echo $$fault | cut -d: -f2); \
	  check=$${fault##*:}; \
	  sh $(MURPHI_DIR)/check_run.sh $(MODEL_BUILD)/$$name.verifier $(MODEL_BUILD)/$$name.log $$check || status=1; \
	done; \
	exit $$status

$(MODEL_BUILD)/%.c: $(MURPHI_DIR)/%.m
	@mkdir -p $(@D)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Set the fault constant, and stop if the model has no such line
define model_fault_rules
$(MODEL_BUILD)/$(1)_fault$(2).m: $(MURPHI_DIR)/$(1).m
	@mkdir -p $$(@D)
	sed 's/^  FAULT: 0;$$$$/  FAULT: $(2);/' $$< > $$@.tmp
	grep -q '^  FAULT: $(2);$$$$' $$@.tmp
	mv $$@.tmp $$@

$(MODEL_BUILD)/$(1)_fault$(2).c: $(MODEL_BUILD)/$(1)_fault$(2).m
	$$(RUMUR) --quiet --threads $$(or $$(MODEL_FAULT_THREADS_$(1)),$$(MODEL_THREADS)) --deadlock-detection $$(MODEL_DEADLOCK_$(1)) --output $$@ $$<
endef

$(foreach f,$(MODEL_FAULTS),$(eval $(call model_fault_rules,$(call model_field,$(f),1),$(call model_field,$(f),2))))

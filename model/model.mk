# Model checking of the bank protocol (rumur).  Included by the top Makefile.
#
#   make model        check both models (must pass) and every bug switch
#                     (must fail with its expected property); each run is
#                     limited to MODEL_TIMEOUT seconds
#   make model-cases  the above, then rewrite tests/cases/murphi_*.txt from
#                     the bug runs' counterexample traces
#
# Generated C, verifiers and logs go to build/murphi/.

MODEL_SAVED_DEFAULT_GOAL := $(.DEFAULT_GOAL)

MODEL_ROOT    := $(patsubst %/model/model.mk,%,$(abspath $(lastword $(MAKEFILE_LIST))))
MODEL_DIR     := $(MODEL_ROOT)/model
MODEL_OUT     := $(MODEL_ROOT)/build/murphi
MODEL_CASES   := $(MODEL_ROOT)/tests/cases
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_PYTHON  ?= python3

MODEL_NAMES := pipeline messages

# model:SWITCH:property that the switch must break[:threads, default 1]
MODEL_BUGS := \
  pipeline:BUGGY_WRITE_PENDING_BIT:data_no_loss \
  pipeline:PIPE_DRAIN_FREES_ENTRY:ownership_write \
  pipeline:BUGGY_MASK_WITH_WAITERS:ownership_unique_tag \
  pipeline:NO_DRAIN_MASK:finding1_drain_lookup_race \
  pipeline:NO_WRITE_PENDING:finding2_operand_written_before_drain \
  pipeline:HIT_WINS_READ_PORT:finding4_read_port_priority \
  pipeline:DRAIN_TAKES_PORT:stall_cause \
  pipeline:YIELD_KEEPS_TENURE:finding4_read_port_priority \
  pipeline:NO_CREDIT_CAP:credit_bound \
  pipeline:HEAD_TAKES_COMBINES:finding4_hot_entry_drains \
  pipeline:HEAD_QUEUES_SAME_CLASS:conflict_cause \
  pipeline:SHORT_HOT_BOUND:finding4_hot_entry_drains \
  pipeline:SHORT_DRAIN_BOUND:deadlock_bounded_drain \
  pipeline:REPLAY_NEVER_JOINS:join_progress \
  pipeline:JOIN_TAKES_HEAD:finding4_hot_entry_drains:4 \
  pipeline:JOIN_ANY_CLASS:data_no_loss \
  pipeline:JOIN_FULL_ENTRY:data_no_loss:4 \
  pipeline:JOIN_WAIT_HOLDS_ALL:stall_cause \
  pipeline:SAMPLE_PASSES_WAITER:order \
  pipeline:FORWARD_CLAIMS_PORT:finding4_read_port_priority \
  pipeline:FORWARD_READS_RAM:data_no_loss \
  pipeline:PIPE_ONLY_WHEN_EMPTY:pipe_path \
  pipeline:PIPE_NEVER_WAITS:pipe_path \
  pipeline:PIPE_WAITS_ON_BUSY_HEAD:stall_cause \
  pipeline:PIPE_PAST_HEAD:order \
  pipeline:PIPE_WITH_DRAIN:output_one_word \
  messages:BUGGY_WRITE_PENDING_BIT:data_no_loss \
  messages:PIPE_DRAIN_FREES_ENTRY:ownership_write \
  messages:BUGGY_MASK_WITH_WAITERS:ownership_unique_tag \
  messages:NO_DRAIN_MASK:finding1_drain_lookup_race \
  messages:NO_WRITE_PENDING:finding2_operand_written_before_drain \
  messages:HEAD_QUEUES_SAME_CLASS:conflict_cause \
  messages:REPLAY_NEVER_JOINS:join_progress \
  messages:JOIN_TAKES_HEAD:finding1_drain_lookup_race \
  messages:JOIN_ANY_CLASS:data_run \
  messages:JOIN_FULL_ENTRY:data_run \
  messages:JOIN_WAIT_HOLDS_ALL:stall_cause \
  messages:SAMPLE_PASSES_WAITER:order \
  messages:PIPE_PAST_HEAD:order

model_w = $(word $(2),$(subst :, ,$(1)))
model_lc = $(shell echo '$(1)' | tr A-Z a-z)
MODEL_BUG_TARGETS := $(foreach b,$(MODEL_BUGS),model-bug-$(call model_w,$(b),1)-$(call model_w,$(b),2))

.PHONY: model model-cases model-rumur $(addprefix model-check-,$(MODEL_NAMES)) $(MODEL_BUG_TARGETS)

model: $(addprefix model-check-,$(MODEL_NAMES)) $(MODEL_BUG_TARGETS)
	@echo "model: all model checks passed"

model-rumur:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: rumur not found (looked for '$(RUMUR)'); install it: apt-get install rumur" >&2; \
	  exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout (coreutils) not found" >&2; exit 1; }
	@mkdir -p $(MODEL_OUT)

# $(call model_build,RUN,SOURCE,THREADS): generate and compile one verifier
define model_build
$(RUMUR) --quiet --pack-state off --threads $(3) --output $(MODEL_OUT)/$(1).c $(2) \
  && $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
endef

# $(call model_exec,RUN): run one verifier under the time limit; leaves
# RUN.log, and rc / secs / states in the shell
define model_exec
t0=$$(date +%s); \
timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1; rc=$$?; \
secs=$$(( $$(date +%s) - t0 )); \
states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' $(MODEL_OUT)/$(1).log | tail -n 1); \
if [ $$rc -eq 124 ]; then \
  echo "model: $(1): FAILED: exceeded $(MODEL_TIMEOUT) s (log: $(MODEL_OUT)/$(1).log)" >&2; exit 1; \
fi
endef

# the correct models: must finish and find no error
define model_check_rule
model-check-$(1): model-rumur
	@$$(call model_build,$(1),$(MODEL_DIR)/cpa_bank_$(1).m,$(MODEL_THREADS))
	@$$(call model_exec,$(1)); \
	if [ $$$$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$(1).log; then \
	  echo "model: cpa_bank_$(1): FAILED (rc $$$$rc):" >&2; \
	  grep -A3 'error trace for the error' $(MODEL_OUT)/$(1).log >&2; \
	  echo "  log: $(MODEL_OUT)/$(1).log" >&2; exit 1; \
	fi; \
	echo "model: cpa_bank_$(1): no error, $$$$states states, $$$$secs s"
endef
$(foreach m,$(MODEL_NAMES),$(eval $(call model_check_rule,$(m))))

# the bug switches: the variant must fail, and with the expected property.
# They run on one thread so that the counterexample is always the same. The
# pipeline runs of JOIN_TAKES_HEAD and JOIN_FULL_ENTRY need four to stay
# within the time limit, so their traces may differ between runs.
define model_bug_rule
model-bug-$(1)-$(2): model-rumur
	@sed -e 's/^\(  $(2) *: *\)false;/\1true;/' \
	     -e 's/^\(  TRACE_EVENTS *: *\)false;/\1true;/' \
	     $(MODEL_DIR)/cpa_bank_$(1).m > $(MODEL_OUT)/$(1)__$(2).m
	@grep -q '^  $(2) *: *true;' $(MODEL_OUT)/$(1)__$(2).m || \
	  { echo "model: switch $(2) not found in cpa_bank_$(1).m" >&2; exit 1; }
	@$$(call model_build,$(1)__$(2),$(MODEL_OUT)/$(1)__$(2).m,$(or $(4),1))
	@$$(call model_exec,$(1)__$(2)); \
	err=$$$$(grep -A2 'error trace for the error' $(MODEL_OUT)/$(1)__$(2).log | sed -n '3p'); \
	if [ $$$$rc -ne 1 ]; then \
	  echo "model: $(1) with $(2): FAILED: expected a counterexample for $(3), rc $$$$rc" >&2; exit 1; \
	fi; \
	if ! echo "$$$$err" | grep -Eq '("$(3)"|^[[:space:]]*$(3)([: ]|$$$$))'; then \
	  echo "model: $(1) with $(2): FAILED: expected $(3), got: $$$$err" >&2; exit 1; \
	fi; \
	echo "model: cpa_bank_$(1) with $(2): fails $(3) as expected ($$$$states states, $$$$secs s)"
endef
$(foreach b,$(MODEL_BUGS),$(eval $(call model_bug_rule,$(call model_w,$(b),1),$(call model_w,$(b),2),$(call model_w,$(b),3),$(call model_w,$(b),4))))

model-cases: model
	@mkdir -p $(MODEL_CASES)
	@$(foreach b,$(MODEL_BUGS),\
	  $(MODEL_PYTHON) $(MODEL_DIR)/murphi_trace_to_case.py $(call model_w,$(b),1) \
	    $(call model_w,$(b),2) $(call model_w,$(b),3) \
	    $(MODEL_OUT)/$(call model_w,$(b),1)__$(call model_w,$(b),2).log \
	    $(MODEL_CASES)/murphi_$(call model_w,$(b),1)_$(call model_lc,$(call model_w,$(b),2)).txt && ) true
	@echo "model: wrote $(words $(MODEL_BUGS)) cases to $(MODEL_CASES)"

.DEFAULT_GOAL := $(MODEL_SAVED_DEFAULT_GOAL)

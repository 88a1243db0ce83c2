# PROTOCOL MODELS
MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16 -pthread

# MESSAGES
model_messages_source := messages
model_messages_expect := pass

model_messages_epoch_only_source := messages
model_messages_epoch_only_set := FLUSH_HANDSHAKE=false
model_messages_epoch_only_expect := completion matched to another packet

model_messages_stray_flush_source := messages
model_messages_stray_flush_set := DROP_STRAY_FLUSH=false
model_messages_stray_flush_expect := flush completion matched to a packet

# PIPELINE
model_pipeline_out_out_source := pipeline
model_pipeline_out_out_set := INBOUND_SAS=0
model_pipeline_out_out_expect := pass

model_pipeline_out_in_source := pipeline
model_pipeline_out_in_set := INBOUND_SAS=1
model_pipeline_out_in_expect := pass

model_pipeline_in_in_source := pipeline
model_pipeline_in_in_set := INBOUND_SAS=2
model_pipeline_in_in_expect := pass

model_pipeline_rate_out_source := pipeline
model_pipeline_rate_out_set := INBOUND_SAS=0 FULL_RATE=1
model_pipeline_rate_out_expect := pass

model_pipeline_rate_in_source := pipeline
model_pipeline_rate_in_set := INBOUND_SAS=1 FULL_RATE=1
model_pipeline_rate_in_expect := pass

model_pipeline_as_planned_source := pipeline
model_pipeline_as_planned_set := INBOUND_SAS=1 INBOUND_P1_HIT=true P2_SKIP_READ=false
model_pipeline_as_planned_expect := pre-check window misses a finished pass-2 update

model_pipeline_rate_no_skip_source := pipeline
model_pipeline_rate_no_skip_set := INBOUND_SAS=1 FULL_RATE=1 P2_SKIP_READ=false
model_pipeline_rate_no_skip_expect := "full rate not held" failed

model_pipeline_rate_shared_bank_source := pipeline
model_pipeline_rate_shared_bank_set := INBOUND_SAS=1 FULL_RATE=2
model_pipeline_rate_shared_bank_expect := "full rate not held" failed

MODEL_RUNS := messages messages_epoch_only messages_stray_flush \
              pipeline_out_out pipeline_out_in pipeline_in_in \
              pipeline_rate_out pipeline_rate_in \
              pipeline_as_planned pipeline_rate_no_skip pipeline_rate_shared_bank

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))
	@echo "model: all $(words $(MODEL_RUNS)) runs as expected"

# A run that expects pass must end with no error. A counterexample run must stop on its
# own message, so a model that has lost its counterexample fails as well.
# Constants are set by sed on a copy. A name that does not match exactly one line stops
# the run, so a renamed constant cannot leave a run checking the wrong variant.
# Counterexample runs use one thread so that the trace is the shortest one.
$(addprefix model-,$(MODEL_RUNS)): model-%: $(MODEL_DIR)/messages.m $(MODEL_DIR)/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	@set -e; \
	run=$*; \
	expect='$(model_$*_expect)'; \
	test -n "$(model_$*_source)" -a -n "$$expect" || { echo "FAIL $$run: not defined"; exit 1; }; \
	model=$(MODEL_BUILD)/$$run.m; \
	cp $(MODEL_DIR)/$(model_$*_source).m $$model; \
	for setting in $(model_$*_set); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  count=$$(grep -c "^  $$name: .*;$$" $$model || true); \
	  test "$$count" = 1 || { echo "FAIL $$run: constant $$name found $$count times"; exit 1; }; \
	  sed -i "s/^  $$name: .*;$$/  $$name: $$value;/" $$model; \
	done; \
	$(RUMUR) --quiet --colour off --deadlock-detection stuck \
	  --threads $(if $(filter pass,$(model_$*_expect)),$(MODEL_THREADS),1) \
	  --output $(MODEL_BUILD)/$$run.c $$model; \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$run $(MODEL_BUILD)/$$run.c; \
	log=$(MODEL_BUILD)/$$run.log; \
	status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$run > $$log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' $$log | tail -n 1 | xargs); \
	if [ $$status = 124 ]; then \
	  echo "FAIL $$run: ran past $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ -z "$$summary" ]; then \
	  echo "FAIL $$run: exit $$status and no summary in $$log"; exit 1; \
	elif [ "$$expect" = pass ]; then \
	  if [ $$status = 0 ] && grep -q 'No error found' $$log; then \
	    echo "PASS $$run: $$summary"; \
	  else \
	    echo "FAIL $$run: exit $$status, see $$log"; exit 1; \
	  fi; \
	elif [ $$status = 1 ] && grep -qF -- "$$expect" $$log; then \
	  echo "PASS $$run: counterexample as expected ($$expect), $$summary"; \
	else \
	  echo "FAIL $$run: expected the counterexample ($$expect), exit $$status, see $$log"; exit 1; \
	fi

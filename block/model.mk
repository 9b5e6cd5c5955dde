# PROTOCOL MODELS

# The sizes run one at a time on MODEL_THREADS checker threads. The fault runs,
# most of which fail within seconds, go MODEL_THREADS at a time on one thread
# each, because compiling their verifiers takes longer than checking.
MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 300
MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_RUN_THREADS ?= $(MODEL_THREADS)
MODEL_CHECK = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_RUN_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) sh $(MODEL_SOURCE)/check_model.sh
MESSAGES := $(MODEL_SOURCE)/rdc_messages.m
PIPELINE := $(MODEL_SOURCE)/rdc_pipeline.m

# message model sizes
ONE_DROP := OFFERS=4,DROPS=1
TWO_DROPS := OFFERS=3,DROPS=2
NO_DROP := OFFERS=7,DROPS=0
ONE_RISING := OFFERS=3,DROPS=2,RISING=1

# pipeline model sizes
PIPE_PORTS := JOB_STARTS=0
PIPE_JOBS := OPERATIONS=3,JOB_STARTS=2

# name, expected verdict, model, constants
MODEL_RUNS := \
  messages_one_drop:pass:$(MESSAGES):$(ONE_DROP) \
  messages_two_drops:pass:$(MESSAGES):$(TWO_DROPS),COVERS=true \
  messages_no_drop:pass:$(MESSAGES):$(NO_DROP) \
  messages_one_rising:pass:$(MESSAGES):$(ONE_RISING) \
  pipeline:pass:$(PIPELINE):$(PIPE_PORTS) \
  pipeline_jobs:pass:$(PIPELINE):$(PIPE_JOBS)

# Every rule switch is turned off once, and the checker must then fail. With a
# single drop no plane is ever down for good, so the covers must fail too.
MODEL_FAULTS := \
  fault_count:fail:$(MESSAGES):$(NO_DROP),FIX_COUNT=false \
  fault_read_order:fail:$(MESSAGES):$(NO_DROP),FIX_READ_ORDER=false \
  fault_table_walk:fail:$(MESSAGES):$(ONE_DROP),FIX_TABLE_WALK=false \
  fault_geometry:fail:$(MESSAGES):$(NO_DROP),FIX_GEOMETRY=false \
  fault_reset:fail:$(MESSAGES):$(NO_DROP),FIX_RESET=false \
  fault_table_reuse:fail:$(MESSAGES):$(NO_DROP),FIX_TABLE_REUSE=false \
  fault_chain:fail:$(MESSAGES):$(TWO_DROPS),FIX_CHAIN=false \
  fault_restart:fail:$(MESSAGES):$(ONE_RISING),FIX_RESTART=false \
  fault_hold:fail:$(MESSAGES):$(ONE_DROP),FIX_HOLD=false \
  fault_start:fail:$(MESSAGES):$(NO_DROP),FIX_START=false \
  fault_ack_during_fetch:fail:$(MESSAGES):$(NO_DROP),FIX_ACK_DURING_FETCH=false \
  fault_walk_busy:fail:$(MESSAGES):$(TWO_DROPS),FIX_WALK_BUSY=false \
  fault_discard_head:fail:$(MESSAGES):$(ONE_DROP),FIX_DISCARD_HEAD=false \
  fault_start_no_fetch:fail:$(MESSAGES):$(NO_DROP),FIX_START_NO_FETCH=false \
  fault_plane_move:fail:$(MESSAGES):$(TWO_DROPS),FIX_PLANE_MOVE=false \
  fault_chain_base:fail:$(MESSAGES):$(TWO_DROPS),FIX_CHAIN_BASE=false \
  fault_post_down:fail:$(MESSAGES):$(ONE_DROP),FIX_POST_DOWN=false \
  fault_plan_move:fail:$(MESSAGES):$(TWO_DROPS),FIX_PLAN_MOVE=false \
  fault_end_skip:fail:$(MESSAGES):$(ONE_DROP),FIX_END_SKIP=false \
  fault_walk_ended:fail:$(MESSAGES):$(TWO_DROPS),FIX_WALK_ENDED=false \
  fault_covers:fail:$(MESSAGES):OFFERS=3,DROPS=1,COVERS=true \
  fault_valid_forward:fail:$(PIPELINE):$(PIPE_PORTS),FIX_VALID_FORWARD=false \
  fault_tag_forward:fail:$(PIPELINE):$(PIPE_PORTS),FIX_TAG_FORWARD=false \
  fault_forward_5:fail:$(PIPELINE):$(PIPE_PORTS),FIX_FORWARD_5=false \
  fault_forward_6:fail:$(PIPELINE):$(PIPE_PORTS),FIX_FORWARD_6=false \
  fault_drain:fail:$(PIPELINE):$(PIPE_PORTS),FIX_DRAIN=false \
  fault_bank_hold:fail:$(PIPELINE):$(PIPE_PORTS),FIX_BANK_HOLD=false \
  fault_port_order:fail:$(PIPELINE):$(PIPE_PORTS),FIX_PORT_ORDER=false \
  fault_setup_snoop:fail:$(PIPELINE):$(PIPE_JOBS),FIX_SETUP_SNOOP=false \
  fault_victim_busy:fail:$(PIPELINE):$(PIPE_JOBS),FIX_VICTIM_BUSY=false

model_name = $(word 1,$(subst :, ,$(1)))
model_field = $(word $(2),$(subst :, ,$(1)))

.PHONY: model model-check model-faults

model:
	$(MAKE) -j1 model-check
	$(MAKE) -j$(MODEL_THREADS) model-faults MODEL_RUN_THREADS=1

model-check: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(call model_name,$(run)).checked)

model-faults: $(foreach run,$(MODEL_FAULTS),$(MODEL_BUILD)/$(call model_name,$(run)).checked)

# A run is redone every time, so its stamp never stands in for a check.
define model_rule
$(MODEL_BUILD)/$(call model_name,$(1)).checked: FORCE
	@rm -f $$@
	@$(MODEL_CHECK) $(call model_field,$(1),2) $(call model_field,$(1),3) $(call model_name,$(1)) \
	  $(subst $(comma), ,$(call model_field,$(1),4)) > $$@.log 2>&1; \
	  status=$$$$?; cat $$@.log; test $$$$status -eq 0 && mv $$@.log $$@
endef
comma := ,

$(foreach run,$(MODEL_RUNS) $(MODEL_FAULTS),$(eval $(call model_rule,$(run))))

.PHONY: FORCE
FORCE:

# FAILOVER RATE ESTIMATE
.PHONY: failover-estimate

failover-estimate:
	python3 model/failover_rate.py

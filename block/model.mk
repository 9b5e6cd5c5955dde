# PROTOCOL MODELS

MODEL_SOURCE := model/murphi
MODEL_CHECK := MODEL_BUILD=build/model MODEL_THREADS=2 MODEL_TIMEOUT=300 sh $(MODEL_SOURCE)/check_model.sh
MESSAGES := $(MODEL_SOURCE)/rdc_messages.m
PIPELINE := $(MODEL_SOURCE)/rdc_pipeline.m

# messages model sizes
ONE_DROP := OFFERS=4 DROPS=1
TWO_DROPS := OFFERS=3 DROPS=2
NO_DROP := OFFERS=7 DROPS=0
ONE_RISING := OFFERS=3 DROPS=2 RISING=1

.PHONY: model model-check model-faults

model: model-check model-faults

model-check:
	$(MODEL_CHECK) pass $(MESSAGES) messages_one_drop $(ONE_DROP)
	$(MODEL_CHECK) pass $(MESSAGES) messages_two_drops $(TWO_DROPS)
	$(MODEL_CHECK) pass $(MESSAGES) messages_no_drop $(NO_DROP)
	$(MODEL_CHECK) pass $(MESSAGES) messages_one_rising $(ONE_RISING)
	$(MODEL_CHECK) pass $(PIPELINE) pipeline

# Every rule switch is turned off once, and the checker must then fail.
model-faults:
	$(MODEL_CHECK) fail $(MESSAGES) fault_count $(NO_DROP) FIX_COUNT=false
	$(MODEL_CHECK) fail $(MESSAGES) fault_read_order $(NO_DROP) FIX_READ_ORDER=false
	$(MODEL_CHECK) fail $(MESSAGES) fault_table_walk $(ONE_DROP) FIX_TABLE_WALK=false
	$(MODEL_CHECK) fail $(MESSAGES) fault_geometry $(NO_DROP) FIX_GEOMETRY=false
	$(MODEL_CHECK) fail $(MESSAGES) fault_reset $(NO_DROP) FIX_RESET=false
	$(MODEL_CHECK) fail $(MESSAGES) fault_table_reuse $(NO_DROP) FIX_TABLE_REUSE=false
	$(MODEL_CHECK) fail $(MESSAGES) fault_chain $(TWO_DROPS) FIX_CHAIN=false
	$(MODEL_CHECK) fail $(MESSAGES) fault_restart $(ONE_RISING) FIX_RESTART=false
	$(MODEL_CHECK) fail $(MESSAGES) fault_hold $(ONE_DROP) FIX_HOLD=false
	$(MODEL_CHECK) fail $(MESSAGES) fault_start $(NO_DROP) FIX_START=false
	$(MODEL_CHECK) fail $(MESSAGES) fault_ack_during_fetch $(NO_DROP) FIX_ACK_DURING_FETCH=false
	$(MODEL_CHECK) fail $(MESSAGES) fault_walk_busy $(TWO_DROPS) FIX_WALK_BUSY=false
	$(MODEL_CHECK) fail $(MESSAGES) fault_discard_head $(ONE_DROP) FIX_DISCARD_HEAD=false
	$(MODEL_CHECK) fail $(MESSAGES) fault_start_no_fetch $(NO_DROP) FIX_START_NO_FETCH=false
	$(MODEL_CHECK) fail $(MESSAGES) fault_plane_move $(TWO_DROPS) FIX_PLANE_MOVE=false
	$(MODEL_CHECK) fail $(MESSAGES) fault_chain_base $(TWO_DROPS) FIX_CHAIN_BASE=false
	$(MODEL_CHECK) fail $(PIPELINE) fault_valid_forward FIX_VALID_FORWARD=false
	$(MODEL_CHECK) fail $(PIPELINE) fault_tag_forward FIX_TAG_FORWARD=false
	$(MODEL_CHECK) fail $(PIPELINE) fault_forward_5 FIX_FORWARD_5=false
	$(MODEL_CHECK) fail $(PIPELINE) fault_forward_6 FIX_FORWARD_6=false
	$(MODEL_CHECK) fail $(PIPELINE) fault_drain FIX_DRAIN=false
	$(MODEL_CHECK) fail $(PIPELINE) fault_bank_hold FIX_BANK_HOLD=false
	$(MODEL_CHECK) fail $(PIPELINE) fault_port_order FIX_PORT_ORDER=false

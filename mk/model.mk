# PROTOCOL MODELS

MODEL_DIR := build/model
MODEL_SOURCE := model/murphi
MODEL_TIME_LIMIT := 300
RUMUR_FLAGS := --deadlock-detection stuck --pack-state off --set-capacity 1000000000
MODEL_CFLAGS := -O2 -mcx16

# Arguments: run name, model, sed edits to the model, expected outcome (pass, or the text
# of the error that the run must report). A time-out fails either way. Broken variants run
# on one thread, so that the search and its counterexample are the same on every run.
define model_run
	@mkdir -p $(MODEL_DIR)
	@sed $(3) $(MODEL_SOURCE)/$(2).m > $(MODEL_DIR)/$(1).m
	@rumur $(RUMUR_FLAGS) --threads $(if $(filter-out pass,$(4)),1,2) --quiet --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) ./$(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_DIR)/$(1).log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, time-out after $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ '$(4)' = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	    echo "model $(1): pass, $$states states, $$seconds s"; \
	  else \
	    echo "model $(1): FAIL, see $(MODEL_DIR)/$(1).log"; exit 1; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -qF '$(4)' $(MODEL_DIR)/$(1).log; then \
	  echo 'model $(1): fails as expected ($(4)),' "$$states states, $$seconds s"; \
	else \
	  echo 'model $(1): FAIL, expected ($(4)), see $(MODEL_DIR)/$(1).log'; exit 1; \
	fi
endef

MODEL_KEEP := -e ''
MODEL_NO_COVERAGE := -e '/^-- COVERAGE/q'
MODEL_LENDING := -e 's/^  SHARE : 1;/  SHARE : 2;/' -e 's/^  COPIES : 2;/  COPIES : 1;/' -e 's/^  ACK_DELAY : false;/  ACK_DELAY : true;/'
model_switch_on = -e 's/^  $(1) : false;/  $(1) : true;/'

.PHONY: model model-check-tool model-variants

model-check-tool:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install -y rumur)"; exit 1; }
	@command -v gcc > /dev/null || { echo "model: gcc is not installed"; exit 1; }

# correct models, then one broken variant of each that must fail
model: model-check-tool
	$(call model_run,messages,srm_messages,$(MODEL_KEEP),pass)
	$(call model_run,messages_lending,srm_messages,$(MODEL_LENDING),pass)
	$(call model_run,tracker,srm_tracker,$(MODEL_KEEP),pass)
	$(call model_run,messages_no_discard,srm_messages,$(call model_switch_on,NO_DISCARD) $(MODEL_NO_COVERAGE),page of the next pass for a way with no next run)
	$(call model_run,tracker_write_at_decision,srm_tracker,$(call model_switch_on,WRITE_AT_DECISION) $(MODEL_NO_COVERAGE),fragment released before its beat check)

# every counterexample of the protocol note
model-variants: model-check-tool
	$(call model_run,messages_ack_when_moved,srm_messages,$(call model_switch_on,ACK_WHEN_MOVED) $(MODEL_NO_COVERAGE),liveness property "every run completes" violated)
	$(call model_run,messages_lane_wide_release,srm_messages,$(call model_switch_on,LANE_WIDE_RELEASE) $(MODEL_NO_COVERAGE),deadlock)
	$(call model_run,messages_fixed_split,srm_messages,$(MODEL_LENDING) $(call model_switch_on,FIXED_SPLIT),cover "run holds a full page share of credits" not hit)
	$(call model_run,messages_drop_off_way,srm_messages,$(call model_switch_on,DROP_OFF_WAY) $(MODEL_NO_COVERAGE),liveness property "every run completes" violated)
	$(call model_run,messages_no_discard,srm_messages,$(call model_switch_on,NO_DISCARD) $(MODEL_NO_COVERAGE),page of the next pass for a way with no next run)
	$(call model_run,messages_failed_copy_refunds,srm_messages,$(call model_switch_on,FAILED_COPY_REFUNDS) $(MODEL_NO_COVERAGE),fragment of a run that holds no credit)
	$(call model_run,messages_grant_after_end,srm_messages,$(call model_switch_on,GRANT_AFTER_END) $(MODEL_NO_COVERAGE),grant word for a run that its sender has closed)
	$(call model_run,messages_no_number_match,srm_messages,$(call model_switch_on,NO_NUMBER_MATCH) $(MODEL_NO_COVERAGE),grant word taken for another run)
	$(call model_run,messages_no_fence,srm_messages,$(MODEL_LENDING) $(call model_switch_on,NO_FENCE) $(MODEL_NO_COVERAGE),grant word taken for another run)
	$(call model_run,tracker_write_at_decision,srm_tracker,$(call model_switch_on,WRITE_AT_DECISION) $(MODEL_NO_COVERAGE),fragment released before its beat check)
	$(call model_run,tracker_no_flight_bypass,srm_tracker,$(call model_switch_on,NO_FLIGHT_BYPASS) $(MODEL_NO_COVERAGE),tracker decision differs from one fragment at a time)
	$(call model_run,tracker_no_pending_bypass,srm_tracker,$(call model_switch_on,NO_PENDING_BYPASS) $(MODEL_NO_COVERAGE),tracker decision differs from one fragment at a time)
	$(call model_run,tracker_no_spare,srm_tracker,$(call model_switch_on,NO_SPARE) $(MODEL_NO_COVERAGE),release drain overflow)
	$(call model_run,tracker_null_takes_slot,srm_tracker,$(call model_switch_on,NULL_TAKES_SLOT) $(MODEL_NO_COVERAGE),liveness property "every sequence is released" violated)
	$(call model_run,tracker_extra_credit,srm_tracker,-e 's/^  CREDITS : 4;/  CREDITS : 5;/' $(MODEL_NO_COVERAGE),fragment of a run on a way finds the window full)

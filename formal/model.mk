# Protocol models

MODEL_BUILD = $(BUILD)/formal
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CC := cc -O2 -mcx16

# Configurations that must pass: model source and constant settings
MODEL_PASS := bank_protocol bank_progress bank_progress_timeout rmw_lanes_5_7 rmw_lanes_0_4

bank_protocol_SOURCE := bank_protocol
bank_protocol_SET :=

bank_progress_SOURCE := bank_protocol
bank_progress_SET := ROWS=1 CORE_RESET=false ABORT_ENABLED=false TIMEOUT_ENABLED=false CHECK_PROGRESS=true

bank_progress_timeout_SOURCE := bank_protocol
bank_progress_timeout_SET := ROWS=1 CORE_RESET=false ABORT_ENABLED=false CHECK_PROGRESS=true

rmw_lanes_5_7_SOURCE := rmw_pipeline
rmw_lanes_5_7_SET :=

rmw_lanes_0_4_SOURCE := rmw_pipeline
rmw_lanes_0_4_SET := EXTRA_STAGE=false CARRY_BUDGET=7

# Broken variants that must fail, with the message they must fail on
MODEL_FAIL := bank_swap_on_status bank_enable_at_command bank_no_answer_check \
	bank_command_dropped bank_no_rx_give_up rmw_no_forwarding

bank_swap_on_status_SOURCE := bank_protocol
bank_swap_on_status_SET := SWAP_ON_DRAINED=false
bank_swap_on_status_EXPECT := bank swapped before a lane's flush was written

bank_enable_at_command_SOURCE := bank_protocol
bank_enable_at_command_SET := ENABLE_AFTER_DRAIN=false
bank_enable_at_command_EXPECT := ctl_enable changed while the lane is busy

bank_no_answer_check_SOURCE := bank_protocol
bank_no_answer_check_SET := ANSWER_SEQUENCE_CHECK=false
bank_no_answer_check_EXPECT := phase answer to an earlier command taken

bank_command_dropped_SOURCE := bank_protocol
bank_command_dropped_SET := NEWEST_COMMAND_KEPT=false
bank_command_dropped_EXPECT := phase answer to an earlier command taken

bank_no_rx_give_up_SOURCE := bank_protocol
bank_no_rx_give_up_SET := $(bank_progress_SET) RX_RESET_GIVE_UP=false
bank_no_rx_give_up_EXPECT := deadlock

rmw_no_forwarding_SOURCE := rmw_pipeline
rmw_no_forwarding_SET := FORWARDING=false
rmw_no_forwarding_EXPECT := every increment written exactly once

.PHONY: model $(addprefix model-,$(MODEL_PASS) $(MODEL_FAIL))

model: $(addprefix model-,$(MODEL_PASS) $(MODEL_FAIL))
	@echo "model: $(words $(MODEL_PASS)) configurations passed, $(words $(MODEL_FAIL)) broken variants caught"

# Build one configuration: copy the model, set its constants, generate and compile
define model_build
	@command -v rumur > /dev/null || { echo "model $(1): rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model $(1): $($(1)_SOURCE) $($(1)_SET)"
	@cp formal/$($(1)_SOURCE).m $(MODEL_BUILD)/$(1).m
	@for setting in $($(1)_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name : .*;/  $$name : $$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$name : $$value;" $(MODEL_BUILD)/$(1).m || { echo "model $(1): no constant $$name"; exit 1; }; \
	done
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# Run the verifier, which exits non-zero on an error; a time-out is a failure
define model_run
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	summary=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_BUILD)/$(1).log | tail -1); \
	if [ $$status = 124 ]; then \
	  echo "model $(1): FAIL, no result within $(MODEL_SECONDS) s"; exit 1; \
	fi; \
	if [ -z "$(2)" ]; then \
	  if [ $$status = 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): PASS, $$summary"; \
	  else \
	    echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; \
	    grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log; exit 1; \
	  fi; \
	elif [ $$status != 0 ] && grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log | grep -qF "$(2)"; then \
	  echo "model $(1): counterexample found as intended ($(2)), $$summary"; \
	else \
	  echo "model $(1): FAIL, the broken variant was not caught"; \
	  grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log; exit 1; \
	fi
endef

$(addprefix model-,$(MODEL_PASS)): model-%:
	$(call model_build,$*)
	$(call model_run,$*,)

$(addprefix model-,$(MODEL_FAIL)): model-%:
	$(call model_build,$*)
	$(call model_run,$*,$($*_EXPECT))

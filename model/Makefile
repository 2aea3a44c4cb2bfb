BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 2
TIME_LIMIT := 300

slot_protocol_options := --deadlock-detection stuck
index_pipeline_options := --deadlock-detection off

# runs: model, constants changed from the model's own, and for a run that
# must find a counterexample, the text of the failed check

protocol_model := slot_protocol

protocol_token_gate_model := slot_protocol
protocol_token_gate_set := TOKEN_GATE=0
protocol_token_gate_expect := token for a vertex that the shader does not hold

protocol_slot_flags_model := slot_protocol
protocol_slot_flags_set := GATE_BY_SLOT_FLAG=1
protocol_slot_flags_expect := triangle names a slot that the shader does not hold

pipeline_fan_model := index_pipeline

pipeline_strip_model := index_pipeline
pipeline_strip_set := RANDOM_TOPOLOGY=1

pipeline_fan_restart_model := index_pipeline
pipeline_fan_restart_set := RANDOM_INDICES=5 RANDOM_RESTART=1 RANDOM_RESTART_LANE=1 SETUP_STALLS=0 LAUNCH_STALLS=0 VERTEX_DEPTH=3

pipeline_strip_restart_model := index_pipeline
pipeline_strip_restart_set := SLOTS=4 RANDOM_TOPOLOGY=1 RANDOM_RESTART=1 RANDOM_RESTART_LANE=1 SETUP_STALLS=0 LAUNCH_STALLS=0

pipeline_list_restart_model := index_pipeline
pipeline_list_restart_set := SLOTS=4 RANDOM_TOPOLOGY=0 RANDOM_RESTART=1 RANDOM_RESTART_LANE=1 RANDOM_MASK=1 SETUP_STALLS=0 LAUNCH_STALLS=0

pipeline_strip_draws_model := index_pipeline
pipeline_strip_draws_set := SLOTS=4 RANDOM_TOPOLOGY=1 RANDOM_DRAWS=1 SETUP_STALLS=0 LAUNCH_STALLS=0

# strip draws with setup and launch stalls; a vertex queue of three keeps the
# run within the time limit
pipeline_strip_draws_stalls_model := index_pipeline
pipeline_strip_draws_stalls_set := SLOTS=4 RANDOM_TOPOLOGY=1 RANDOM_DRAWS=1 RANDOM_INDICES=5 VERTEX_DEPTH=3

pipeline_strip_draws_stalls_continues_model := index_pipeline
pipeline_strip_draws_stalls_continues_set := $(pipeline_strip_draws_stalls_set) FAIL_ON_CONTINUATION=1 RENUMBER=0
pipeline_strip_draws_stalls_continues_expect := triangle after idx_last without idx_first

SCRIPTS := 1 2 3 4 5 6 7 8 9 10
$(foreach n,$(SCRIPTS),$(eval pipeline_script$(n)_model := index_pipeline))
$(foreach n,$(SCRIPTS),$(eval pipeline_script$(n)_set := SCENARIO=$(n)))

# scripts 7 to 10 continue draws after a last beat; each must form a triangle
# there, which the model reports when told to fail on one
CONTINUATIONS := 7 8 9 10
$(foreach n,$(CONTINUATIONS),$(eval pipeline_script$(n)_continues_model := index_pipeline))
$(foreach n,$(CONTINUATIONS),$(eval pipeline_script$(n)_continues_set := SCENARIO=$(n) FAIL_ON_CONTINUATION=1 RENUMBER=0))
$(foreach n,$(CONTINUATIONS),$(eval pipeline_script$(n)_continues_expect := triangle after idx_last without idx_first))

pipeline_held_late_model := index_pipeline
pipeline_held_late_set := SCENARIO=2 HELD_RULE=0 RENUMBER=0
pipeline_held_late_expect := triangle names a released slot

pipeline_held_waiting_model := index_pipeline
pipeline_held_waiting_set := SCENARIO=5 HELD_RULE=1 RENUMBER=0
pipeline_held_waiting_expect := triangle names a reallocated slot

pipeline_release_hit_model := index_pipeline
pipeline_release_hit_set := SCENARIO=4 HOLD_BEAT=0 RENUMBER=0
pipeline_release_hit_expect := slot released in the cycle that a beat hits it

pipeline_token_gate_model := index_pipeline
pipeline_token_gate_set := SCENARIO=3 TOKEN_GATE=0 RENUMBER=0
pipeline_token_gate_expect := credit count within SLOTS

pipeline_fan_four_slots_model := index_pipeline
pipeline_fan_four_slots_set := SLOTS=4
pipeline_fan_four_slots_expect := no progress while draining

pipeline_release_ahead_one_model := index_pipeline
pipeline_release_ahead_one_set := SCENARIO=1 RELEASE_AHEAD=1 RENUMBER=0
pipeline_release_ahead_one_expect := no progress while draining

# larger sizes, each under the time limit, run by make full

pipeline_list_model := index_pipeline
pipeline_list_set := RANDOM_INDICES=5 RANDOM_TOPOLOGY=0

pipeline_fan_draws_model := index_pipeline
pipeline_fan_draws_set := RANDOM_DRAWS=1 SETUP_STALLS=0 LAUNCH_STALLS=0

pipeline_any_topology_model := index_pipeline
pipeline_any_topology_set := RANDOM_INDICES=4 RANDOM_TOPOLOGY=3 SETUP_STALLS=0 LAUNCH_STALLS=0

pipeline_strip_draws_stalls_deep_model := index_pipeline
pipeline_strip_draws_stalls_deep_set := SLOTS=4 RANDOM_TOPOLOGY=1 RANDOM_DRAWS=1 RANDOM_INDICES=5

pipeline_fan_restart_deep_model := index_pipeline
pipeline_fan_restart_deep_set := RANDOM_INDICES=5 RANDOM_RESTART=1 RANDOM_RESTART_LANE=1 SETUP_STALLS=0 LAUNCH_STALLS=0

PROTOCOL_RUNS := protocol protocol_token_gate protocol_slot_flags
PIPELINE_RUNS := pipeline_fan pipeline_strip pipeline_fan_restart pipeline_strip_restart \
  pipeline_list_restart pipeline_strip_draws pipeline_strip_draws_stalls \
  pipeline_strip_draws_stalls_continues $(foreach n,$(SCRIPTS),pipeline_script$(n)) \
  $(foreach n,$(CONTINUATIONS),pipeline_script$(n)_continues) \
  pipeline_held_late pipeline_held_waiting pipeline_release_hit pipeline_token_gate \
  pipeline_fan_four_slots pipeline_release_ahead_one
FULL_RUNS := pipeline_list pipeline_fan_draws pipeline_any_topology pipeline_fan_restart_deep \
  pipeline_strip_draws_stalls_deep

.PHONY: all full protocol pipeline clean
.DELETE_ON_ERROR:

all: protocol pipeline

protocol: $(PROTOCOL_RUNS:%=$(BUILD)/%.result)

pipeline: $(PIPELINE_RUNS:%=$(BUILD)/%.result)

full: all $(FULL_RUNS:%=$(BUILD)/%.result)

$(BUILD):
	mkdir -p $@

# a run passes when the verifier finds no error or, for a run given a
# counterexample to find, when it stops on that check; such runs take one
# thread, so that the first counterexample found is always the same
$(BUILD)/%.result: slot_protocol.m index_pipeline.m Makefile | $(BUILD)
	@cp $($*_model).m $(BUILD)/$*.m
	@for setting in $($*_set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(BUILD)/$*.m; \
	  grep -q "^  $$name: $$value;" $(BUILD)/$*.m || { echo "$*: no constant $$name"; exit 1; }; \
	done
	@$(RUMUR) --quiet --threads $(if $($*_expect),1,$(THREADS)) $($($*_model)_options) --output $(BUILD)/$*.c $(BUILD)/$*.m
	@$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$*.log); \
	rules=$$(sed -n 's/^[[:space:]]*[0-9]* states, \([0-9]*\) rules fired.*/\1/p' $(BUILD)/$*.log); \
	if [ $$status -eq 124 ]; then \
	  echo "FAIL $* ran past $(TIME_LIMIT) s ($$(grep -o '[0-9]* states explored' $(BUILD)/$*.log | tail -n 1))"; exit 1; \
	elif [ -z "$($*_expect)" ]; then \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$*.log; then \
	    echo "PASS $* ($$states states, $$rules rules, $$seconds s)"; \
	  else \
	    echo "FAIL $*: $$(grep -A2 'error trace for' $(BUILD)/$*.log | tail -1)"; exit 1; \
	  fi; \
	elif grep -q "error(s) found" $(BUILD)/$*.log && grep -A2 'error trace for' $(BUILD)/$*.log | grep -qF "$($*_expect)"; then \
	  echo "PASS $* finds: $($*_expect) ($$states states, $$rules rules, $$seconds s)"; \
	else \
	  echo "FAIL $* does not find: $($*_expect)"; exit 1; \
	fi
	@touch $@

clean:
	rm -rf $(BUILD)

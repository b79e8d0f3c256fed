BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300

# CONFIGURATIONS
# name: model file, constant changes, expected result ("pass" or the message
# that the checker must report)
messages_MODEL := messages.m
messages_SED :=
messages_EXPECT := pass

# two commands in flight and reads only, for stale acknowledges on both sides
TWO_COMMANDS := s/^  HOST_PENDING : 1;/  HOST_PENDING : 2;/; s/^  HOST_ROOM : 1; /  HOST_ROOM : 2; /; \
  s/^  WINDOW_MAX : 1;/  WINDOW_MAX : 2;/; s/^  QUEUE_DEPTH : 1;/  QUEUE_DEPTH : 2;/; \
  s/^  WRITES : true;/  WRITES : false;/; s/^  DISRUPTIONS : 1; /  DISRUPTIONS : 0; /
messages_two_commands_MODEL := messages.m
messages_two_commands_SED := $(TWO_COMMANDS)
messages_two_commands_EXPECT := pass

# two commands at window 1, where the command's window check binds
SMALL_WINDOW := s/^  HOST_PENDING : 1;/  HOST_PENDING : 2;/; s/^  QUEUE_DEPTH : 1;/  QUEUE_DEPTH : 2;/; \
  s/^  WRITES : true;/  WRITES : false;/; s/^  DISRUPTIONS : 1; /  DISRUPTIONS : 0; /
messages_small_window_MODEL := messages.m
messages_small_window_SED := $(SMALL_WINDOW)
messages_small_window_EXPECT := pass

pipeline_receive_MODEL := pipeline.m
pipeline_receive_SED := s/^  TRANSMIT_SIDE : true;/  TRANSMIT_SIDE : false;/
pipeline_receive_EXPECT := pass

pipeline_transmit_MODEL := pipeline.m
pipeline_transmit_SED := s/^  RECEIVE_SIDE : true;/  RECEIVE_SIDE : false;/
pipeline_transmit_EXPECT := pass

# each of the two close rules on its own
pipeline_close_no_wait_MODEL := pipeline.m
pipeline_close_no_wait_SED := s/^  TRANSMIT_SIDE : true;/  TRANSMIT_SIDE : false;/; s/^  CLOSE_WAITS_FOR_FRAMES : true;/  CLOSE_WAITS_FOR_FRAMES : false;/
pipeline_close_no_wait_EXPECT := pass

pipeline_close_no_check_MODEL := pipeline.m
pipeline_close_no_check_SED := s/^  TRANSMIT_SIDE : true;/  TRANSMIT_SIDE : false;/; s/^  COMMIT_CHECKS_OPEN : true;/  COMMIT_CHECKS_OPEN : false;/
pipeline_close_no_check_EXPECT := pass

# earlier rules, each of which must show its counterexample again
old_wrap_compare_MODEL := messages.m
old_wrap_compare_SED := $(TWO_COMMANDS); s/^  WRAP_COMPARE : true;/  WRAP_COMPARE : false;/
old_wrap_compare_EXPECT := invariant "every outstanding sequence has exactly one slot" failed

old_duplicate_replay_MODEL := messages.m
old_duplicate_replay_SED := s/^  NAK_REPLAY_ONLY : true;/  NAK_REPLAY_ONLY : false;/
old_duplicate_replay_EXPECT := invariant "replays bounded by losses" failed

old_no_probe_MODEL := messages.m
old_no_probe_SED := s/^  WINDOW_PROBE : true;/  WINDOW_PROBE : false;/
old_no_probe_EXPECT := deadlock

old_stale_completion_MODEL := messages.m
old_stale_completion_SED := s/^  STALE_COMPLETION_DROP : true;/  STALE_COMPLETION_DROP : false;/
old_stale_completion_EXPECT := completion with nothing issued

old_command_window_MODEL := messages.m
old_command_window_SED := $(SMALL_WINDOW); s/^  COMMAND_WINDOW : true;/  COMMAND_WINDOW : false;/
old_command_window_EXPECT := invariant "frames sent and owed fit the window" failed

old_no_bypass_MODEL := pipeline.m
old_no_bypass_SED := s/^  TRANSMIT_SIDE : true;/  TRANSMIT_SIDE : false;/; s/^  BYPASS : true;/  BYPASS : false;/
old_no_bypass_EXPECT := decision on a stale rcv_nxt

old_close_commit_MODEL := pipeline.m
old_close_commit_SED := s/^  TRANSMIT_SIDE : true;/  TRANSMIT_SIDE : false;/; s/^  CLOSE_WAITS_FOR_FRAMES : true;/  CLOSE_WAITS_FOR_FRAMES : false;/; \
  s/^  COMMIT_CHECKS_OPEN : true;/  COMMIT_CHECKS_OPEN : false;/
old_close_commit_EXPECT := state changed between decision and commit

old_scan_write_MODEL := pipeline.m
old_scan_write_SED := s/^  RECEIVE_SIDE : true;/  RECEIVE_SIDE : false;/; s/^  REARM_AS_REQUEST : true;/  REARM_AS_REQUEST : false;/
old_scan_write_EXPECT := invariant "no transmit write lost" failed

old_commit_priority_MODEL := pipeline.m
old_commit_priority_SED := s/^  TRANSMIT_SIDE : true;/  TRANSMIT_SIDE : false;/; s/^  DISPLACE_COMMIT : true;/  DISPLACE_COMMIT : false;/
old_commit_priority_EXPECT := ring request waited past its bound

CHECKS := messages messages_two_commands messages_small_window pipeline_receive pipeline_transmit \
          pipeline_close_no_wait pipeline_close_no_check
OLD_RULES := old_wrap_compare old_duplicate_replay old_no_probe old_stale_completion \
             old_command_window old_no_bypass old_close_commit old_scan_write old_commit_priority

.PHONY: all checks old_rules clean
.SECONDEXPANSION:
.SECONDARY:
all: checks old_rules
checks: $(CHECKS:%=$(BUILD)/%.result)
old_rules: $(OLD_RULES:%=$(BUILD)/%.result)

$(BUILD):
	mkdir -p $@

# SOURCE, VERIFIER, RUN
$(BUILD)/%.m: $$($$*_MODEL) Makefile | $(BUILD)
	sed -e '$($*_SED)' $< > $@
	@if [ -n '$($*_SED)' ] && cmp -s $< $@; then echo "$*: constant change did not apply"; exit 1; fi

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or an unexpected result fails the target.
$(BUILD)/%.result: $(BUILD)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$*.log | tail -1); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, time-out after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ '$($*_EXPECT)' = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	    echo "$*: FAIL, see $(BUILD)/$*.log"; grep -A2 'error trace for' $(BUILD)/$*.log; exit 1; fi; \
	  echo "$*: pass, $$states in $$seconds s" | tee $@; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF '$($*_EXPECT)' $(BUILD)/$*.log; then \
	    echo "$*: FAIL, expected counterexample not found"; exit 1; fi; \
	  echo "$*: counterexample as expected, $$states in $$seconds s" | tee $@; \
	fi


clean:
	rm -rf $(BUILD)

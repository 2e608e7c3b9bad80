BUILD ?= ../build/formal
THREADS ?= 3
LIMIT ?= 300
CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

models := row_protocol strip_pipeline

# each variant breaks one rule and must end in its own counterexample
variants := watchdog_restart mailbox_after_fault schedule_bound active_lines \
            window lead reset_replay read_end gray_count

watchdog_restart_model := row_protocol
watchdog_restart_edit := s/^  WATCHDOG_RESTART_ON_MAILBOX: true;/  WATCHDOG_RESTART_ON_MAILBOX: false;/
watchdog_restart_expect := eye did not relock at the next frame

mailbox_after_fault_model := row_protocol
mailbox_after_fault_edit := s/^  MAILBOX_AFTER_FAULT: true;/  MAILBOX_AFTER_FAULT: false;/
mailbox_after_fault_expect := eye did not relock at the next frame

schedule_bound_model := row_protocol
schedule_bound_edit := s/^  SCHEDULE_UPPER_BOUND: true;/  SCHEDULE_UPPER_BOUND: false;/
schedule_bound_expect := invariant "reads resident" failed

active_lines_model := row_protocol
active_lines_edit := s/^  V_ACTIVE: 2;/  V_ACTIVE: 3;/
active_lines_expect := invariant "reads resident" failed

window_model := row_protocol
window_edit := s/^  WINDOW: SLOTS - 2;/  WINDOW: SLOTS - 1;/
window_expect := invariant "reads resident" failed

lead_model := row_protocol
lead_edit := s/^  LEAD: 3;/  LEAD: 2;/
lead_expect := invariant "reads resident" failed

reset_replay_model := row_protocol
reset_replay_edit := s/^    mailbox_last := seen\[MAILBOX_BIT\];/    mailbox_last := false;/
reset_replay_expect := mailbox read after it was released

read_end_model := strip_pipeline
read_end_edit := s/^  READ_LAST: 10;/  READ_LAST: 11;/
read_end_expect := invariant "reads resident" failed

gray_count_model := strip_pipeline
gray_count_edit := s/^  return value ^ (value >> 1);/  return value;/
gray_count_expect := count seen out of order

.PHONY: model tools
.SECONDEXPANSION:

model: tools $(models:%=$(BUILD)/%.pass) $(variants:%=$(BUILD)/%.fail)
	@cat $(models:%=$(BUILD)/%.pass) $(variants:%=$(BUILD)/%.fail)

tools:
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "C compiler $(CC) not found"; exit 1; }

$(BUILD)/%.pass: %.m Makefile | tools
	@mkdir -p $(BUILD)
	rumur --threads $(THREADS) --pack-state off --colour off --output $(BUILD)/$*.c $<
	$(CC) $(MODEL_CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  sed -n '/error trace/,$$p' $(BUILD)/$*.log | head -n 80; \
	  echo "$*: failed with status $$status, see $(BUILD)/$*.log"; exit 1; fi
	@grep -q ' states, ' $(BUILD)/$*.log || { echo "$*: no state count in the log"; exit 1; }
	@echo "$*: pass, $$(grep ' states, ' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')" > $@

# a variant passes when the checker stops with exactly the expected error
$(BUILD)/%.fail: $$($$*_model).m Makefile | tools
	@mkdir -p $(BUILD)
	sed '$($*_edit)' $($*_model).m > $(BUILD)/$*.m
	@! cmp -s $($*_model).m $(BUILD)/$*.m || { echo "$*: edit did not apply"; exit 1; }
	rumur --threads $(THREADS) --pack-state off --colour off --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(MODEL_CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then echo "$*: expected a counterexample, got status $$status"; exit 1; fi
	@grep -q '$($*_expect)' $(BUILD)/$*.log || { \
	  grep -A2 'error trace for' $(BUILD)/$*.log; echo "$*: wrong counterexample"; exit 1; }
	@echo '$*: fails as intended ($($*_expect)),' "$$(grep ' states, ' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')" > $@

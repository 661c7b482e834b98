RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIMEOUT ?= 300
BUILD ?= ../../build/murphi

CHECKS := messages messages_one_entry pipeline_arbiter pipeline_reserve
FAULTS := messages_l2_keeps pipeline_one_retry_ptr pipeline_fill_any \
          pipeline_edge_resv pipeline_late_resv

# VARIANTS (name, model, constant settings)
messages_SET :=
messages_one_entry_SET := NE=1
messages_l2_keeps_SET := FAULT_L2_KEEPS=1
pipeline_arbiter_SET := MODE=1
pipeline_reserve_SET := MODE=2
pipeline_one_retry_ptr_SET := MODE=1 FAULT_ONE_RETRY_PTR=1
pipeline_fill_any_SET := MODE=1 FAULT_FILL_ANY=1
pipeline_edge_resv_SET := MODE=2 FAULT_EDGE_RESV=1
pipeline_late_resv_SET := MODE=2 FAULT_LATE_RESV=1

model_of = $(firstword $(subst _, ,$(1)))

.PHONY: all model-faults clean
.SECONDARY:

all: $(CHECKS:%=$(BUILD)/%.pass)

model-faults: $(FAULTS:%=$(BUILD)/%.fails)

$(BUILD):
	mkdir -p $@

# Every setting must hit exactly one constant line, or the variant is wrong.
$(BUILD)/%.m: messages.m pipeline.m Makefile | $(BUILD)
	cp $(call model_of,$*).m $@
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  test $$(grep -c "^  $$name: [0-9]*;" $@) -eq 1 || { echo "$*: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: [0-9]*;/  $$name: $$value;/" $@; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) $< --output $@

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	@echo "checking $*"
	@status=0; timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -v "states explored in" $(BUILD)/$*.log | tail -40; \
	  echo "$*: FAILED (exit $$status, 124 is a timeout), log in $(BUILD)/$*.log"; exit 1; \
	fi
	@grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -1
	@touch $@

# A fault variant passes only when the checker finds an error in time.
$(BUILD)/%.fails: $(BUILD)/%.bin
	@rm -f $@
	@echo "expecting $* to fail"
	@status=0; timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "error(s) found" $(BUILD)/$*.log; then \
	  echo "$*: fault NOT shown (exit $$status), log in $(BUILD)/$*.log"; exit 1; \
	fi
	@grep -m1 -E "Assertion failed|Invariant|deadlock" $(BUILD)/$*.log
	@touch $@

clean:
	rm -rf $(BUILD)

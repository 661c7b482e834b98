# LAYOUT TARGETS THAT SIGN-OFF DOES NOT MEASURE
# These read the layouts as they stand and build none, so run the flow first.
TARGETS_DIR := $(BUILD)/figure_checks
TARGETS_CASES := tests/cases/check_targets

.PHONY: targets targets-clock targets-test

targets: targets-clock
	python3 scripts/check_targets.py --build $(BUILD) --clocks $(TARGETS_DIR)/clocks

# The top's last database, after the routed ECO or else after its clock tree.
targets_top_db = $(firstword $(wildcard $(BUILD)/cheviot_tlb/eco/final.odb) $(BUILD)/cheviot_tlb/cts/cts.odb)
targets_top_spef = $(if $(findstring /eco/,$(targets_top_db)),$(BUILD)/cheviot_tlb/eco/final.spef)
targets_clock_env = $(call layout_env,cheviot_tlb) INPUT_DB=$(targets_top_db) SPEF=$(targets_top_spef) \
  PARTITIONS="$(PARTITIONS)"

# CLOCK ARRIVALS AT THE PARTITION PINS
# One session a corner, as sign-off times each corner.
targets-clock:
	@test -f $(targets_top_db) || (echo "no clock tree of cheviot_tlb at $(targets_top_db)"; exit 1)
	$(call run_layout,$(TARGETS_DIR)/clocks/slow,scripts/clock_pins.tcl,$(targets_clock_env) \
	  CORNER=slow REPORT=$(TARGETS_DIR)/clocks/slow.txt)
	$(call run_layout,$(TARGETS_DIR)/clocks/fast,scripts/clock_pins.tcl,$(targets_clock_env) \
	  LIB_FILES="$(FAST_LIB_FILES) $(foreach m,$(cheviot_tlb_MACROS),$(LIB_DIR)/$m.lib) $(foreach b,$(cheviot_tlb_BLOCKS),$(BUILD)/$b/views/$b_fast.lib)" \
	  CORNER=fast REPORT=$(TARGETS_DIR)/clocks/fast.txt)

# BAD INPUTS
# Each case holds one kind of miss or one broken input, and must fail with
# its own message. The pending file of the cases lists nothing that they miss.
define targets_case
	@if python3 scripts/check_targets.py --pending $(TARGETS_CASES)/pending $1 > $(TARGETS_DIR)/test.log 2>&1; then \
	  cat $(TARGETS_DIR)/test.log; echo "check_targets.py passed $2"; exit 1; \
	elif ! grep -q "^FAIL .*$3" $(TARGETS_DIR)/test.log; then \
	  cat $(TARGETS_DIR)/test.log; echo "check_targets.py failed $2 for another reason"; exit 1; \
	else \
	  echo "check_targets.py fails $2: $$(grep '^FAIL' $(TARGETS_DIR)/test.log | head -1)"; \
	fi
endef

targets-test:
	@mkdir -p $(TARGETS_DIR)
	$(call targets_case,--check slvt --level coalescer --build $(TARGETS_CASES)/slvt,an SLVT share of 60%,SLVT holds)
	$(call targets_case,--check utilization --level coalescer --build $(TARGETS_CASES)/utilization,a dense partition,placed utilization)
	$(call targets_case,--check channels --build $(TARGETS_CASES)/channels,a wide channel,channel of)
	$(call targets_case,--check clock --build $(TARGETS_CASES)/clock --clocks $(TARGETS_CASES)/clock/clocks,a late partition,from the top's at FF)
	$(call targets_case,--check clock --build $(TARGETS_CASES)/clock --clocks $(TARGETS_CASES)/clock/broken,a garbled clock report,unparsed line)
	$(call targets_case,--check clock --build $(TARGETS_CASES)/clock --clocks $(TARGETS_CASES)/clock/none,a missing clock report,missing)
	@python3 scripts/check_targets.py --pending $(TARGETS_CASES)/slvt/pending --check slvt --level coalescer \
	  --build $(TARGETS_CASES)/slvt > $(TARGETS_DIR)/test.log 2>&1 \
	  || (cat $(TARGETS_DIR)/test.log; echo "check_targets.py failed an SLVT miss that a pending row lists"; exit 1)
	@echo "check_targets.py passes an SLVT miss that a pending row lists"

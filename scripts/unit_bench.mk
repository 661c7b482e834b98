# UNIT BENCH OF TLB_BANKS
# Both runs of tb/tlb_banks_tb.sv on rtl/, each ending in BENCH PASS.
UNIT_BENCH := $(BUILD)/unit_bench
UNIT_BENCH_FILES := models/fakeram7_128x64.sv rtl/sram_128x64.sv rtl/tlb_bank_state.sv rtl/tlb_banks.sv \
  tb/tlb_banks_tb.sv
UNIT_BENCH_RUNS := directed random

.PHONY: unit-bench $(addprefix unit-bench-,$(UNIT_BENCH_RUNS))

unit-bench: $(addprefix unit-bench-,$(UNIT_BENCH_RUNS))

unit-bench-directed: UNIT_BENCH_PLUSARGS := +test=directed
unit-bench-random: UNIT_BENCH_PLUSARGS := +test=random +seed=1

$(addprefix unit-bench-,$(UNIT_BENCH_RUNS)): unit-bench-%:
	@rm -rf $(UNIT_BENCH)/$* && mkdir -p $(UNIT_BENCH)/$*
	$(call run_bench_sim,$(UNIT_BENCH)/$*,tlb_banks_tb,$(UNIT_BENCH_FILES),$(UNIT_BENCH_PLUSARGS) +period_ns=0.709)
	@last=$$(tail -n 1 $(UNIT_BENCH)/$*/sim.log); \
	  grep -m 3 '^ERROR' $(UNIT_BENCH)/$*/sim.log | sed 's/^/  /'; \
	  echo "unit bench $*: $$last"; \
	  [ "$$last" = "BENCH PASS" ]

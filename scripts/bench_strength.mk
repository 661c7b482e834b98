# BENCH STRENGTH
# Each tests/cases/bench_*.patch is a hand mutation of the TLB array. It is
# applied to a copy of rtl/, and the testbench run must end in BENCH FAIL. The
# unchanged copy must end in BENCH PASS, so that a failure is the patch's own.
BENCH_STRENGTH := $(BUILD)/bench_strength
BENCH_CASES := $(sort $(basename $(notdir $(wildcard tests/cases/bench_*.patch))))
BENCH_TOP := cheviot_tlb_tb
BENCH_MODELS := models/fakeram7_128x64.sv models/fakeregfile_32x46.sv
BENCH_PLUSARGS := +test=replacement +period_ns=0.709
bench_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cheviot_tlb.json"))["files"]))')

.PHONY: bench-cases bench-case-unchanged $(addprefix bench-case-,$(BENCH_CASES))

bench-cases: bench-case-unchanged $(addprefix bench-case-,$(BENCH_CASES))

# $1 case, $2 patch or nothing, $3 verdict the run must end in
define bench_case_rule
bench-case-$1:
	@rm -rf $(BENCH_STRENGTH)/$1 && mkdir -p $(BENCH_STRENGTH)/$1 && cp -r rtl $(BENCH_STRENGTH)/$1/rtl
	$(if $2,@patch -s -p1 -d $(BENCH_STRENGTH)/$1 < $2 || { echo "$1: $2 does not apply"; exit 1; })
	$$(call run_bench_sim,$(BENCH_STRENGTH)/$1,$(BENCH_TOP),$(BENCH_MODELS) \
	  $$(addprefix $(BENCH_STRENGTH)/$1/,$$(bench_rtl)) tb/cheviot_tlb_tb.sv,$(BENCH_PLUSARGS))
	@verdict=$$$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_STRENGTH)/$1/sim.log | tail -1 | cut -d' ' -f2); \
	  grep -m 3 '^ERROR' $(BENCH_STRENGTH)/$1/sim.log | sed 's/^/  /'; \
	  echo "$1: $$$${verdict:-no verdict}"; \
	  [ "$$$$verdict" = "$3" ]
endef

$(eval $(call bench_case_rule,unchanged,,PASS))
$(foreach case,$(BENCH_CASES),$(eval $(call bench_case_rule,$(case),tests/cases/$(case).patch,FAIL)))

# UNIT BENCH STRENGTH
# The unit bench of tlb_banks must fail on the same hand mutations, and on
# tests/cases/unit_*.patch, which break a rule in one set and way alone.
UNIT_CASES := $(BENCH_CASES) $(sort $(basename $(notdir $(wildcard tests/cases/unit_*.patch))))
UNIT_STRENGTH := $(BUILD)/unit_strength
UNIT_RTL := rtl/sram_128x64.sv rtl/tlb_bank_state.sv rtl/tlb_banks.sv

.PHONY: unit-cases $(addprefix unit-case-,$(UNIT_CASES))

unit-cases: $(addprefix unit-case-,$(UNIT_CASES))

# $1 case
define unit_case_rule
unit-case-$1:
	@rm -rf $(UNIT_STRENGTH)/$1 && mkdir -p $(UNIT_STRENGTH)/$1 && cp -r rtl $(UNIT_STRENGTH)/$1/rtl
	@patch -s -p1 -d $(UNIT_STRENGTH)/$1 < tests/cases/$1.patch || { echo "$1: patch does not apply"; exit 1; }
	$$(call run_bench_sim,$(UNIT_STRENGTH)/$1,tlb_banks_tb,models/fakeram7_128x64.sv \
	  $$(addprefix $(UNIT_STRENGTH)/$1/,$(UNIT_RTL)) tb/tlb_banks_tb.sv,+test=directed +period_ns=0.709)
	@verdict=$$$$(grep -E '^BENCH (PASS|FAIL)' $(UNIT_STRENGTH)/$1/sim.log | tail -1 | cut -d' ' -f2); \
	  echo "unit $1: $$$${verdict:-no verdict}"; \
	  [ "$$$$verdict" = "FAIL" ]
endef

$(foreach case,$(UNIT_CASES),$(eval $(call unit_case_rule,$(case))))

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

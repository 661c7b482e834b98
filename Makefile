# CHEVIOT-TLB build and checks. Every result is rebuilt from committed files.

LEVELS := coalescer tlb_banks cheviot_tlb

-include tools/tools.mk
-include flow/flow.mk
-include $(wildcard scripts/*.mk)

.PHONY: all ci check lock bench early model model-faults reference signoff ci-flow flow-check layout-checks

all: flow

# CHECKS RUN IN CI
ci: lock reference bench ci-flow early check flow-check layout-checks

# The project's own checks of the built layouts, once every level is routed.
layout-checks: ci-flow
	$(MAKE) targets targets-test scan-sim scan-sim-test reset-sim reset-sim-test flat-timing flat-timing-test
	$(MAKE) equiv equiv-test

lock:
	signoff lock

reference:
	python3 model/test_reference.py

bench: $(foreach level,$(LEVELS),bench-$(level))

# The three levels share one testbench, so their runs go side by side.
bench-%:
	signoff run signoff/$*.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/$*.bench

early: $(foreach level,$(LEVELS),early-$(level))

early-%: build/%/place/placed.def
	signoff run signoff/$*.toml -j 4 --early build/$*/place/placed.def --out build/signoff/$*.early

check: place
	python3 scripts/check_floorplan.py
	$(MAKE) check-floorplan-test

# Every level runs through routing, the ECO on the routed database and the GDS merge.
ci-flow: final-coalescer final-tlb_banks final-cheviot_tlb

flow-check: ci-flow
	python3 scripts/check_flow.py --level coalescer --stage eco
	python3 scripts/check_flow.py --level tlb_banks --stage eco
	python3 scripts/check_flow.py --level cheviot_tlb --stage eco
	@if python3 scripts/check_flow.py --level coalescer --stage route --build tests/cases/check_flow_bad \
	    --pending tests/cases/check_flow_bad/pending > $(BUILD)/check_flow_bad.log 2>&1; then \
	  echo "check_flow.py passed a bad layout"; exit 1; \
	elif ! grep -q "^FAIL coalescer: .*unrouted nets" $(BUILD)/check_flow_bad.log; then \
	  cat $(BUILD)/check_flow_bad.log; echo "check_flow.py failed the bad layout for another reason"; exit 1; \
	fi

# PROTOCOL MODELS, outside CI
model:
	$(MAKE) -C model/murphi

model-faults:
	$(MAKE) -C model/murphi model-faults

# WHOLE SIGN-OFF, outside CI
# Levels run one at a time, partitions first, then the project's own checks.
# Every one runs, and the target fails if any of them failed.
signoff: flow
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j 4 || status=1; \
	done; \
	$(MAKE) targets scan-sim reset-sim flat-timing equiv || status=1; \
	exit $$status

# CHEVIOT-TLB build and checks. Every result is rebuilt from committed files.

LEVELS := coalescer tlb_banks cheviot_tlb

-include tools/tools.mk
-include flow/flow.mk
-include $(wildcard scripts/*.mk)

.PHONY: all ci check lock bench early model model-faults reference signoff ci-flow flow-check

all: flow

# CHECKS RUN IN CI
ci: lock reference bench ci-flow early check flow-check targets targets-test

lock:
	signoff lock

reference:
	python3 model/test_reference.py

bench: $(foreach level,$(LEVELS),bench-$(level))

# The three levels share one testbench, so their runs go side by side.
bench-%:
	signoff run signoff/$*.toml -j 4 --only lock,design,bench,mutants --out build/signoff/$*.bench

early: $(foreach level,$(LEVELS),early-$(level))

early-%: build/%/place/placed.def
	signoff run signoff/$*.toml -j 4 --early build/$*/place/placed.def --out build/signoff/$*.early

check: place
	python3 scripts/check_floorplan.py
	$(MAKE) check-floorplan-test

# Every level runs through routing and the GDS merge.
ci-flow: final-coalescer final-tlb_banks final-cheviot_tlb

flow-check: ci-flow
	python3 scripts/check_flow.py --level coalescer --stage route
	python3 scripts/check_flow.py --level tlb_banks --stage route
	python3 scripts/check_flow.py --level cheviot_tlb --stage route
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
signoff: flow
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml || exit 1; \
	done

# CHEVIOT-TLB build and checks. Every result is rebuilt from committed files.

LEVELS := coalescer tlb_banks cheviot_tlb

-include tools/tools.mk
-include flow/flow.mk

.PHONY: all ci check lock bench early model model-faults reference signoff

all: flow

# CHECKS RUN IN CI
ci: lock reference bench flow early check

lock:
	signoff lock

reference:
	python3 model/test_reference.py

bench: $(foreach level,$(LEVELS),bench-$(level))

# The three levels share one testbench, so their runs go side by side.
bench-%:
	signoff run signoff/$*.toml -j 4 --only lock,design,bench --out build/signoff/$*.bench

early: $(foreach level,$(LEVELS),early-$(level))

early-%: build/%/place/placed.def
	signoff run signoff/$*.toml -j 4 --early build/$*/place/placed.def --out build/signoff/$*.early

check: place
	python3 scripts/check_floorplan.py
	$(MAKE) check-floorplan-test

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

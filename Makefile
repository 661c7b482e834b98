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

bench:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

early:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early build/$$level/place/placed.def --out build/signoff/$$level.early || exit 1; \
	done

check:
	python3 scripts/check_floorplan.py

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

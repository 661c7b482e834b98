# GATE-LEVEL SIMULATION, poppy in four states without specify blocks
# $1 run folder, $2 harness module, $3 source files, $4 file of harness
# parameters (NAME=VALUE words), $5 plusargs, $6 file listing the cell models.
# Each run takes one thread. Past GATESIM_LIMIT seconds it is stopped and fails.
GATESIM_LIMIT := 600

define run_gatesim
	@echo "simulation in $1"
	@/usr/bin/time -f '%e s, %M KB' -o $1/runtime.txt timeout --kill-after=30 $(GATESIM_LIMIT) \
	  poppy sim --top $2 --threads 1 --build-threads 1 --seed 1 -nospecify +incdir+$1 \
	  $$(printf -- '-G %s ' $$(cat $4)) $$(sed 's/^/-v /' $6) $3 $5 > $1/sim.log 2>&1 \
	  || (status=$$?; tail -30 $1/sim.log; [ $$status -ne 124 ] || echo "$1: stopped after $(GATESIM_LIMIT) s"; exit 1)
	@echo "simulation took $$(cat $1/runtime.txt)"
endef

# TESTBENCH RUN ON A COPY OF THE RTL, poppy in four states
# $1 run folder, $2 bench top, $3 source files, $4 plusargs. The log is $1/sim.log,
# and the run is stopped past BENCH_SIM_LIMIT seconds.
BENCH_SIM_LIMIT := 300

define run_bench_sim
	@timeout --kill-after=30 $(BENCH_SIM_LIMIT) poppy sim --top $2 --seed 1 --threads 2 --build-threads 2 \
	  $3 $4 > $1/sim.log 2>&1; status=$$?; [ $$status -ne 124 ] || echo "$1: stopped after $(BENCH_SIM_LIMIT) s"
endef

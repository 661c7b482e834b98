# SYNTHESIS, gatesyn
# $1 level, $2 result folder, $3 environment
define run_synth
	@mkdir -p $2
	@echo "synthesis of $1"
	@env $3 OUT_DIR=$2 /usr/bin/time -f '%e s, %M KB' -o $2/runtime.txt \
	  gatesyn tools/synth.tcl > $2/log.txt 2>&1 || (tail -30 $2/log.txt; exit 1)
	@cat $2/cells.txt
endef

# LAYOUT, laypnr with OpenROAD's commands
# $1 result folder, $2 stage script, $3 environment, $4 optional wall-time
# limit in seconds. Past the limit the run is stopped and the stage fails.
define run_layout
	@mkdir -p $1
	@echo "$(notdir $(basename $2)) in $1"
	@env $3 HOOKS=tools/hooks /usr/bin/time -f '%e s, %M KB' -o $1/runtime.txt \
	  $(if $4,timeout --kill-after=60 $4) laypnr -threads $(THREADS) -no_splash -exit $2 > $1/log.txt 2>&1 \
	  || (status=$$?; tail -30 $1/log.txt; [ $$status -ne 124 ] || echo "$1: stopped after $4 s"; exit 1)
endef

# Make functions of the simulator and the equivalence checker
-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

# FLAT TIMING, laypnr with OpenSTA's commands
# $1 result folder, $2 environment. One shell command that exits as the
# script does, with the log, run time and peak memory in $1.
run_flat_timing = { mkdir -p $1 && env $2 HOOKS=tools/hooks /usr/bin/time -f '%e s, %M KB' -o $1/runtime.txt \
  laypnr -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl > $1/log.txt 2>&1 \
  || { tail -20 $1/log.txt; false; }; }

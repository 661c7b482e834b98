# EQUIVALENCE, eqcheck against gatesyn's reference of the RTL
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(strip $1)))]

# Syntheses and proofs take this lock in turn, so that make -j never runs two
# of them, each on $(THREADS) threads, side by side.
equiv_lock = $(abspath $(BUILD))/equivalence.lock

# Synthesis with its inner stages, which guide the proof
# $1 result folder, $2 stage folder, $3 environment of the flow's synthesis
define equiv_synth
	@mkdir -p $1
	@env $3 OUT_DIR=$1 STAGES_DIR=$2 flock $(equiv_lock) /usr/bin/time -f '%e s, %M KB' -o $1/runtime.txt \
	  gatesyn tools/equiv_synth.tcl > $1/log.txt 2>&1 || (tail -30 $1/log.txt; exit 1)
endef

# Reference of the RTL, flat, with the black boxes' ports in $2.boxes
# $1 top, $2 reference, $3 libraries, $4 black boxes, $5 outputs left out, $6 sources
define equiv_reference
	@mkdir -p $(dir $2)
	@gatesyn ref --top $1 --threads $(THREADS) $(addprefix --lib ,$3) $(addprefix --blackbox ,$4) \
	  $(addprefix --remove-port ,$5) --findings $(dir $2)findings.txt -o $2 $6 \
	  > $(dir $2)reference.log 2>&1 || (tail -30 $(dir $2)reference.log; exit 1)
endef

# Job file
# $1 job, $2 top, $3 netlist below the job's folder, $4 libraries, $5 clock inputs, $6 wall-time budget, s
define equiv_job
	@sed -e "s|@TOP@|$2|" -e "s|@NETLIST@|$3|" -e "s|@LIBERTY@|$(call equiv_list,$4)|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$5)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$6|" \
	  tools/equiv_job.yaml > $1
endef

# Runs job $2 in folder $1 and passes if eqcheck exits with $3 and its report
# gives the matching verdict: 0 EQUIVALENT, 1 NOT-EQUIVALENT. $4 is the
# wall-time budget of the job, s.
# eqcheck refuses a path through a symbolic link, so it runs in the real folder.
define run_equiv
	@cd "$$(readlink -f $1)" && rm -rf out && mkdir out && { \
	  flock $(equiv_lock) /usr/bin/time -f '%e s, %M KB' -o out/runtime.txt \
	    timeout --kill-after=30 $$(( $4 + 120 )) eqcheck --config $2 > out/eqcheck.log 2>&1; \
	  status=$$?; \
	  verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' out/report.json 2>/dev/null); \
	  echo "$1: $${verdict:-no verdict}, exit $$status, $$(tail -1 out/runtime.txt)"; \
	  grep -h 'Verdict:' out/eqcheck.log | sed 's/^.*Verdict: /  /'; \
	  [ $$status -ne 124 ] || echo "$1: stopped after $$(( $4 + 120 )) s"; \
	  [ $$status -eq $3 ] && [ "$$verdict" = "$(if $(filter 0,$3),EQUIVALENT,NOT-EQUIVALENT)" ]; \
	}
endef

# EQUIVALENCE OF THE LAST LAYOUT NETLISTS WITH THE RTL
EQUIV := $(BUILD)/equivalence
# Wall time of one proof, s. The longest, on the changed netlist, took 31 s.
EQUIV_BUDGET := 600
EQUIV_CLOCKS := clk

.PHONY: equiv equiv-test $(addprefix equiv-,$(LEVELS))

# One proof at a time, since each takes $(THREADS) threads.
.NOTPARALLEL: equiv
equiv: $(addprefix equiv-,$(LEVELS))

# The ECO stage writes the netlist beside its database.
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/eco/final.v: $(BUILD)/$(level)/eco/final.odb))

# Environment of the flow's synthesis of level $1, which must stay as in
# flow/flow.mk, or the netlists will differ.
equiv_synth_env = TOP=$1 RTL_FILES="$($1_RTL)" BLACKBOXES="$($1_BLACKBOXES)" \
  SDC=constraints/$1.func.sdc SIGNOFF_DIR=$(SIGNOFF_DIR) THREADS=$(THREADS) \
  LIB_FILES="$(LIB_FILES)" MACRO_LIB_FILES="$(foreach m,$($1_MACROS),$(LIB_DIR)/$m.lib)" DONT_USE="$(DONT_USE)"

equiv_libraries = $(LIB_FILES) $(foreach m,$($1_MACROS),$(LIB_DIR)/$m.lib)

# At a level with partitions, the layout flow stitches each partition's
# scan_in to the top's own flops, where the RTL wires it to the scan_in port.
# With scan_en at 0 no output of a partition depends on scan_in, as its own
# proof shows, so the pin is cut alike in the reference, its stages and the
# netlist copy.
equiv_cuts = $(foreach block,$($1_BLOCKS),--cut-pin $(block).scan_in)

# Fills folder $2 for a proof of netlist $3 of level $1. The scan chains end
# on scan_out, which the RTL ties off, so the port is taken off the reference
# and off the copy of the netlist. $4 holds more options of the copy.
define equiv_prepare
	@rm -rf $2
	$(call equiv_synth,$2/synth,$2/in/stages,$(call equiv_synth_env,$1))
	@cmp -s $2/synth/netlist.v $(BUILD)/$1/synth/netlist.v || \
	  { echo "$2: synthesis with stages wrote a netlist other than $(BUILD)/$1/synth/netlist.v"; exit 1; }
	$(call equiv_reference,$1,$2/in/ref.v,$(call equiv_libraries,$1),$($1_BLACKBOXES),scan_out,$($1_RTL))
	$(if $(call equiv_cuts,$1),@for file in $2/in/ref.v $2/in/stages/*.v; do \
	  python3 scripts/netlist_copy.py $$file $$file $(call equiv_cuts,$1) || exit 1; \
	done)
	@python3 scripts/netlist_copy.py $3 $2/in/net.v --top $1 --drop-output scan_out $(call equiv_cuts,$1) $4
	$(call equiv_job,$2/job.yaml,$1,in/net.v,$(call equiv_libraries,$1),$(EQUIV_CLOCKS),$(EQUIV_BUDGET))
endef

# PROOF OF EACH LEVEL
$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/synth/netlist.v $(BUILD)/%/eco/final.v scripts/netlist_copy.py
	@echo "equivalence of $(BUILD)/$*/eco/final.v with the RTL of $*"
	$(call equiv_prepare,$*,$(EQUIV)/$*,$(BUILD)/$*/eco/final.v)
	$(call run_equiv,$(EQUIV)/$*,job.yaml,0,$(EQUIV_BUDGET))

# CHECK ON A CHANGED NETLIST
# The first instance of one cell in the routed netlist of tlb_banks becomes
# another cell, as the test case names them, and the proof must fail.
EQUIV_TEST_LEVEL := tlb_banks
EQUIV_TEST_CHANGE := tests/cases/equiv_gate_change.txt

equiv-test: $(BUILD)/$(EQUIV_TEST_LEVEL)/synth/netlist.v $(BUILD)/$(EQUIV_TEST_LEVEL)/eco/final.v \
  scripts/netlist_copy.py $(EQUIV_TEST_CHANGE)
	@echo "equivalence of $(BUILD)/$(EQUIV_TEST_LEVEL)/eco/final.v, changed as $(EQUIV_TEST_CHANGE) says, with the RTL"
	$(call equiv_prepare,$(EQUIV_TEST_LEVEL),$(EQUIV)/test,$(BUILD)/$(EQUIV_TEST_LEVEL)/eco/final.v,\
	  --change-cell $(strip $(file <$(EQUIV_TEST_CHANGE))))
	$(call run_equiv,$(EQUIV)/test,job.yaml,1,$(EQUIV_BUDGET))
	@echo "the equivalence check rejects the changed netlist, as it should"

# GATE-LEVEL SIMULATION CHECKS
GATESIM := $(BUILD)/gatesim_checks
GATESIM_KIT := $(PLATFORM_DIR)/verilog/stdcell
GATESIM_CELLS := $(GATESIM)/cells/files.txt
GATESIM_MACROS := models/fakeram7_128x64.sv models/fakeregfile_32x46.sv
GATESIM_RTL := $(sort $(filter-out flow/clock_gate.v,$(foreach level,$(LEVELS),$($(level)_RTL)))) rtl/clock_gate.sv

.PHONY: scan-sim reset-sim scan-sim-test reset-sim-test reset-sim-rtl gatesim-cells

scan-sim: $(foreach level,$(LEVELS),scan-sim-$(level))

reset-sim: $(foreach level,$(LEVELS),reset-sim-$(level)) reset-sim-rtl

gatesim-cells:
	@python3 scripts/gatesim.py cells --kit $(GATESIM_KIT) --out $(GATESIM)/cells

# Runs the check $1 (scan or reset) on folder $2 and keeps its report there.
gatesim_report = python3 scripts/gatesim.py $1-check --out $2 > $2/report.txt; status=$$?; cat $2/report.txt; exit $$status

# $1 level
define gatesim_rules
.PHONY: scan-sim-$1 reset-sim-$1

scan-sim-$1: gatesim-cells
	@python3 scripts/gatesim.py scan-setup --netlist $(BUILD)/$1/eco/final.v \
	  $(foreach block,$($1_BLOCKS),--block $(block)=$(BUILD)/$(block)/eco/final.v) \
	  $(foreach level,$1 $($1_BLOCKS),--stitching $(level)=$(BUILD)/$(level)/scan/log.txt) \
	  --sdc constraints/$1.shift.sdc --kit $(GATESIM_KIT) --out $(GATESIM)/$1/scan
	$$(call run_gatesim,$(GATESIM)/$1/scan,scan_shift_tb,tb/scan_shift_tb.sv $(BUILD)/$1/eco/final.v \
	  $(foreach block,$($1_BLOCKS),$(BUILD)/$(block)/eco/final.v) $(GATESIM_MACROS),$(GATESIM)/$1/scan/parameters.txt, \
	  +shift_log=$(GATESIM)/$1/scan/shift.txt,$(GATESIM_CELLS))
	@$$(call gatesim_report,scan,$(GATESIM)/$1/scan)

reset-sim-$1: gatesim-cells
	@python3 scripts/gatesim.py reset-setup --level $1 --netlist $(BUILD)/$1/eco/final.v \
	  $(foreach block,$($1_BLOCKS),--block $(block)=$(BUILD)/$(block)/eco/final.v) --out $(GATESIM)/$1/reset
	$$(call run_gatesim,$(GATESIM)/$1/reset,reset_x_tb,tb/reset_x_tb.sv $(BUILD)/$1/eco/final.v \
	  $(foreach block,$($1_BLOCKS),$(BUILD)/$(block)/eco/final.v) $(GATESIM_MACROS),$(GATESIM)/$1/reset/parameters.txt, \
	  +output_log=$(GATESIM)/$1/reset/outputs.txt,$(GATESIM_CELLS))
	@$$(call gatesim_report,reset,$(GATESIM)/$1/reset)
endef

$(foreach level,$(LEVELS),$(eval $(call gatesim_rules,$(level))))

# The RTL top runs through the same harness. Its clock gate is the RTL latch.
reset-sim-rtl: gatesim-cells
	@python3 scripts/gatesim.py reset-setup --level cheviot_tlb --rtl rtl/cheviot_tlb.sv --out $(GATESIM)/cheviot_tlb_rtl/reset
	$(call run_gatesim,$(GATESIM)/cheviot_tlb_rtl/reset,reset_x_tb,tb/reset_x_tb.sv $(GATESIM_RTL) $(GATESIM_MACROS), \
	  $(GATESIM)/cheviot_tlb_rtl/reset/parameters.txt,+output_log=$(GATESIM)/cheviot_tlb_rtl/reset/outputs.txt,$(GATESIM_CELLS))
	@$(call gatesim_report,reset,$(GATESIM)/cheviot_tlb_rtl/reset)

# BAD INPUTS
# Each test damages a copy of the coalescer's routed netlist as its case
# file says, and passes only if the check fails on the damaged item.
GATESIM_TESTS := $(GATESIM)/tests

scan-sim-test: gatesim-cells
	@python3 scripts/gatesim.py damage --case tests/cases/scan_sim_cut_chain.json --netlist $(BUILD)/coalescer/eco/final.v \
	  --kit $(GATESIM_KIT) --out $(GATESIM_TESTS)/scan/coalescer.v
	@python3 scripts/gatesim.py scan-setup --netlist $(GATESIM_TESTS)/scan/coalescer.v \
	  --stitching coalescer=$(BUILD)/coalescer/scan/log.txt --sdc constraints/coalescer.shift.sdc --kit $(GATESIM_KIT) \
	  --out $(GATESIM_TESTS)/scan
	$(call run_gatesim,$(GATESIM_TESTS)/scan,scan_shift_tb,tb/scan_shift_tb.sv $(GATESIM_TESTS)/scan/coalescer.v, \
	  $(GATESIM_TESTS)/scan/parameters.txt,+shift_log=$(GATESIM_TESTS)/scan/shift.txt,$(GATESIM_CELLS))
	@if ($(call gatesim_report,scan,$(GATESIM_TESTS)/scan)); then \
	  echo "the scan shift check passed a cut chain"; exit 1; \
	fi
	@python3 scripts/gatesim.py expect --case tests/cases/scan_sim_cut_chain.json --report $(GATESIM_TESTS)/scan/report.txt

reset-sim-test: gatesim-cells
	@python3 scripts/gatesim.py damage --case tests/cases/reset_sim_no_reset.json --netlist $(BUILD)/coalescer/eco/final.v \
	  --kit $(GATESIM_KIT) --out $(GATESIM_TESTS)/reset/coalescer.v
	@python3 scripts/gatesim.py reset-setup --level coalescer --netlist $(GATESIM_TESTS)/reset/coalescer.v \
	  --out $(GATESIM_TESTS)/reset
	$(call run_gatesim,$(GATESIM_TESTS)/reset,reset_x_tb,tb/reset_x_tb.sv $(GATESIM_TESTS)/reset/coalescer.v, \
	  $(GATESIM_TESTS)/reset/parameters.txt,+output_log=$(GATESIM_TESTS)/reset/outputs.txt,$(GATESIM_CELLS))
	@if ($(call gatesim_report,reset,$(GATESIM_TESTS)/reset)); then \
	  echo "the reset check passed a control flop without reset"; exit 1; \
	fi
	@python3 scripts/gatesim.py expect --case tests/cases/reset_sim_no_reset.json --report $(GATESIM_TESTS)/reset/report.txt

# FLAT TIMING ACROSS THE LEVELS
FLAT_DIR := $(BUILD)/flat_timing
FLAT_TOP := cheviot_tlb
FLAT_MACROS := $(sort $(foreach level,$(LEVELS),$($(level)_MACROS)))
FLAT_PORT_INSTANCES := u_coal0 u_coal1 u_coal2 u_coal3
FLAT_SPEFS := $(foreach instance,$(FLAT_PORT_INSTANCES),$(instance) $(BUILD)/coalescer/eco/final.spef) \
  u_tlb $(BUILD)/tlb_banks/eco/final.spef
FLAT_NETLISTS := $(foreach level,$(PARTITIONS) $(FLAT_TOP),$(BUILD)/$(level)/eco/final.v)
FLAT_TABLE := runs/flat-timing-ports.rst

# Environment of a corner: $1 standard-cell Liberty, $2 corner name, $3 folder.
flat_env = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(foreach m,$(FLAT_MACROS),$(LEF_DIR)/$m.lef)" \
  LIB_FILES="$1 $(foreach m,$(FLAT_MACROS),$(LIB_DIR)/$m.lib)" CORNER=$2 OUT_DIR=$3 \
  TOP=$(FLAT_TOP) NETLISTS="$(FLAT_NETLISTS)" SPEFS="$(FLAT_SPEFS)" TOP_SPEF=$(BUILD)/$(FLAT_TOP)/eco/final.spef \
  SDC=constraints/$(FLAT_TOP).func.sdc PARTITION_SDCS="$(foreach level,$(PARTITIONS),constraints/$(level).func.sdc)" \
  PORT_INSTANCES="$(FLAT_PORT_INSTANCES)" PENDING=signoff/pending

.PHONY: flat-timing flat-timing-test

# Routing writes the netlist beside its database.
$(FLAT_NETLISTS): %/final.v: %/final.odb ;

# Both corners run even when the first fails, so that the table shows both.
flat-timing: $(foreach level,$(LEVELS),$(BUILD)/$(level)/eco/final.spef) $(FLAT_NETLISTS)
	@rm -rf $(FLAT_DIR)/SS $(FLAT_DIR)/FF
	@status=0; \
	echo "flat timing at SS in $(FLAT_DIR)/SS"; \
	$(call run_flat_timing,$(FLAT_DIR)/SS,$(call flat_env,$(LIB_FILES),SS,$(FLAT_DIR)/SS)) || status=1; \
	echo "flat timing at FF in $(FLAT_DIR)/FF"; \
	$(call run_flat_timing,$(FLAT_DIR)/FF,$(call flat_env,$(FAST_LIB_FILES),FF,$(FLAT_DIR)/FF)) || status=1; \
	python3 scripts/flat_table.py --sdc constraints/coalescer.func.sdc --result SS=$(FLAT_DIR)/SS \
	  --result FF=$(FLAT_DIR)/FF --out $(FLAT_TABLE) || status=1; \
	exit $$status

# CHECKS OF THE SCRIPT
# A small top with one partition is timed as it stands, then with one fault
# at a time, and each fault must stop the script with its own message.
FLAT_CASES := tests/cases/flat_timing
FLAT_TEST_DIR := $(FLAT_DIR)/test

# Environment of a case: $1 name, $2 settings that replace the good ones.
flat_case_env = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS= LIB_FILES="$(LIB_FILES)" CORNER=SS \
  OUT_DIR=$(FLAT_TEST_DIR)/$1 TOP=tiny_top NETLISTS="$(FLAT_CASES)/tiny_part.v $(FLAT_CASES)/tiny_top.v" \
  SPEFS="u_part $(FLAT_CASES)/tiny_part.spef" TOP_SPEF=$(FLAT_CASES)/tiny_top.spef SDC=$(FLAT_CASES)/tiny.sdc \
  PARTITION_SDCS= PORT_INSTANCES=u_part PENDING=/dev/null $2

# $1 name, $2 settings
define flat_case_passes
	@$(call run_flat_timing,$(FLAT_TEST_DIR)/$1,$(call flat_case_env,$1,$2)) > /dev/null \
	  || { echo "flat_timing.tcl fails the $1 case, which should pass"; exit 1; }
	@echo "flat_timing.tcl passes the $1 case"

endef

# $1 name, $2 settings, $3 text that the failure must print
define flat_case_fails
	@if $(call run_flat_timing,$(FLAT_TEST_DIR)/$1,$(call flat_case_env,$1,$2)) > /dev/null; then \
	  echo "flat_timing.tcl passes the $1 case, which should fail"; exit 1; \
	fi
	@grep -F -m 1 '$3' $(FLAT_TEST_DIR)/$1/log.txt > /dev/null \
	  || { echo "flat_timing.tcl fails the $1 case, but not with '$3'"; exit 1; }
	@echo "flat_timing.tcl rejects the $1 case, as it should: $$(grep -F -m 1 '$3' $(FLAT_TEST_DIR)/$1/log.txt)"

endef

flat-timing-test:
	@rm -rf $(FLAT_TEST_DIR)
	$(call flat_case_passes,good,)
	$(call flat_case_fails,wrong_path,SPEFS="u_elsewhere $(FLAT_CASES)/tiny_part.spef",SPEF path u_elsewhere matches no instance)
	$(call flat_case_fails,stray_net,SPEFS="u_part $(FLAT_CASES)/tiny_part_stray_net.spef",flat timing: read_spef -path u_part:)
	$(call flat_case_fails,missing_boundary_net,TOP_SPEF=$(FLAT_CASES)/tiny_top_missing_boundary_net.spef,but is not in the top)
	$(call flat_case_fails,missing_port_net,SPEFS="u_part $(FLAT_CASES)/tiny_part_missing_port_net.spef",has no net for the port behind u_part/d)
	$(call flat_case_fails,missing_net,TOP_SPEF=$(FLAT_CASES)/tiny_top_missing_net.spef,has loads and no parasitics)
	$(call flat_case_fails,unknown_cell,NETLISTS="$(FLAT_CASES)/tiny_part.v $(FLAT_CASES)/tiny_top_unknown_cell.v",the link of tiny_top stopped)
	$(call flat_case_fails,negative_slack,SDC=$(FLAT_CASES)/tiny_tight.sdc,has no row flat_timing)
	$(call flat_case_passes,negative_slack_pending,SDC=$(FLAT_CASES)/tiny_tight.sdc PENDING=$(FLAT_CASES)/pending)
	@python3 scripts/flat_table.py --sdc $(FLAT_CASES)/tiny.sdc --result SS=$(FLAT_TEST_DIR)/good \
	  --out $(FLAT_TEST_DIR)/table.rst > /dev/null || { echo "flat_table.py fails the good case"; exit 1; }
	@echo "flat_table.py writes the table of the good case"
	@if python3 scripts/flat_table.py --sdc $(FLAT_CASES)/tiny_no_hold_budget.sdc --result SS=$(FLAT_TEST_DIR)/good \
	    --out $(FLAT_TEST_DIR)/table_bad.rst 2> $(FLAT_TEST_DIR)/table_bad.txt; then \
	  echo "flat_table.py passes a port without a hold budget"; exit 1; \
	fi
	@echo "flat_table.py rejects a port without a hold budget, as it should: $$(cat $(FLAT_TEST_DIR)/table_bad.txt)"

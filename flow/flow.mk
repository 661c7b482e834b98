# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
SIGNOFF_DIR ?= /opt/signoff
BUILD := build
THREADS := 4

# Synthesis and repair pick from all three flavours by timing. SLVT may hold
# at most 32% of a level's cells, so its share is counted after synthesis and
# after placement.
VT_FLAVOURS := RVT LVT SLVT
LIB_FILES := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# The clock tree and routing stages repair at FF too, and partition views
# are also written at TT.
FAST_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES))
TYPICAL_LIB_FILES := $(subst _SS_,_TT_,$(LIB_FILES))
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)

# Cells without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop, latches),
# scan flops themselves, and the smallest drive strengths, whose pins are
# hard to reach. ICGx1 is placed by the clock gate wrapper.
DONT_USE := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
  *x1p*_ASAP7* *xp*_ASAP7*

# LEVELS
coalescer_RTL := rtl/coalescer.sv $(filter-out rtl/coalescer.sv,$(wildcard rtl/coal_*.sv)) flow/clock_gate.v
coalescer_BLACKBOXES :=
coalescer_MACROS :=
coalescer_BLOCKS :=

tlb_banks_RTL := rtl/tlb_banks.sv $(filter-out rtl/tlb_banks.sv,$(wildcard rtl/tlb_*.sv)) rtl/sram_128x64.sv flow/clock_gate.v
tlb_banks_BLACKBOXES :=
tlb_banks_MACROS := fakeram7_128x64
tlb_banks_BLOCKS :=

cheviot_tlb_RTL := rtl/cheviot_tlb.sv $(wildcard rtl/top_*.sv) rtl/sync_reset.sv rtl/regfile_32x46.sv \
  rtl/coalescer.sv rtl/tlb_banks.sv flow/clock_gate.v
cheviot_tlb_BLACKBOXES := coalescer tlb_banks
cheviot_tlb_MACROS := fakeregfile_32x46
cheviot_tlb_BLOCKS := coalescer tlb_banks

PARTITIONS := $(sort $(foreach level,$(LEVELS),$($(level)_BLOCKS)))

# Layouts of the cells. The fake memories have none, and stand empty in the
# GDS with their LEF outline.
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

# Wall-time limits of the clock tree and routing stages, in seconds. A stage
# that runs over fails.
coalescer_CTS_LIMIT := 1200
tlb_banks_CTS_LIMIT := 900
cheviot_tlb_CTS_LIMIT := 1200
coalescer_ROUTE_LIMIT := 2700
tlb_banks_ROUTE_LIMIT := 1800
cheviot_tlb_ROUTE_LIMIT := 2700

FLOW_SCRIPTS := flow/load.tcl flow/scan_enable.tcl

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn scan place cts route eco final flow FORCE

# Writes to $@ the digest of the files $1 and the words $2, and leaves $@
# alone while it stays the same, so that a stage is redone only when the
# content of its inputs changes, never for a date. A digest waits for the
# files that it covers, and a stage depends on its digest alone.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $1; echo '$2'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Environment of the layout stages of level $1.
layout_env = LEVEL=$1 TOP=$1 SETTINGS=flow/settings/$1.tcl FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  MACRO_LEFS="$(foreach m,$($1_MACROS),$(LEF_DIR)/$m.lef) $(foreach b,$($1_BLOCKS),$(BUILD)/$b/views/$b.lef)" \
  LIB_FILES="$(LIB_FILES) $(foreach m,$($1_MACROS),$(LIB_DIR)/$m.lib) $(foreach b,$($1_BLOCKS),$(BUILD)/$b/views/$b.lib)" \
  DONT_USE="$(DONT_USE)" SDC=constraints/$1.func.sdc \
  NETLIST=$(BUILD)/$1/synth/netlist.v THREADS=$(THREADS)

# The same with the fast corner loaded beside the slow one.
corner_env = $(call layout_env,$1) \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(foreach m,$($1_MACROS),$(LIB_DIR)/$m.lib) $(foreach b,$($1_BLOCKS),$(BUILD)/$b/views/$b_fast.lib)"

# Draws the placed DEF in the open viewer: $1 folder, $2 script, $3 environment.
define run_picture
	@env QT_QPA_PLATFORM=offscreen $3 openroad -threads $(THREADS) -no_splash -exit $2 > $1/picture.log 2>&1 || (tail -20 $1/picture.log; exit 1)
endef

define level_rules
$1_KIT := $(LIB_FILES) $(FAST_LIB_FILES) $(TECH_LEF) $(CELL_LEFS) $(foreach m,$($1_MACROS),$(LIB_DIR)/$m.lib $(LEF_DIR)/$m.lef)
$1_VIEWS := $(foreach b,$($1_BLOCKS),$(BUILD)/$b/views/$b.lef $(BUILD)/$b/views/$b.lib)
$1_FAST_VIEWS := $(foreach b,$($1_BLOCKS),$(BUILD)/$b/views/$b_fast.lib)
$1_GDS := $(foreach b,$($1_BLOCKS),$(BUILD)/$b/final/$b.gds)
$1_LAYOUT_INPUTS := flow/settings/$1.tcl constraints/$1.func.sdc $(FLOW_SCRIPTS) $$($1_KIT) $$($1_VIEWS)

# SYNTHESIS
$(BUILD)/$1/synth/inputs.sha: FORCE
	$$(call digest,$($1_RTL) constraints/$1.func.sdc tools/synth.tcl $$($1_KIT),$(DONT_USE) $($1_BLACKBOXES) $(THREADS))

$(BUILD)/$1/synth/netlist.v: $(BUILD)/$1/synth/inputs.sha
	$$(call run_synth,$1,$(BUILD)/$1/synth,TOP=$1 RTL_FILES="$($1_RTL)" BLACKBOXES="$($1_BLACKBOXES)" \
	  SDC=constraints/$1.func.sdc SIGNOFF_DIR=$(SIGNOFF_DIR) THREADS=$(THREADS) \
	  LIB_FILES="$(LIB_FILES)" MACRO_LIB_FILES="$(foreach m,$($1_MACROS),$(LIB_DIR)/$m.lib)" DONT_USE="$(DONT_USE)")

# FLOORPLAN
$(BUILD)/$1/floorplan/inputs.sha: FORCE $(BUILD)/$1/synth/netlist.v $$($1_VIEWS)
	$$(call digest,$$($1_LAYOUT_INPUTS) flow/floorplan.tcl flow/pins.tcl flow/floorplan/$1.tcl $(BUILD)/$1/synth/netlist.v $$($1_VIEWS),$(DONT_USE))

$(BUILD)/$1/floorplan/floorplan.odb: $(BUILD)/$1/floorplan/inputs.sha
	$$(call run_layout,$(BUILD)/$1/floorplan,flow/floorplan.tcl,$(call layout_env,$1) OUT_DIR=$(BUILD)/$1/floorplan)

# POWER GRID
$(BUILD)/$1/pdn/inputs.sha: FORCE $(BUILD)/$1/floorplan/floorplan.odb
	$$(call digest,$$($1_LAYOUT_INPUTS) flow/pdn.tcl flow/pins.tcl flow/bus_slots.tcl $(BUILD)/$1/floorplan/floorplan.odb,)

$(BUILD)/$1/pdn/pdn.odb: $(BUILD)/$1/pdn/inputs.sha
	$$(call run_layout,$(BUILD)/$1/pdn,flow/pdn.tcl,$(call layout_env,$1) INPUT_DB=$(BUILD)/$1/floorplan/floorplan.odb OUT_DIR=$(BUILD)/$1/pdn)

# SCAN SWAP, FIRST PLACEMENT AND STITCH
$(BUILD)/$1/scan/inputs.sha: FORCE $(BUILD)/$1/pdn/pdn.odb
	$$(call digest,$$($1_LAYOUT_INPUTS) flow/scan.tcl $(BUILD)/$1/pdn/pdn.odb,)

$(BUILD)/$1/scan/scan.odb: $(BUILD)/$1/scan/inputs.sha
	$$(call run_layout,$(BUILD)/$1/scan,flow/scan.tcl,$(call layout_env,$1) INPUT_DB=$(BUILD)/$1/pdn/pdn.odb OUT_DIR=$(BUILD)/$1/scan)

# PLACEMENT
$(BUILD)/$1/place/inputs.sha: FORCE $(BUILD)/$1/scan/scan.odb
	$$(call digest,$$($1_LAYOUT_INPUTS) flow/place.tcl flow/pins.tcl flow/picture.tcl tools/hooks/place_repair.tcl tools/hooks/place_ports.tcl $(BUILD)/$1/scan/scan.odb,)

$(BUILD)/$1/place/placed.odb: $(BUILD)/$1/place/inputs.sha
	$$(call run_layout,$(BUILD)/$1/place,flow/place.tcl,$(call layout_env,$1) INPUT_DB=$(BUILD)/$1/scan/scan.odb OUT_DIR=$(BUILD)/$1/place)
	$$(call run_picture,$(BUILD)/$1/place,flow/picture.tcl,$(call layout_env,$1) DEF=$(BUILD)/$1/place/placed.def IMAGE=$(BUILD)/$1/place/placed.png)

$(BUILD)/$1/place/placed.def: $(BUILD)/$1/place/placed.odb

# CLOCK TREE
$(BUILD)/$1/cts/inputs.sha: FORCE $(BUILD)/$1/place/placed.odb $$($1_FAST_VIEWS)
	$$(call digest,$$($1_LAYOUT_INPUTS) flow/cts.tcl flow/timing.tcl \
	  $(BUILD)/$1/place/placed.odb $$($1_FAST_VIEWS),)

$(BUILD)/$1/cts/cts.odb: $(BUILD)/$1/cts/inputs.sha
	$$(call run_layout,$(BUILD)/$1/cts,flow/cts.tcl,$(call corner_env,$1) INPUT_DB=$(BUILD)/$1/place/placed.odb \
	  OUT_DIR=$(BUILD)/$1/cts,$($1_CTS_LIMIT))

# ROUTING
$(BUILD)/$1/route/inputs.sha: FORCE $(BUILD)/$1/cts/cts.odb
	$$(call digest,$$($1_LAYOUT_INPUTS) flow/route.tcl flow/timing.tcl flow/congestion.py $(wildcard tools/hooks/route_*.tcl) \
	  $(BUILD)/$1/cts/cts.odb,$($1_ROUTE_LIMIT))

# The router writes its congestion report only when some gcell edge is over
# its adjusted capacity, so an old report is removed first and none means none.
$(BUILD)/$1/route/final.odb: $(BUILD)/$1/route/inputs.sha
	@rm -f $(BUILD)/$1/route/congestion.rpt
	$$(call run_layout,$(BUILD)/$1/route,flow/route.tcl,$(call corner_env,$1) INPUT_DB=$(BUILD)/$1/cts/cts.odb \
	  OUT_DIR=$(BUILD)/$1/route,$($1_ROUTE_LIMIT))
	@test -f $(BUILD)/$1/route/congestion.rpt || : > $(BUILD)/$1/route/congestion.rpt
	@python3 flow/congestion.py --def $(BUILD)/$1/route/global.def --report $(BUILD)/$1/route/congestion.rpt \
	  --image $(BUILD)/$1/route/congestion.png

$(BUILD)/$1/route/final.def $(BUILD)/$1/route/final.spef: $(BUILD)/$1/route/final.odb

# ECO ON THE ROUTED DATABASE
$(BUILD)/$1/eco/inputs.sha: FORCE $(BUILD)/$1/route/final.odb
	$$(call digest,$$($1_LAYOUT_INPUTS) flow/eco.tcl flow/timing.tcl tools/hooks/eco_repair.tcl \
	  $(BUILD)/$1/route/final.odb $(BUILD)/$1/route/final.spef $(BUILD)/$1/route/drc.rpt,$($1_ROUTE_LIMIT))

$(BUILD)/$1/eco/final.odb: $(BUILD)/$1/eco/inputs.sha
	$$(call run_layout,$(BUILD)/$1/eco,flow/eco.tcl,$(call corner_env,$1) INPUT_DB=$(BUILD)/$1/route/final.odb \
	  SPEF=$(BUILD)/$1/route/final.spef ROUTE_DRC=$(BUILD)/$1/route/drc.rpt OUT_DIR=$(BUILD)/$1/eco,$($1_ROUTE_LIMIT))

$(BUILD)/$1/eco/final.def $(BUILD)/$1/eco/final.spef $(BUILD)/$1/eco/final.v: $(BUILD)/$1/eco/final.odb

# GDS AND PICTURE
$(BUILD)/$1/final/inputs.sha: FORCE $(BUILD)/$1/eco/final.def $$($1_GDS)
	$$(call digest,flow/gds.py flow/picture.tcl $(TECH_LEF) $(CELL_LEFS) $(CELL_GDS) \
	  $(BUILD)/$1/eco/final.def $$($1_GDS),$(GDS_ALLOW_EMPTY))

$(BUILD)/$1/final/$1.gds: $(BUILD)/$1/final/inputs.sha
	@mkdir -p $(BUILD)/$1/final
	@echo "gds in $(BUILD)/$1/final"
	@klayout -zz -rd top=$1 -rd def_file=$(BUILD)/$1/eco/final.def -rd out=$(BUILD)/$1/final/$1.tmp.gds \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(foreach m,$($1_MACROS),$(LEF_DIR)/$m.lef) $(foreach b,$($1_BLOCKS),$(BUILD)/$b/views/$b.lef)" \
	  -rd gds="$(CELL_GDS) $$($1_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -r flow/gds.py > $(BUILD)/$1/final/gds.log 2>&1 || (tail -20 $(BUILD)/$1/final/gds.log; exit 1)
	@mv $(BUILD)/$1/final/$1.tmp.gds $$@
	$$(call run_picture,$(BUILD)/$1/final,flow/picture.tcl,$(call layout_env,$1) DEF=$(BUILD)/$1/eco/final.def \
	  IMAGE=$(BUILD)/$1/final/$1.png)

# VIEWS OF A PARTITION FOR THE TOP
# Each corner is written in a session of its own, since with several
# corners loaded every view takes the slow clock-to-output. The SDC leaves out
# the driving cell, which the model would count into every arc.
$(BUILD)/$1/views/inputs.sha: FORCE $(BUILD)/$1/eco/final.odb
	$$(call digest,$$($1_LAYOUT_INPUTS) $(TYPICAL_LIB_FILES) flow/views.tcl $(BUILD)/$1/eco/final.odb $(BUILD)/$1/eco/final.spef,)

$(BUILD)/$1/views/$1.lef: $(BUILD)/$1/views/inputs.sha
	@mkdir -p $(BUILD)/$1/views
	@grep -v '^set_driving_cell' constraints/$1.func.sdc > $(BUILD)/$1/views/views.sdc
	$$(call run_layout,$(BUILD)/$1/views/slow,flow/views.tcl,$(call layout_env,$1) SDC=$(BUILD)/$1/views/views.sdc \
	  INPUT_DB=$(BUILD)/$1/eco/final.odb SPEF=$(BUILD)/$1/eco/final.spef OUT_DIR=$(BUILD)/$1/views \
	  VIEW=$1 WRITE_LEF=1)
	$$(call run_layout,$(BUILD)/$1/views/typical,flow/views.tcl,$(call layout_env,$1) SDC=$(BUILD)/$1/views/views.sdc \
	  LIB_FILES="$(TYPICAL_LIB_FILES) $(foreach m,$($1_MACROS),$(LIB_DIR)/$m.lib)" \
	  INPUT_DB=$(BUILD)/$1/eco/final.odb SPEF=$(BUILD)/$1/eco/final.spef OUT_DIR=$(BUILD)/$1/views VIEW=$1_typical)
	$$(call run_layout,$(BUILD)/$1/views/fast,flow/views.tcl,$(call layout_env,$1) SDC=$(BUILD)/$1/views/views.sdc \
	  LIB_FILES="$(FAST_LIB_FILES) $(foreach m,$($1_MACROS),$(LIB_DIR)/$m.lib)" \
	  INPUT_DB=$(BUILD)/$1/eco/final.odb SPEF=$(BUILD)/$1/eco/final.spef OUT_DIR=$(BUILD)/$1/views VIEW=$1_fast)

$(BUILD)/$1/views/$1.lib $(BUILD)/$1/views/$1_typical.lib $(BUILD)/$1/views/$1_fast.lib: $(BUILD)/$1/views/$1.lef

.PHONY: synth-$1 floorplan-$1 pdn-$1 scan-$1 place-$1 cts-$1 route-$1 eco-$1 final-$1 flow-$1 views-$1
synth-$1: $(BUILD)/$1/synth/netlist.v
floorplan-$1: $(BUILD)/$1/floorplan/floorplan.odb
pdn-$1: $(BUILD)/$1/pdn/pdn.odb
scan-$1: $(BUILD)/$1/scan/scan.odb
place-$1: $(BUILD)/$1/place/placed.odb
cts-$1: $(BUILD)/$1/cts/cts.odb
route-$1: $(BUILD)/$1/route/final.odb
eco-$1: $(BUILD)/$1/eco/final.odb
final-$1: $(BUILD)/$1/final/$1.gds $(if $(filter $1,$(PARTITIONS)),$(BUILD)/$1/views/$1.lef)
flow-$1: final-$1
views-$1: $(BUILD)/$1/views/$1.lef
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
pdn: $(foreach level,$(LEVELS),pdn-$(level))
scan: $(foreach level,$(LEVELS),scan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
cts: $(foreach level,$(LEVELS),cts-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
eco: $(foreach level,$(LEVELS),eco-$(level))
final: $(foreach level,$(LEVELS),final-$(level))
flow: final

# The floorplan check must reject a known bad placement.
.PHONY: check-floorplan-test
check-floorplan-test:
	@if python3 scripts/check_floorplan.py --level coalescer --def tests/cases/check_floorplan_bad.def; then \
	  echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan.py rejects tests/cases/check_floorplan_bad.def, as it should"; \
	fi

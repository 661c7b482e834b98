source $::env(SETTINGS)

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# LIBRARIES
# From the clock tree on, setup and hold are repaired at SS and FF together.
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

# TIMING
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/scan_enable.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

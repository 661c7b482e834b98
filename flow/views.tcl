source $::env(FLOW_DIR)/load.tcl
set out $::env(OUT_DIR)
set top $::env(TOP)

# TIMING OF THE ROUTED PARTITION
# One corner is loaded, with the extracted parasitics and the port budgets
# taken after the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# VIEWS
if {[info exists ::env(WRITE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef.tmp
  file rename -force $out/$top.lef.tmp $out/$top.lef
}
write_timing_model -library_name $::env(VIEW) -cell_name $top $out/$::env(VIEW).lib.tmp
file rename -force $out/$::env(VIEW).lib.tmp $out/$::env(VIEW).lib

source $::env(FLOW_DIR)/load.tcl
set out $::env(OUT_DIR)
set top $::env(TOP)

# The SDC of this stage has no driving cell, which the timing model would
# count into every arc.
write_abstract_lef -bloat_occupied_layers $out/$top.lef
write_timing_model -library_name $top $out/$top.lib.tmp
file rename -force $out/$top.lib.tmp $out/$top.lib

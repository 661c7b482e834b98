source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/timing.tcl
set out $::env(OUT_DIR)

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/scan_enable.tcl

# LAYERS
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $layer_adjustment
# At the top the ldret bus takes every other M7 track over tlb_banks, where no
# other layer is free. With M7 held back like the rest, some columns ran out
# and their nets had no way to their pins (GRT-0116 at the south edge).
if {[info exists bus_layer]} {
  set_global_routing_layer_adjustment $bus_layer 0
}

# GLOBAL ROUTE
# The router stops with an error on real overflow. Gcell edges over the
# adjusted capacity that still have free tracks are counted from its report.
global_route -congestion_report_file $out/congestion.rpt
set overflow 0
set edges 0
if {[file exists $out/congestion.rpt]} {
  set report [open $out/congestion.rpt]
  foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $report]] {
    incr edges
    incr overflow [expr {$usage - $capacity}]
  }
  close $report
}
puts "global route: $edges gcell edges over the adjusted capacity by $overflow tracks"
estimate_parasitics -global_routing
timing_table $out/global_timing.txt
write_def $out/global.def

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_table $out/repaired_timing.txt

# ANTENNAS
# ASAP7's technology LEF has no antenna rules, so this is a no-op there.
set antenna_rules 0
foreach layer [$tech getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
if {$antenna_rules} {
  repair_antennas
} else {
  puts "no antenna rules in the technology LEF"
}

# DETAILED ROUTE
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
set hook $::env(HOOKS)/route_repair.tcl
if {[file exists $hook]} {
  source $hook
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $out/check_placement.txt

# RESULTS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_def $out/final.def
write_verilog $out/final.v
write_db $out/final.odb.tmp

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
timing_table $out/timing.txt
report_clock_skew -digits 1 > $out/skew.txt
report_checks -path_delay max -group_path_count 5 -corner slow -digits 1 > $out/paths.txt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 >> $out/paths.txt
report_design_area > $out/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
file rename -force $out/final.odb.tmp $out/final.odb

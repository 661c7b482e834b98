source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/timing.tcl
set out $::env(OUT_DIR)

# TIMING OF THE ROUTED DATABASE
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/scan_enable.tcl
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
timing_table $out/routed_timing.txt

# REPAIR
# The routed slack is taken up to a margin, because sign-off reads the top's
# port nets and the partition views' wires somewhat slower than the router's
# extraction does (2.8 ps on one path of the top). Only new and resized cells
# move, and only their nets are routed again. The router's violations stand
# as the routing stage left them unless a round routes again.
set eco_setup_margin 8
set eco_hold_margin 5
file copy -force $::env(ROUTE_DRC) $out/drc.rpt
remove_fillers
set hook $::env(HOOKS)/eco_repair.tcl
source $hook

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $out/check_placement.txt

# RESULTS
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

# laypnr's repair on extracted wires, aimed at the ECO margins in ps.
# Its detailed routing writes the router's violations for the flow check.
repair_routed_timing -rounds 3 -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -repair_args {-skip_pin_swap} \
  -route_args [list -output_drc $::env(OUT_DIR)/drc.rpt]

# laypnr's own repair on extracted wires: it resizes and buffers, routes the
# changes again and keeps a round only if it gains.
repair_routed_timing -rounds 3 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -repair_args {-skip_pin_swap}

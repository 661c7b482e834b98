# FLOORPLAN
set utilization 62            ;# cells, taps and macros over the core, percent
set aspect 1.59               ;# core height over width, 156 / 98
set core_margin 0.54
set macro_halo 0.54
set tap_distance 25
set top_layer M6

# MACROS
# Each bank is a column of its four ways. Banks pair up around a logic strip
# that both columns' pins face, so the even banks are mirrored.
set bank_orientations {MY R0 MY R0}
set bank_strip 16.2           ;# logic strip between paired columns, for 14 um rows inside the halos
set min_core_width 100.4      ;# 4 x 16.72 of SRAM, two strips and the back gap of 2 x 0.54, um
set way_gap 1.08              ;# between the ways of one column, um

# PINS
set port_side north
set port_layers {M5}

# SCAN
set scan_chains 4
set scan_first_port 0
set scan_chain_limit 2000
set sync_first_stages {}

# PLACEMENT
set place_density 0.70

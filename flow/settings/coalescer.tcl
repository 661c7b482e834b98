# FLOORPLAN
set utilization 60            ;# cells, taps and macros over the core, percent
# The aspect makes two stacked coalescers, the channels and tlb_banks fill a
# die of height to width 3:2. It follows from the areas of the last synthesis
# (coalescer 22,400 um2 of die, tlb_banks 101.5 um wide).
set aspect 2.36               ;# core height over width
set core_margin 0.54
set macro_halo 2
set tap_distance 25
set top_layer M6

# PINS
set quadrant_side west
set quadrant_layers {M4 M6}
set band_side east
set band_layers {M4 M6}
set band_window 30            ;# band-side pins lie this close to the south-east corner, um

# SCAN
set scan_chains 8
set scan_first_port 0
set scan_chain_limit 2000
set sync_first_stages {}

# PLACEMENT
set place_density 0.66

# FLOORPLAN
set utilization 62            ;# cells, taps and macros over the core, percent
set die_size {101.466 154.776} ;# fixed at RTL freeze, um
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

# CLOCK TREE
# Both partitions are built to one insertion delay at SS, which the top's tree
# balances against.
set root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set max_skew 25
set insertion_delay 280       ;# ps at SS, the coalescer's own tree with LVT buffers
set delay_buffer BUFx4_ASAP7_75t_R
set memory_clock_pins {clk}
set hold_margin 10

# ROUTING
set layer_adjustment 0.25     ;# global route capacity held back on M2 and up
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

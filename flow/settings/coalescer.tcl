# FLOORPLAN
set utilization 60            ;# cells, taps and macros over the core, percent
set die_size {71.496 191.448} ;# fixed at RTL freeze, um
# Before the freeze the outline followed the synthesized area, with the
# aspect that lets two stacked coalescers, the channels and tlb_banks fill
# the top's die of height to width 3:2.
set top_die_ratio 1.5
set top_channel 8             ;# the top's channel, um
set partner_width 101.466     ;# tlb_banks die, set by its SRAM columns, um
set core_margin 0.54
set macro_halo 2
set tap_distance 25
set top_layer M6

# PINS
set quadrant_side west
set quadrant_layers {M4 M6}
set band_side east
set band_layers {M4 M6}
set band_window 27            ;# band-side pins lie this close to the south-east corner, um, clear of the halo over tlb_banks

# SCAN
set scan_chains 8
set scan_first_port 0
set scan_chain_limit 2000
set sync_first_stages {}

# PLACEMENT
set place_density 0.66
set keep_port_buffers 1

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

# FLOORPLAN
set die_ratio 1.5             ;# die height over width
set channel 8                 ;# between partitions, and between a partition and top-level rows, um
set channel_limit 12
set core_margin 0
set macro_halo 8
set partition_halo 1.0        ;# core supply straps kept off the partition edges, um
set tap_distance 25
set top_layer M7

# MACROS
set partition_orientations {u_coal0 R0 u_coal1 MX u_coal2 MY u_coal3 R180 u_tlb R0}
set regfile_orientations {R0 MY}
set band_height 80            ;# band of top-level rows centred at mid-height, um
set bus_strip 1.08            ;# top-level rows between tlb_banks and the south edge, um

# PINS
set quadrant_sides {q0 west q1 west q2 east q3 east}
set north_layers {M5}
set north_span 92             ;# width of the centre column's north edge that the other north ports share, um
set north_ports {l2_req_* l2_rsp_* clk rst_n aclk_phase scan_en scan_in* scan_out* axi_*}
set bus_layer M7
set bus_window 90             ;# middle of the centre column whose free M7 tracks carry ldret, um
set bus_clearance 0.12        ;# from an edge pin's track to a supply strap's edge, um

# POWER GRID
set grid_anchor u_tlb         ;# partition whose supply pins the top's M7 and M8 straps meet

# SCAN
set scan_chains 4
set scan_first_port 36
set scan_chain_limit 2000
set sync_first_stages {u_core_reset_sync.first_stage* u_axi_reset_sync.first_stage*}

# PLACEMENT
set place_density 0.50
set keep_port_buffers 1

# CLOCK TREE
set root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set max_skew 25
set root_in_band 1
set memory_clock_pins {rclk wclk}
set hold_margin 10

# ROUTING
set layer_adjustment 0.25     ;# global route capacity held back on M2 and up
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

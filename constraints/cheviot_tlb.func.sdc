# CLOCKS
create_clock -name clk -period 709 [get_ports clk]
# aclk is clk passed every other cycle by the clock gate in u_aclk_gate, so
# both are one tree and their transfers are timed as synchronous paths.
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} [get_pins {u_aclk_gate.u_icg/GCLK}]
set_clock_uncertainty -setup 21 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# TEST
# Transition test is launch-off-capture, so scan_en only has to settle within
# the slow shift cycles. It is timed at the shift rate in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The regfile has a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_axi [at_mean_arrival aclk]

# QUADRANTS
set quadrant_inputs [get_ports {q?_req_valid q?_req_lane_valid* q?_req_vpn* q?_req_vmid* q?_req_tag*}]
set quadrant_outputs [get_ports {q?_req_ready q?_rsp_* q?_fill_*}]
set_input_delay {*}$outside -max 250 $quadrant_inputs
set_input_delay {*}$outside -min 0 $quadrant_inputs
set_output_delay {*}$outside -max 280 $quadrant_outputs
set_output_delay {*}$outside -min 0 $quadrant_outputs

# L2 TLB LINK
set l2_inputs [get_ports {l2_req_ready l2_rsp_valid l2_rsp_id* l2_rsp_entry*}]
set l2_outputs [get_ports {l2_req_valid l2_req_id* l2_req_vpn* l2_req_vmid* l2_rsp_ready}]
set_input_delay {*}$outside -max 390 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 390 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# LOAD-RETURN BUS
set_input_delay {*}$outside -max 320 [get_ports ldret_in*]
set_input_delay {*}$outside -min 0 [get_ports ldret_in*]
set_output_delay {*}$outside -max 320 [get_ports ldret_out*]
set_output_delay {*}$outside -min 0 [get_ports ldret_out*]

# AXI4-LITE ON ACLK
set axi_inputs [get_ports {axi_aresetn axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$outside_axi -max 700 $axi_inputs
set_input_delay {*}$outside_axi -min 0 $axi_inputs
set_output_delay {*}$outside_axi -max 700 $axi_outputs
set_output_delay {*}$outside_axi -min 0 $axi_outputs

# PHASE, RESET AND SCAN
set control_inputs [get_ports {aclk_phase scan_en scan_in*}]
set_input_delay {*}$outside -max 250 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 280 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# rst_n is asynchronous and enters the two-flop synchronizer
# u_core_reset_sync. Only its delay to the first stage is bounded, to one
# clk period, and its hold check is dropped. Its input delay counts from the
# clock edge at the port, because the bound ignores clock latency. Counted
# from the registers' mean arrival, the whole tree's latency (about 600 ps
# at SS) fell on the launch side alone.
set_input_delay -clock clk -max 250 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

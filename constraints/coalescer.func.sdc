# CLOCKS
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST
# Transition test is launch-off-capture, so scan_en only has to settle within
# the slow shift cycles. It is timed at the shift rate in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# QUADRANT SIDE
set quadrant_inputs [get_ports {req_valid req_lane_valid* req_vpn* req_vmid* req_tag*}]
set quadrant_outputs [get_ports {req_ready rsp_* fill_*}]
set_input_delay {*}$outside -max 280 $quadrant_inputs
# The top drives these pins straight from its ports, counted from the top's
# own registers, while the coalescer's registers are clocked up to 30 ps
# later (the skew allowed between levels). Hold is met here with that much
# in hand. Set at the one rebudget, from flat timing at SS and FF.
set_input_delay {*}$outside -min -30 $quadrant_inputs
set_output_delay {*}$outside -max 310 $quadrant_outputs
set_output_delay {*}$outside -min 0 $quadrant_outputs

# BAND SIDE
# The top's arbiter gets most of the request cycle, so the slot requests
# leave their registers with little logic behind them.
set band_inputs [get_ports {lk_grant* res_* pf_*}]
set band_outputs [get_ports {lk_valid* lk_retry* lk_resv* lk_vpn* lk_vmid* lk_mask* lk_tag* parked}]
set_input_delay {*}$outside -max 200 $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs
set_output_delay {*}$outside -max 500 $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs

# RESET AND SCAN
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 200 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 310 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

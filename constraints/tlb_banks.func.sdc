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
# The SRAM has a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# BANK OPERATIONS
# These go straight to SRAM pins, so the top registers them early in T16.
set operation_inputs [get_ports {op_* inv_all}]
set_input_delay {*}$outside -max 200 $operation_inputs
set_input_delay {*}$outside -min 0 $operation_inputs

# LOOKUP RESULTS
set_output_delay {*}$outside -max 450 [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

# RESET AND SCAN
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 200 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 310 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
